// Report arbiter: builds report packets and writes them word by word into the report FIFO.
// Sources in priority order are the reset report, the decoder's answer, the peak report, and each channel's loop
// and SNR reports. Each periodic kind has one waiting place per channel, and an event that finds its place still
// full is dropped and counted in the next report that is kept. A fabric reset drops a report that was partly
// written, and the next report starts at a packet boundary.
module rpt_tx
  import trk_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           test_enable,
  input  logic                           link_active,

  output logic                           out_valid,
  output logic [31:0]                    out_data,
  input  logic                           out_ready,

  input  logic                           answer_valid,
  input  logic [7:0]                     answer_type,
  input  logic [15:0]                    answer_argument,
  input  logic                           answer_long,
  input  logic [31:0]                    answer_data,
  output logic                           answer_done,

  input  chan_cfg_t [NUM_CHANNELS-1:0]   cfg,
  input  loop_event_t [NUM_CHANNELS-1:0] loop_event,
  input  snr_event_t [NUM_CHANNELS-1:0]  snr_event,
  input  peak_event_t                    peaks,
  output logic                           peaks_pending
);

  localparam int SOURCES = 3 + 2 * NUM_CHANNELS;
  localparam int SOURCE_RESET = 0;
  localparam int SOURCE_ANSWER = 1;
  localparam int SOURCE_PEAKS = 2;
  localparam int SOURCE_LOOP = 3;
  localparam int SOURCE_SNR = 3 + NUM_CHANNELS;

  logic                reset_pending;

  // loop report waiting places and counters
  logic [NUM_CHANNELS-1:0]        loop_full;
  logic [NUM_CHANNELS-1:0][15:0]  loop_seq;
  logic [NUM_CHANNELS-1:0][7:0]   loop_dropped;
  logic [NUM_CHANNELS-1:0][7:0]   loop_latency;
  logic [NUM_CHANNELS-1:0][ERR_W-1:0] loop_error;
  logic [NUM_CHANNELS-1:0][ERR_W-1:0] loop_amplitude;
  logic [NUM_CHANNELS-1:0][31:0]  loop_tag_start;
  logic [NUM_CHANNELS-1:0][31:0]  loop_tag_end;
  logic [NUM_CHANNELS-1:0][15:0]  loop_next_seq;
  logic [NUM_CHANNELS-1:0][7:0]   loop_drops;
  logic [NUM_CHANNELS-1:0][15:0]  loop_updates;
  logic [NUM_CHANNELS-1:0]        loop_due;

  // SNR report waiting places and counters
  logic [NUM_CHANNELS-1:0]        snr_full;
  logic [NUM_CHANNELS-1:0][15:0]  snr_seq;
  logic [NUM_CHANNELS-1:0][7:0]   snr_dropped;
  logic [NUM_CHANNELS-1:0][SNR_W-1:0] snr_sum_sq;
  logic [NUM_CHANNELS-1:0][SNR_W-1:0] snr_diff_sq;
  logic [NUM_CHANNELS-1:0][15:0]  snr_next_seq;
  logic [NUM_CHANNELS-1:0][7:0]   snr_drops;

  // sending
  logic [SOURCES-1:0]  pending;
  logic [SOURCES-1:0]  release_source;
  logic                sending;
  logic [3:0]          source;
  logic [4:0]          word;
  logic [4:0]          last_word;
  logic [3:0]          next_source;
  logic [4:0]          next_last_word;
  logic                push;
  logic                finish;
  logic                abort_partial;
  logic [4:0]          peak_word;
  logic [2:0]          peak_number;

  function automatic logic [7:0] saturating_increment(input logic [7:0] value);
    return value == 8'hFF ? value : value + 8'd1;
  endfunction

  // what waits to be sent
  always_comb begin
    pending = '0;
    pending[SOURCE_RESET] = reset_pending;
    pending[SOURCE_ANSWER] = answer_valid;
    pending[SOURCE_PEAKS] = peaks_pending;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      pending[SOURCE_LOOP + c] = loop_full[c];
      pending[SOURCE_SNR + c] = snr_full[c];
    end
  end

  // fixed priority, the lowest source number first
  always_comb begin
    next_source = '0;
    for (int s = SOURCES - 1; s >= 0; s--) begin
      if (pending[s]) begin
        next_source = 4'(s);
      end
    end
  end

  always_comb begin
    if (int'(next_source) == SOURCE_RESET) begin
      next_last_word = 5'd0;
    end else if (int'(next_source) == SOURCE_ANSWER) begin
      next_last_word = 5'(answer_long);
    end else if (int'(next_source) == SOURCE_PEAKS) begin
      next_last_word = {peaks.count, 1'b0};
    end else begin
      next_last_word = 5'd5;
    end
  end

  assign push = out_valid & out_ready;
  assign finish = push & (word == last_word);
  assign abort_partial = sending & ~link_active & (word != 5'd0);

  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      release_source[s] = (finish || abort_partial) && int'(source) == s;
    end
  end

  assign answer_done = release_source[SOURCE_ANSWER];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending <= 1'b0;
      source <= '0;
      word <= '0;
      last_word <= '0;
    end else if (sending) begin
      if (!link_active || finish) begin
        sending <= 1'b0;
      end else if (push) begin
        word <= word + 5'd1;
      end
    end else if (link_active && pending != '0) begin
      sending <= 1'b1;
      source <= next_source;
      word <= '0;
      last_word <= next_last_word;
    end
  end

  // report words
  assign out_valid = sending;
  assign peak_word = word - 5'd1;
  assign peak_number = peak_word[3:1];

  always_comb begin
    out_data = '0;
    if (int'(source) == SOURCE_RESET) begin
      out_data = {RPT_RESET, 8'd0, 16'd0};
    end else if (int'(source) == SOURCE_ANSWER) begin
      out_data = (word == 5'd0) ? {answer_type, 7'd0, answer_long, answer_argument} : answer_data;
    end else if (int'(source) == SOURCE_PEAKS) begin
      if (word == 5'd0) begin
        out_data = {RPT_PEAKS, 3'd0, peaks.count, 1'b0, peaks.channel, 4'd0, peaks.count};
      end else if (!peak_word[0]) begin
        out_data = 32'(peaks.index[peak_number]);
      end else begin
        out_data = peaks.power[peak_number];
      end
    end else begin
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        if (int'(source) == SOURCE_LOOP + c) begin
          case (word)
            5'd0: out_data = {RPT_LOOP, 8'd5, loop_seq[c]};
            5'd1: out_data = {8'(c), loop_dropped[c], 8'd0, loop_latency[c]};
            5'd2: out_data = 32'(signed'(loop_error[c]));
            5'd3: out_data = 32'(signed'(loop_amplitude[c]));
            5'd4: out_data = loop_tag_start[c];
            default: out_data = loop_tag_end[c];
          endcase
        end
        if (int'(source) == SOURCE_SNR + c) begin
          case (word)
            5'd0: out_data = {RPT_SNR, 8'd5, snr_seq[c]};
            5'd1: out_data = {8'(c), snr_dropped[c], 16'd0};
            5'd2: out_data = snr_sum_sq[c][31:0];
            5'd3: out_data = snr_sum_sq[c][63:32];
            5'd4: out_data = snr_diff_sq[c][31:0];
            default: out_data = snr_diff_sq[c][63:32];
          endcase
        end
      end
    end
  end

  // reset report, once after each DSP reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_pending <= 1'b1;
    end else if (release_source[SOURCE_RESET]) begin
      reset_pending <= 1'b0;
    end
  end

  // The engine holds its peak results until the next start, and the registers refuse a start while this report
  // waits, so only a flag is kept here.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peaks_pending <= 1'b0;
    end else if (peaks.valid) begin
      peaks_pending <= 1'b1;
    end else if (release_source[SOURCE_PEAKS]) begin
      peaks_pending <= 1'b0;
    end
  end

  // Loop reports every REPORT_EVERY updates. Each update is judged with the enable and REPORT_EVERY of its own
  // cycle, and the count is held at 0 while either is 0.
  always_comb begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      loop_due[c] = loop_event[c].valid && cfg[c].enable && cfg[c].report_every != 16'd0
                    && 17'(loop_updates[c]) + 17'd1 >= 17'(cfg[c].report_every);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_updates <= '0;
      loop_next_seq <= '0;
      loop_drops <= '0;
      loop_full <= '0;
      loop_seq <= '0;
      loop_dropped <= '0;
    end else begin
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        if (!cfg[c].enable || cfg[c].report_every == 16'd0) begin
          loop_updates[c] <= '0;
        end else if (loop_event[c].valid) begin
          loop_updates[c] <= loop_due[c] ? 16'd0 : loop_updates[c] + 16'd1;
        end

        if (release_source[SOURCE_LOOP + c]) begin
          loop_full[c] <= 1'b0;
        end

        if (loop_due[c]) begin
          loop_next_seq[c] <= loop_next_seq[c] + 16'd1;
          if (loop_full[c]) begin
            loop_drops[c] <= saturating_increment(loop_drops[c]);
          end else begin
            loop_full[c] <= 1'b1;
            loop_seq[c] <= loop_next_seq[c];
            loop_dropped[c] <= loop_drops[c];
            loop_drops[c] <= '0;
          end
        end
      end
    end
  end

  // loop report waiting places, two gates per channel
  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : gen_loop_place
    logic loop_open;
    logic error_clk;
    logic amplitude_clk;

    assign loop_open = loop_due[c] && !loop_full[c];

    clk_gate u_loop_error_gate (
      .clk_in(clk),
      .enable(loop_open),
      .test_enable(test_enable),
      .clk_out(error_clk)
    );

    clk_gate u_loop_amplitude_gate (
      .clk_in(clk),
      .enable(loop_open),
      .test_enable(test_enable),
      .clk_out(amplitude_clk)
    );

    always_ff @(posedge error_clk) begin
      if (loop_due[c] && !loop_full[c]) begin
        loop_latency[c] <= loop_event[c].latency;
        loop_error[c] <= loop_event[c].error;
        loop_tag_start[c] <= loop_event[c].tag_start[31:0];
      end
    end

    always_ff @(posedge amplitude_clk) begin
      if (loop_due[c] && !loop_full[c]) begin
        loop_amplitude[c] <= loop_event[c].amplitude;
        loop_tag_end[c] <= loop_event[c].tag_end[31:0];
      end
    end
  end

  // SNR reports at the end of every estimate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snr_next_seq <= '0;
      snr_drops <= '0;
      snr_full <= '0;
      snr_seq <= '0;
      snr_dropped <= '0;
    end else begin
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        if (release_source[SOURCE_SNR + c]) begin
          snr_full[c] <= 1'b0;
        end

        if (snr_event[c].valid) begin
          snr_next_seq[c] <= snr_next_seq[c] + 16'd1;
          if (snr_full[c]) begin
            snr_drops[c] <= saturating_increment(snr_drops[c]);
          end else begin
            snr_full[c] <= 1'b1;
            snr_seq[c] <= snr_next_seq[c];
            snr_dropped[c] <= snr_drops[c];
            snr_drops[c] <= '0;
          end
        end
      end
    end
  end

  // SNR report waiting places, one gate per sum
  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : gen_snr_place
    logic snr_open;
    logic sum_clk;
    logic diff_clk;

    assign snr_open = snr_event[c].valid && !snr_full[c];

    clk_gate u_snr_sum_gate (
      .clk_in(clk),
      .enable(snr_open),
      .test_enable(test_enable),
      .clk_out(sum_clk)
    );

    clk_gate u_snr_diff_gate (
      .clk_in(clk),
      .enable(snr_open),
      .test_enable(test_enable),
      .clk_out(diff_clk)
    );

    always_ff @(posedge sum_clk) begin
      if (snr_event[c].valid && !snr_full[c]) begin
        snr_sum_sq[c] <= snr_event[c].sum_sq;
      end
    end

    always_ff @(posedge diff_clk) begin
      if (snr_event[c].valid && !snr_full[c]) begin
        snr_diff_sq[c] <= snr_event[c].diff_sq;
      end
    end
  end

endmodule
