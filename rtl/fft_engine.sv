// Acquisition engine: capture, in-place 1,024-point FFT, power accumulation and peak search.
// A start captures 1,024 samples of one channel into four FFT banks in bit-reversed order, then runs ten radix-2
// stages of 512 butterflies, one a cycle with no gap between stages, and adds the bin powers of the last stage into
// the spectrum banks. After the last block the peak search reads every bin once and reports the strongest. The engine
// and its seven SRAMs run on one gated clock whose enable is a register on the free clock.
module fft_engine
  import trk_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_enable,
  input  logic [TIME_W-1:0]           time_now,
  input  logic [NUM_CHANNELS-1:0]     cap_valid,
  input  logic [16*NUM_CHANNELS-1:0]  cap_i,
  input  logic [16*NUM_CHANNELS-1:0]  cap_q,
  input  logic                        start,
  input  logic [7:0]                  start_channel,
  input  logic [15:0]                 start_blocks,
  input  logic [3:0]                  start_peaks,
  output logic                        busy,
  input  mem_req_t                    mem,
  output mem_rsp_t                    mem_rsp,
  output peak_event_t                 peaks,
  output logic                        sram_clk,

  // FFT banks, port A reads and port B writes
  output logic [3:0]                  fft_a_read,
  output logic [3:0][7:0]             fft_a_addr,
  input  logic [3:0][31:0]            fft_a_rdata,
  output logic [3:0]                  fft_b_write,
  output logic [3:0][7:0]             fft_b_addr,
  output logic [3:0][31:0]            fft_b_wdata,

  // spectrum banks
  output logic [1:0]                  spec_enable,
  output logic [1:0]                  spec_write,
  output logic [1:0][7:0]             spec_addr,
  output logic [63:0]                 spec_wdata,
  input  logic [1:0][63:0]            spec_rdata,

  // twiddle table
  output logic                        twiddle_enable,
  output logic                        twiddle_write,
  output logic [7:0]                  twiddle_addr,
  output logic [31:0]                 twiddle_wdata,
  input  logic [31:0]                 twiddle_rdata
);

  localparam logic [12:0] BUTTERFLY_CYCLES = 13'd5120;
  localparam logic [12:0] BLOCK_CYCLES = 13'd5128;
  localparam logic [12:0] SEARCH_CYCLES = 13'd1027;
  localparam logic [12:0] SEARCH_READS = 13'd1024;
  localparam logic [3:0]  LAST_STAGE = 4'd9;

  typedef enum logic [1:0] {
    IDLE,
    CAPTURE,
    TRANSFORM,
    SEARCH
  } state_t;

  logic        start_accept;
  logic        start_pulse;
  logic        gate_enable;
  logic        engine_clk;
  logic [7:0]  run_channel;
  logic [15:0] run_blocks;
  logic [3:0]  run_count;

  state_t      state;
  logic [12:0] tick;
  logic [15:0] blocks_done;
  logic        first;
  logic        last_block;
  logic        transform_end;
  logic        search_done;
  logic        peaks_valid;
  logic [TIME_W-1:0] tag_captured;
  logic [TIME_W-1:0] tag_written;
  logic        tag_captured_clk;
  logic        tag_written_clk;
  logic [15:0] block_time;
  logic        block_measured;
  logic [15:0] max_block_cycles;

  logic        capture_take;
  logic        capture_last;
  logic [31:0] capture_sample;
  logic [1:0]  capture_bank;
  logic [7:0]  capture_word;

  logic        read_valid;
  logic [1:0]  read_bank_a;
  logic [1:0]  read_bank_b;
  logic [7:0]  read_word_a;
  logic [7:0]  read_word_b;
  logic [8:0]  read_exponent;
  logic        valid_e0;
  logic        valid_e1;
  logic        valid_e2;
  logic        valid_e3;
  logic [1:0]  select_a_e0;
  logic [1:0]  select_a_e1;
  logic [1:0]  select_a_e2;
  logic [1:0]  select_b_e0;
  logic [1:0]  select_b_e1;
  logic [1:0]  select_b_e2;
  logic [8:0]  exponent_e0;
  logic        quadrant_e1;
  logic        quadrant_e2;
  logic        quadrant_e3;
  logic        quadrant_e4;

  logic [12:0] retire;
  logic        retire_last_stage;
  logic [1:0]  write_bank_a;
  logic [1:0]  write_bank_b;
  logic [7:0]  write_word_a;
  logic [7:0]  write_word_b;
  logic        plan_write;
  logic [1:0]  plan_bank_a;
  logic [1:0]  plan_bank_b;
  logic [7:0]  plan_word_a;
  logic [7:0]  plan_word_b;
  logic [3:0]  take_y;
  logic [31:0] x;
  logic [31:0] y;
  logic [31:0] twiddle_data;

  logic        bin_valid_e4;
  logic        bin_valid_e5;
  logic        bin_valid_e6;
  logic [8:0]  bin_e4;
  logic [8:0]  bin_e5;
  logic [8:0]  bin_e6;
  logic [1:0]  accumulate_read;
  logic [1:0][63:0] spec_data;

  logic        search_read;
  logic [1:0]  search_bank;
  logic        candidate_e0;
  logic        candidate_e1;
  logic        candidate_e2;
  logic [9:0]  candidate_index;
  logic [MAX_PEAKS-1:0][9:0]  entry_index;
  logic [MAX_PEAKS-1:0][31:0] entry_power;

  logic        twiddle_free;
  logic [1:0]  spectrum_free;
  logic        issue_twiddle;
  logic        issue_spectrum;

  // Free clock: start, busy and the gate enable.
  // The gate is open in reset, so the engine's registers take their reset even when it is present from power-up
  // with no falling edge, as a random-start simulation gives it.
  assign start_accept = start & ~busy & (start_channel < 8'(NUM_CHANNELS));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      start_pulse <= 1'b0;
      gate_enable <= 1'b1;
    end else begin
      start_pulse <= start_accept;
      gate_enable <= start_accept | busy | mem.req;
      if (start_accept) begin
        busy <= 1'b1;
      end else if (search_done) begin
        busy <= 1'b0;
      end
    end
  end

  // run parameters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_channel <= '0;
      run_blocks <= '0;
      run_count <= '0;
    end else if (start_accept) begin
      run_channel <= start_channel;
      run_blocks <= start_blocks;
      run_count <= start_peaks;
    end
  end

  clk_gate u_clock_gate (
    .clk_in(clk),
    .enable(gate_enable),
    .test_enable(test_enable),
    .clk_out(engine_clk)
  );

  assign sram_clk = engine_clk;

  // Run sequence
  assign first = (blocks_done == 16'd0);
  assign last_block = (blocks_done + 16'd1 == run_blocks);
  assign transform_end = (state == TRANSFORM) && (tick == BLOCK_CYCLES - 13'd1);
  assign search_done = (state == SEARCH) && (tick == SEARCH_CYCLES - 13'd1);

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      tick <= '0;
      blocks_done <= '0;
      peaks_valid <= 1'b0;
    end else begin
      peaks_valid <= search_done;
      case (state)
        IDLE: begin
          if (start_pulse) begin
            state <= CAPTURE;
            blocks_done <= '0;
          end
        end
        CAPTURE: begin
          if (capture_last) begin
            state <= TRANSFORM;
            tick <= '0;
          end
        end
        TRANSFORM: begin
          tick <= tick + 13'd1;
          if (transform_end) begin
            tick <= '0;
            blocks_done <= blocks_done + 16'd1;
            state <= last_block ? SEARCH : CAPTURE;
          end
        end
        default: begin
          tick <= tick + 13'd1;
          if (search_done) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // time tags, each behind a gate of its own
  clk_gate u_tag_captured_gate (
    .clk_in(engine_clk),
    .enable(capture_last | ~rst_n),
    .test_enable(test_enable),
    .clk_out(tag_captured_clk)
  );

  always_ff @(posedge tag_captured_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_captured <= '0;
    end else if (capture_last) begin
      tag_captured <= time_now;
    end
  end

  clk_gate u_tag_written_gate (
    .clk_in(engine_clk),
    .enable(transform_end | ~rst_n),
    .test_enable(test_enable),
    .clk_out(tag_written_clk)
  );

  always_ff @(posedge tag_written_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_written <= '0;
    end else if (transform_end) begin
      tag_written <= time_now;
    end
  end

  // block time, the largest taken one edge after the block ends
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      block_time <= '0;
      block_measured <= 1'b0;
      max_block_cycles <= '0;
    end else begin
      block_measured <= transform_end;
      if (transform_end) begin
        block_time <= time_now[15:0] - tag_captured[15:0];
      end
      if (state == IDLE && start_pulse) begin
        max_block_cycles <= '0;
      end else if (block_measured && block_time > max_block_cycles) begin
        max_block_cycles <= block_time;
      end
    end
  end

  // Capture
  acq_capture u_capture (
    .clk(engine_clk),
    .rst_n(rst_n),
    .enable(state == CAPTURE),
    .channel(run_channel),
    .cap_valid(cap_valid),
    .cap_i(cap_i),
    .cap_q(cap_q),
    .take(capture_take),
    .last(capture_last),
    .sample(capture_sample),
    .bank(capture_bank),
    .word(capture_word)
  );

  // Butterfly issue: bank reads at the next edge
  assign read_valid = (state == TRANSFORM) && (tick < BUTTERFLY_CYCLES);

  fft_address u_read_address (
    .stage(tick[12:9]),
    .butterfly(tick[8:0]),
    .bank_a(read_bank_a),
    .word_a(read_word_a),
    .bank_b(read_bank_b),
    .word_b(read_word_b),
    .exponent(read_exponent)
  );

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      fft_a_read <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        fft_a_read[k] <= read_valid && (read_bank_a == 2'(k) || read_bank_b == 2'(k));
      end
    end
  end

  always_ff @(posedge engine_clk) begin
    for (int k = 0; k < 4; k++) begin
      fft_a_addr[k] <= (read_bank_a == 2'(k)) ? read_word_a : read_word_b;
    end
  end

  // read side pipeline
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_e0 <= 1'b0;
      valid_e1 <= 1'b0;
      valid_e2 <= 1'b0;
      valid_e3 <= 1'b0;
    end else begin
      valid_e0 <= read_valid;
      valid_e1 <= valid_e0;
      valid_e2 <= valid_e1;
      valid_e3 <= valid_e2;
    end
  end

  always_ff @(posedge engine_clk) begin
    select_a_e0 <= read_bank_a;
    select_b_e0 <= read_bank_b;
    exponent_e0 <= read_exponent;
    select_a_e1 <= select_a_e0;
    select_b_e1 <= select_b_e0;
    quadrant_e1 <= exponent_e0[8];
    select_a_e2 <= select_a_e1;
    select_b_e2 <= select_b_e1;
    quadrant_e2 <= quadrant_e1;
    quadrant_e3 <= quadrant_e2;
    quadrant_e4 <= quadrant_e3;
  end

  // Twiddle table: the engine reads one edge after the banks, commands use it otherwise
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      twiddle_enable <= 1'b0;
      twiddle_write <= 1'b0;
    end else begin
      twiddle_enable <= valid_e0 | issue_twiddle;
      twiddle_write <= ~valid_e0 & issue_twiddle & mem.write;
    end
  end

  always_ff @(posedge engine_clk) begin
    if (valid_e0) begin
      twiddle_addr <= exponent_e0[7:0];
    end else if (issue_twiddle) begin
      twiddle_addr <= mem.addr[7:0];
    end
  end

  // the requester holds wdata until the ack, so the write edge after the issue sees it unregistered
  assign twiddle_wdata = mem.wdata;

  fft_butterfly u_butterfly (
    .clk(engine_clk),
    .bank_rdata(fft_a_rdata),
    .twiddle_rdata(twiddle_rdata),
    .select_a(select_a_e2),
    .select_b(select_b_e2),
    .second_quadrant(quadrant_e4),
    .capture_take(capture_take),
    .capture_sample(capture_sample),
    .twiddle_data(twiddle_data),
    .x(x),
    .y(y)
  );

  // Butterfly retire: the same order, four edges behind the issue
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      retire <= '0;
    end else if (capture_last) begin
      retire <= '0;
    end else if (valid_e3) begin
      retire <= retire + 13'd1;
    end
  end

  assign retire_last_stage = (retire[12:9] == LAST_STAGE);

  fft_address u_write_address (
    .stage(retire[12:9]),
    .butterfly(retire[8:0]),
    .bank_a(write_bank_a),
    .word_a(write_word_a),
    .bank_b(write_bank_b),
    .word_b(write_word_b),
    .exponent()
  );

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      plan_write <= 1'b0;
    end else begin
      plan_write <= valid_e3 & ~retire_last_stage;
    end
  end

  always_ff @(posedge engine_clk) begin
    plan_bank_a <= write_bank_a;
    plan_bank_b <= write_bank_b;
    plan_word_a <= write_word_a;
    plan_word_b <= write_word_b;
  end

  // FFT bank writes: captured samples, or the butterfly results of stages 0 to 8
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      fft_b_write <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (capture_take) begin
          fft_b_write[k] <= (capture_bank == 2'(k));
        end else begin
          fft_b_write[k] <= plan_write && (plan_bank_a == 2'(k) || plan_bank_b == 2'(k));
        end
      end
    end
  end

  always_ff @(posedge engine_clk) begin
    for (int k = 0; k < 4; k++) begin
      if (capture_take) begin
        fft_b_addr[k] <= capture_word;
        take_y[k] <= 1'b0;
      end else begin
        fft_b_addr[k] <= (plan_bank_a == 2'(k)) ? plan_word_a : plan_word_b;
        take_y[k] <= (plan_bank_b == 2'(k));
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      fft_b_wdata[k] = take_y[k] ? y : x;
    end
  end

  // Accumulation: bin k of the last stage reads at e4 and writes at e7, so the two banks alternate
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_valid_e4 <= 1'b0;
      bin_valid_e5 <= 1'b0;
      bin_valid_e6 <= 1'b0;
    end else begin
      bin_valid_e4 <= valid_e3 & retire_last_stage;
      bin_valid_e5 <= bin_valid_e4;
      bin_valid_e6 <= bin_valid_e5;
    end
  end

  always_ff @(posedge engine_clk) begin
    bin_e4 <= retire[8:0];
    bin_e5 <= bin_e4;
    bin_e6 <= bin_e5;
  end

  spec_accum u_accumulate (
    .clk(engine_clk),
    .spec_rdata(spec_rdata),
    .x(x),
    .y(y),
    .first(first),
    .bank(bin_e6[0]),
    .spec_data(spec_data),
    .wdata(spec_wdata)
  );

  // Peak search: bin b in cycle b of the search, from bank b[0], word b[8:1]
  assign search_read = (state == SEARCH) && (tick < SEARCH_READS);

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      accumulate_read[k] = valid_e3 && retire_last_stage && !first && (retire[0] == 1'(k));
      search_bank[k] = search_read && (tick[0] == 1'(k));
    end
  end

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_e0 <= 1'b0;
      candidate_e1 <= 1'b0;
      candidate_e2 <= 1'b0;
    end else begin
      candidate_e0 <= search_read;
      candidate_e1 <= candidate_e0;
      candidate_e2 <= candidate_e1;
    end
  end

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_index <= '0;
    end else if (state != SEARCH) begin
      candidate_index <= '0;
    end else if (candidate_e2) begin
      candidate_index <= candidate_index + 10'd1;
    end
  end

  peak_search u_search (
    .clk(engine_clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .clear(state == IDLE && start_pulse),
    .count(run_count),
    .candidate_valid(candidate_e2),
    .candidate_index(candidate_index),
    .spec_data(spec_data),
    .index(entry_index),
    .power(entry_power)
  );

  // Spectrum banks: accumulation writes, then accumulation reads, search reads and command reads
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      spec_enable <= '0;
      spec_write <= '0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (bin_valid_e6 && bin_e6[0] == 1'(k)) begin
          spec_enable[k] <= 1'b1;
          spec_write[k] <= 1'b1;
        end else begin
          spec_enable[k] <= accumulate_read[k] | search_bank[k] | (issue_spectrum && mem.addr[0] == 1'(k));
          spec_write[k] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge engine_clk) begin
    for (int k = 0; k < 2; k++) begin
      if (bin_valid_e6 && bin_e6[0] == 1'(k)) begin
        spec_addr[k] <= bin_e6[8:1];
      end else if (accumulate_read[k]) begin
        spec_addr[k] <= retire[8:1];
      end else if (search_bank[k]) begin
        spec_addr[k] <= tick[8:1];
      end else if (issue_spectrum) begin
        spec_addr[k] <= mem.addr[8:1];
      end
    end
  end

  // Command access: held while a block is transformed, and beside the search on the bank it leaves free
  assign twiddle_free = (state != TRANSFORM);

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      spectrum_free[k] = (state == IDLE) || (state == CAPTURE) || (state == SEARCH && !search_bank[k]);
    end
  end

  acq_access u_access (
    .clk(engine_clk),
    .rst_n(rst_n),
    .mem(mem),
    .twiddle_free(twiddle_free),
    .spectrum_free(spectrum_free),
    .twiddle_data(twiddle_data),
    .spec_data(spec_data),
    .issue_twiddle(issue_twiddle),
    .issue_spectrum(issue_spectrum),
    .mem_rsp(mem_rsp)
  );

  // Peak report
  assign peaks.valid = peaks_valid;
  assign peaks.channel = run_channel;
  assign peaks.count = run_count;
  assign peaks.blocks = run_blocks;
  assign peaks.max_block_cycles = max_block_cycles;
  assign peaks.tag_captured = tag_captured;
  assign peaks.tag_written = tag_written;
  assign peaks.index = entry_index;
  assign peaks.power = entry_power;

endmodule
