// Register file and command operations.
// The decoder hands over one operation at a time: a register write or read, one predict word, a twiddle or
// spectrum access, or an acquisition start. Register and predict-word operations finish in their first cycle.
// A predict's last word writes the channel's shadow registers and waits a fixed time for a late strobe, a memory
// access holds its request until the engine acknowledges it, and the start checks its payload and the busy state.
module cfg_regs
  import trk_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              test_enable,

  input  logic                              op_valid,
  input  logic [7:0]                        op_opcode,
  input  logic [15:0]                       op_argument,
  input  logic [15:0]                       op_address,
  input  logic [3:0]                        op_index,
  input  logic [31:0]                       op_data,
  output logic                              op_done,
  output logic [7:0]                        op_error,
  output logic [31:0]                       op_rdata,
  input  logic                              error_issued,

  input  logic [TIME_W-1:0]                 time_now,
  output chan_cfg_t [NUM_CHANNELS-1:0]      cfg,
  output predict_t [NUM_CHANNELS-1:0]       predict,
  input  predict_event_t [NUM_CHANNELS-1:0] predict_event,
  input  chan_status_t [NUM_CHANNELS-1:0]   status,
  output logic [NUM_CHANNELS-1:0]           latency_clear,
  input  logic [NUM_CHANNELS-1:0]           bb_clip,

  output mem_req_t                          mem,
  input  mem_rsp_t                          mem_rsp,
  input  logic                              acq_busy,
  input  logic                              peaks_pending,
  input  peak_event_t                       peaks,
  output logic                              acq_start,
  output logic [7:0]                        acq_channel,
  output logic [15:0]                       acq_blocks,
  output logic [3:0]                        acq_peaks
);

  localparam logic [31:0] ID_VALUE = 32'h54524B31;

  // The channel raises its late strobe in the cycle after the write, which is the last cycle of the wait.
  localparam logic [2:0] PREDICT_WAIT = 3'd1;

  typedef enum logic [1:0] {
    IDLE,
    PREDICT_CHECK,
    MEMORY
  } state_t;

  state_t      state;
  logic [2:0]  wait_count;
  logic        mem_request;
  logic        late_seen;
  logic [7:0]  predict_channel;
  predict_t    predict_stage;
  logic [NUM_CHANNELS-1:0] predict_write;
  logic        late_now;

  logic [31:0] scratch;
  logic [15:0] error_count;
  logic [15:0] time_high;
  logic [15:0] acq_block_max;
  logic [TIME_W-1:0] acq_tag_captured;
  logic [TIME_W-1:0] acq_tag_written;
  logic [15:0] acq_tag_captured_high;
  logic [15:0] acq_tag_written_high;
  logic [15:0] acq_block_count;
  logic [NUM_CHANNELS-1:0][31:0] phase_count_high;
  logic [NUM_CHANNELS-1:0][15:0] freq_high;
  logic [NUM_CHANNELS-1:0]       clip_status;
  logic [NUM_CHANNELS-1:0]       clip_clear;

  logic        is_channel;
  logic [7:0]  channel;
  logic [5:0]  offset;
  logic        reg_write;
  logic        reg_read;
  logic        write_ok;
  logic [31:0] read_value;
  logic        start_ok;
  logic        start_busy;

  // bank gates
  logic        scratch_open;
  logic        scratch_clk;
  logic        result_open;
  logic        captured_clk;
  logic        written_clk;
  logic        hold_open;
  logic        hold_clk;
  logic        predict_open;
  logic        phase_clk;
  logic        freq_clk;
  logic        rate_clk;
  logic        tag_clk;

  // register address of the operation
  assign is_channel = op_address[15:8] == 8'h01;
  assign channel = 8'(op_address[7:6]);
  assign offset = op_address[5:0];
  assign reg_write = op_valid && state == IDLE && op_opcode == OP_WRITE_REG;
  assign reg_read = op_valid && state == IDLE && op_opcode == OP_READ_REG;

  // write value ranges
  always_comb begin
    write_ok = 1'b1;
    if (is_channel) begin
      case (offset)
        6'h01: write_ok = op_data >= 32'd8 && op_data <= 32'd512;
        6'h02: write_ok = op_data <= 32'd36;
        6'h03: write_ok = op_data >= 32'd1 && op_data <= 32'd65535;
        6'h07: write_ok = op_data[5:0] <= 6'd48 && op_data[13:8] <= 6'd48 && op_data[21:16] <= 6'd48;
        6'h08: write_ok = op_data <= 32'd65535;
        6'h09: write_ok = op_data >= 32'd1 && op_data <= 32'd65535;
        6'h0A: write_ok = op_data >= 32'd1 && op_data <= 32'd65535;
        default: write_ok = 1'b1;
      endcase
    end
  end

  // channel configuration, three gates per channel on one enable
  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : gen_cfg
    logic cfg_open;
    logic gain_clk;
    logic loop_clk;
    logic count_clk;

    assign cfg_open = (reg_write && write_ok && is_channel && channel == 8'(c)) || !rst_n;

    clk_gate u_cfg_gain_gate (
      .clk_in(clk),
      .enable(cfg_open),
      .test_enable(test_enable),
      .clk_out(gain_clk)
    );

    clk_gate u_cfg_loop_gate (
      .clk_in(clk),
      .enable(cfg_open),
      .test_enable(test_enable),
      .clk_out(loop_clk)
    );

    clk_gate u_cfg_count_gate (
      .clk_in(clk),
      .enable(cfg_open),
      .test_enable(test_enable),
      .clk_out(count_clk)
    );

    // decimator and first two gains
    always_ff @(posedge gain_clk or negedge rst_n) begin
      if (!rst_n) begin
        cfg[c].cic_ratio <= 10'd8;
        cfg[c].cic_shift <= '0;
        cfg[c].k1 <= '0;
        cfg[c].k2 <= '0;
      end else if (reg_write && write_ok && is_channel) begin
        if (channel == 8'(c)) begin
          case (offset)
            6'h01: cfg[c].cic_ratio <= op_data[9:0];
            6'h02: cfg[c].cic_shift <= op_data[5:0];
            6'h04: cfg[c].k1 <= op_data[23:0];
            6'h05: cfg[c].k2 <= op_data[23:0];
            default: begin
            end
          endcase
        end
      end
    end

    // loop switches, third gain and scales
    always_ff @(posedge loop_clk or negedge rst_n) begin
      if (!rst_n) begin
        cfg[c].enable <= 1'b0;
        cfg[c].loop_closed <= 1'b0;
        cfg[c].k3 <= '0;
        cfg[c].s1 <= '0;
        cfg[c].s2 <= '0;
        cfg[c].s3 <= '0;
      end else if (reg_write && write_ok && is_channel) begin
        if (channel == 8'(c)) begin
          case (offset)
            6'h00: begin
              cfg[c].enable <= op_data[0];
              cfg[c].loop_closed <= op_data[1];
            end
            6'h06: cfg[c].k3 <= op_data[23:0];
            6'h07: begin
              cfg[c].s1 <= op_data[5:0];
              cfg[c].s2 <= op_data[13:8];
              cfg[c].s3 <= op_data[21:16];
            end
            default: begin
            end
          endcase
        end
      end
    end

    // intervals and counts
    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        cfg[c].pd_interval <= 16'd1;
        cfg[c].report_every <= '0;
        cfg[c].snr_half <= 16'd1;
        cfg[c].snr_symbols <= 16'd1;
      end else if (reg_write && write_ok && is_channel) begin
        if (channel == 8'(c)) begin
          case (offset)
            6'h03: cfg[c].pd_interval <= op_data[15:0];
            6'h08: cfg[c].report_every <= op_data[15:0];
            6'h09: cfg[c].snr_half <= op_data[15:0];
            6'h0A: cfg[c].snr_symbols <= op_data[15:0];
            default: begin
            end
          endcase
        end
      end
    end
  end

  // scratch register
  assign scratch_open = (reg_write && op_address == 16'h0004) || !rst_n;

  clk_gate u_scratch_gate (
    .clk_in(clk),
    .enable(scratch_open),
    .test_enable(test_enable),
    .clk_out(scratch_clk)
  );

  always_ff @(posedge scratch_clk or negedge rst_n) begin
    if (!rst_n) begin
      scratch <= '0;
    end else if (reg_write && op_address == 16'h0004) begin
      scratch <= op_data;
    end
  end

  // error count, saturating
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_count <= '0;
    end else if (error_issued && error_count != 16'hFFFF) begin
      error_count <= error_count + 16'd1;
    end
  end

  // results of the last acquisition run
  assign result_open = peaks.valid || !rst_n;

  clk_gate u_acq_captured_gate (
    .clk_in(clk),
    .enable(result_open),
    .test_enable(test_enable),
    .clk_out(captured_clk)
  );

  clk_gate u_acq_written_gate (
    .clk_in(clk),
    .enable(result_open),
    .test_enable(test_enable),
    .clk_out(written_clk)
  );

  always_ff @(posedge captured_clk or negedge rst_n) begin
    if (!rst_n) begin
      acq_block_max <= '0;
      acq_tag_captured <= '0;
    end else if (peaks.valid) begin
      acq_block_max <= peaks.max_block_cycles;
      acq_tag_captured <= peaks.tag_captured;
    end
  end

  always_ff @(posedge written_clk or negedge rst_n) begin
    if (!rst_n) begin
      acq_tag_written <= '0;
      acq_block_count <= '0;
    end else if (peaks.valid) begin
      acq_tag_written <= peaks.tag_written;
      acq_block_count <= peaks.blocks;
    end
  end

  // register reads
  always_comb begin
    read_value = '0;
    if (is_channel) begin
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        if (channel == 8'(c)) begin
          case (offset)
            6'h00: read_value = {30'd0, cfg[c].loop_closed, cfg[c].enable};
            6'h01: read_value = 32'(cfg[c].cic_ratio);
            6'h02: read_value = 32'(cfg[c].cic_shift);
            6'h03: read_value = 32'(cfg[c].pd_interval);
            6'h04: read_value = 32'(unsigned'(cfg[c].k1));
            6'h05: read_value = 32'(unsigned'(cfg[c].k2));
            6'h06: read_value = 32'(unsigned'(cfg[c].k3));
            6'h07: read_value = {10'd0, cfg[c].s3, 2'd0, cfg[c].s2, 2'd0, cfg[c].s1};
            6'h08: read_value = 32'(cfg[c].report_every);
            6'h09: read_value = 32'(cfg[c].snr_half);
            6'h0A: read_value = 32'(cfg[c].snr_symbols);
            6'h10: read_value = status[c].phase_count[31:0];
            6'h11: read_value = phase_count_high[c];
            6'h12: read_value = status[c].freq[31:0];
            6'h13: read_value = 32'(freq_high[c]);
            6'h14: read_value = 32'(status[c].latency_max);
            6'h15: read_value = status[c].update_count;
            6'h16: read_value = 32'(status[c].predict_pending);
            default: read_value = '0;
          endcase
        end
      end
    end else begin
      case (op_address)
        16'h0000: read_value = ID_VALUE;
        16'h0001: read_value = 32'(NUM_CHANNELS);
        16'h0002: read_value = time_now[31:0];
        16'h0003: read_value = 32'(time_high);
        16'h0004: read_value = scratch;
        16'h0005: read_value = 32'(acq_busy);
        16'h0006: read_value = 32'(acq_block_max);
        16'h0007: read_value = acq_tag_captured[31:0];
        16'h0008: read_value = 32'(acq_tag_captured_high);
        16'h0009: read_value = acq_tag_written[31:0];
        16'h000A: read_value = 32'(acq_tag_written_high);
        16'h000B: read_value = 32'(acq_block_count);
        16'h000C: read_value = 32'(error_count);
        default: read_value = '0;
      endcase
    end
  end

  // A _LO read keeps the upper part of the same value for the _HI read.
  assign hold_open = reg_read || !rst_n;

  clk_gate u_hold_gate (
    .clk_in(clk),
    .enable(hold_open),
    .test_enable(test_enable),
    .clk_out(hold_clk)
  );

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      time_high <= '0;
      acq_tag_captured_high <= '0;
      acq_tag_written_high <= '0;
    end else if (reg_read) begin
      if (op_address == 16'h0002) begin
        time_high <= time_now[47:32];
      end
      if (op_address == 16'h0007) begin
        acq_tag_captured_high <= acq_tag_captured[47:32];
      end
      if (op_address == 16'h0009) begin
        acq_tag_written_high <= acq_tag_written[47:32];
      end
    end
  end

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : gen_status_hold
    logic status_hold_clk;

    clk_gate u_status_hold_gate (
      .clk_in(clk),
      .enable(hold_open),
      .test_enable(test_enable),
      .clk_out(status_hold_clk)
    );

    always_ff @(posedge status_hold_clk or negedge rst_n) begin
      if (!rst_n) begin
        phase_count_high[c] <= '0;
        freq_high[c] <= '0;
      end else if (reg_read) begin
        if (is_channel && channel == 8'(c) && offset == 6'h10) begin
          phase_count_high[c] <= status[c].phase_count[63:32];
        end
        if (is_channel && channel == 8'(c) && offset == 6'h12) begin
          freq_high[c] <= status[c].freq[47:32];
        end
      end
    end
  end

  always_comb begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      latency_clear[c] = reg_read && is_channel && channel == 8'(c) && offset == 6'h14;
      clip_clear[c] = reg_read && is_channel && channel == 8'(c) && offset == 6'h18;
    end
  end

  // Clipping status, read to clear. A clip at the edge of the clearing read wins, so none is lost.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clip_status <= '0;
    end else begin
      clip_status <= bb_clip | (clip_status & ~clip_clear);
    end
  end

  // Acquisition start. The decoder keeps the operation's argument and payload word in place until the next
  // header, so the start fields are taken from there.
  assign start_ok = op_data[15:0] != 16'd0 && op_data[19:16] != 4'd0 && op_data[19:16] <= 4'(MAX_PEAKS);
  assign start_busy = acq_busy | peaks.valid | peaks_pending | acq_start;
  assign acq_channel = op_argument[7:0];
  assign acq_blocks = op_data[15:0];
  assign acq_peaks = op_data[19:16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acq_start <= 1'b0;
    end else begin
      acq_start <= op_valid && state == IDLE && op_opcode == OP_ACQ_START && start_ok && !start_busy;
    end
  end

  // predict words, low word then high word of phase, frequency, rate and tag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      predict_write <= '0;
      predict_channel <= '0;
    end else begin
      predict_write <= '0;
      if (op_valid && state == IDLE && op_opcode == OP_PREDICT) begin
        predict_channel <= op_argument[7:0];
        if (op_index[2:0] == 3'd7) begin
          for (int c = 0; c < NUM_CHANNELS; c++) begin
            predict_write[c] <= op_argument[7:0] == 8'(c);
          end
        end
      end
    end
  end

  // predict stage, one gate per field
  assign predict_open = (op_valid && state == IDLE && op_opcode == OP_PREDICT) || !rst_n;

  clk_gate u_predict_phase_gate (
    .clk_in(clk),
    .enable(predict_open),
    .test_enable(test_enable),
    .clk_out(phase_clk)
  );

  clk_gate u_predict_freq_gate (
    .clk_in(clk),
    .enable(predict_open),
    .test_enable(test_enable),
    .clk_out(freq_clk)
  );

  clk_gate u_predict_rate_gate (
    .clk_in(clk),
    .enable(predict_open),
    .test_enable(test_enable),
    .clk_out(rate_clk)
  );

  clk_gate u_predict_tag_gate (
    .clk_in(clk),
    .enable(predict_open),
    .test_enable(test_enable),
    .clk_out(tag_clk)
  );

  always_ff @(posedge phase_clk or negedge rst_n) begin
    if (!rst_n) begin
      predict_stage.write <= 1'b0;
      predict_stage.phase <= '0;
    end else if (op_valid && state == IDLE && op_opcode == OP_PREDICT) begin
      case (op_index[2:0])
        3'd0: predict_stage.phase[31:0] <= op_data;
        3'd1: predict_stage.phase[47:32] <= op_data[15:0];
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge freq_clk or negedge rst_n) begin
    if (!rst_n) begin
      predict_stage.freq <= '0;
    end else if (op_valid && state == IDLE && op_opcode == OP_PREDICT) begin
      case (op_index[2:0])
        3'd2: predict_stage.freq[31:0] <= op_data;
        3'd3: predict_stage.freq[47:32] <= op_data[15:0];
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge rate_clk or negedge rst_n) begin
    if (!rst_n) begin
      predict_stage.rate <= '0;
    end else if (op_valid && state == IDLE && op_opcode == OP_PREDICT) begin
      case (op_index[2:0])
        3'd4: predict_stage.rate[31:0] <= op_data;
        3'd5: predict_stage.rate[47:32] <= op_data[15:0];
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge tag_clk or negedge rst_n) begin
    if (!rst_n) begin
      predict_stage.tag <= '0;
    end else if (op_valid && state == IDLE && op_opcode == OP_PREDICT) begin
      case (op_index[2:0])
        3'd6: predict_stage.tag[31:0] <= op_data;
        3'd7: predict_stage.tag[47:32] <= op_data[15:0];
        default: begin
        end
      endcase
    end
  end

  always_comb begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      predict[c] = predict_stage;
      predict[c].write = predict_write[c];
    end
  end

  always_comb begin
    late_now = 1'b0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (predict_channel == 8'(c) && predict_event[c].late) begin
        late_now = 1'b1;
      end
    end
  end

  // a late strobe comes only inside the wait
  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (rst_n && predict_event[c].late) begin
        assert (state == PREDICT_CHECK && predict_channel == 8'(c));
      end
    end
  end

  // operation sequencing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      wait_count <= '0;
      late_seen <= 1'b0;
      mem_request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          late_seen <= 1'b0;
          wait_count <= PREDICT_WAIT;
          if (op_valid && op_opcode == OP_PREDICT && op_index[2:0] == 3'd7) begin
            state <= PREDICT_CHECK;
          end
          if (op_valid && (op_opcode == OP_TWIDDLE_WRITE || op_opcode == OP_TWIDDLE_READ
                           || op_opcode == OP_SPECTRUM_READ)) begin
            mem_request <= 1'b1;
            state <= MEMORY;
          end
        end

        PREDICT_CHECK: begin
          if (late_now) begin
            late_seen <= 1'b1;
          end
          wait_count <= wait_count - 3'd1;
          if (wait_count == 3'd0) begin
            state <= IDLE;
          end
        end

        MEMORY: begin
          if (mem_rsp.ack) begin
            mem_request <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // The request is a level held until the ack, and its address and data stay in the decoder's operation registers
  // for that time.
  always_comb begin
    mem.req = mem_request;
    mem.write = op_opcode == OP_TWIDDLE_WRITE;
    mem.space = op_opcode == OP_SPECTRUM_READ ? MEM_SPECTRUM : MEM_TWIDDLE;
    mem.addr = op_address[9:0];
    mem.wdata = op_data;
  end

  // operation outcome
  always_comb begin
    op_done = 1'b0;
    op_error = 8'd0;
    // CLIP_STATUS is read on its clear strobe, so that its read data and its clear come from one decode
    op_rdata = read_value | 32'(|(clip_clear & clip_status));
    case (state)
      IDLE: begin
        if (op_valid) begin
          case (op_opcode)
            OP_WRITE_REG: begin
              op_done = 1'b1;
              op_error = write_ok ? 8'd0 : ERR_ARGUMENT;
            end
            OP_READ_REG: begin
              op_done = 1'b1;
            end
            OP_PREDICT: begin
              op_done = op_index[2:0] != 3'd7;
            end
            OP_ACQ_START: begin
              op_done = 1'b1;
              if (!start_ok) begin
                op_error = ERR_ARGUMENT;
              end else if (start_busy) begin
                op_error = ERR_BUSY;
              end
            end
            default: begin
            end
          endcase
        end
      end

      PREDICT_CHECK: begin
        op_done = wait_count == 3'd0;
        op_error = (late_seen || late_now) ? ERR_LATE : 8'd0;
      end

      MEMORY: begin
        op_done = mem_rsp.ack;
        op_rdata = mem_rsp.rdata;
      end

      default: begin
      end
    endcase
  end

endmodule
