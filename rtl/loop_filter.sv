// Third-order carrier loop filter shared by all channels.
// An error starts an update, which issues K3, K2 and K1 of its channel to one pipelined multiplier
// on three consecutive cycles, and a channel whose error arrives meanwhile waits its turn. I3 takes
// T3, I2 takes T2 plus the new I3, and the channel's correction is T1 plus the new I2, all in units
// of 2^-72 cycle per sample and saturated at 72 bits. The data registers run on a clock that is
// gated between updates.
module loop_filter
  import trk_pkg::*;
#(
  parameter int CHANNELS = NUM_CHANNELS
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              test_enable,
  input  chan_cfg_t [CHANNELS-1:0]          cfg,
  input  logic [CHANNELS-1:0]               err_valid,
  input  logic [CHANNELS-1:0][ERR_W-1:0]    err,
  input  logic [CHANNELS-1:0]               stopped,
  output logic [CHANNELS-1:0]               corr_valid,
  output logic [CHANNELS-1:0][CORR_W-1:0]   corr
);

  localparam int CHAN_W = CHANNELS > 1 ? $clog2(CHANNELS) : 1;
  localparam int SLOTS = 1 << CHAN_W;
  localparam logic [1:0] PHASE_K3 = 2'd0;
  localparam logic [1:0] PHASE_K2 = 2'd1;
  localparam logic [1:0] PHASE_K1 = 2'd2;

  // per-channel inputs padded to a power of two, so that every channel index reads a defined entry
  chan_cfg_t [SLOTS-1:0]              cfg_slot;
  logic [SLOTS-1:0]                   stopped_slot;
  logic [SLOTS-1:0][ERR_W-1:0]        err_slot;
  logic [SLOTS-1:0]                   fresh_slot;
  logic [SLOTS-1:0][CORR_W-1:0]       i3_slot;
  logic [SLOTS-1:0][CORR_W-1:0]       i2_slot;

  logic [CHANNELS-1:0]      pending;
  logic [CHANNELS-1:0]      request;
  logic [CHANNELS-1:0]      fresh;
  logic                     issue;
  logic                     first;
  logic [CHAN_W-1:0]        issue_channel;
  logic [1:0]               issue_phase;
  logic signed [GAIN_W-1:0] gain;
  logic [SCALE_W-1:0]       scale;
  logic signed [CORR_W-1:0] term_next;

  logic                     stage1_valid;
  logic [CHAN_W-1:0]        stage1_channel;
  logic [1:0]               stage1_phase;
  logic                     term_valid;
  logic [CHAN_W-1:0]        term_channel;
  logic [1:0]               term_phase;
  logic                     gate_open;
  logic                     loop_clk;

  logic signed [CORR_W-1:0]                term;
  logic [CHANNELS-1:0][CORR_W-1:0]         i3;
  logic [CHANNELS-1:0][CORR_W-1:0]         i2;
  logic                                    closed;
  logic signed [CORR_W-1:0]                i3_now;
  logic signed [CORR_W-1:0]                i2_now;
  logic signed [CORR_W-1:0]                i3_base;
  logic signed [CORR_W-1:0]                i2_base;
  logic signed [CORR_W+1:0]                i3_sum;
  logic signed [CORR_W+1:0]                i2_sum;
  logic signed [CORR_W+1:0]                corr_sum;
  logic signed [CORR_W-1:0]                corr_value;

  assign cfg_slot = ($bits(cfg_slot))'(cfg);
  assign stopped_slot = SLOTS'(stopped);
  assign err_slot = ($bits(err_slot))'(err);
  assign fresh_slot = SLOTS'(fresh);
  assign i3_slot = ($bits(i3_slot))'(i3);
  assign i2_slot = ($bits(i2_slot))'(i2);

  // issue, running update first
  assign request = (pending | err_valid) & ~stopped;

  always_comb begin
    issue = 1'b0;
    first = 1'b0;
    issue_channel = '0;
    issue_phase = PHASE_K3;
    if (stage1_valid && stage1_phase != PHASE_K1) begin
      issue = 1'b1;
      issue_channel = stage1_channel;
      issue_phase = stage1_phase + 2'd1;
    end else begin
      for (int c = CHANNELS - 1; c >= 0; c--) begin
        if (request[c]) begin
          issue = 1'b1;
          first = 1'b1;
          issue_channel = CHAN_W'(c);
        end
      end
    end
    if (stopped_slot[issue_channel]) begin
      issue = 1'b0;
    end
  end

  always_comb begin
    case (issue_phase)
      PHASE_K3: begin
        gain = cfg_slot[issue_channel].k3;
        scale = cfg_slot[issue_channel].s3;
      end
      PHASE_K2: begin
        gain = cfg_slot[issue_channel].k2;
        scale = cfg_slot[issue_channel].s2;
      end
      default: begin
        gain = cfg_slot[issue_channel].k1;
        scale = cfg_slot[issue_channel].s1;
      end
    endcase
  end

  loop_multiplier u_multiplier (
    .clk(clk),
    .gain(gain),
    .error(err_slot[issue_channel]),
    .scale(scale),
    .term(term_next)
  );

  // pipeline control on the free clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      fresh <= '1;
      stage1_valid <= 1'b0;
      stage1_channel <= '0;
      stage1_phase <= PHASE_K3;
      term_valid <= 1'b0;
      term_channel <= '0;
      term_phase <= PHASE_K3;
      gate_open <= 1'b1;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        pending[c] <= request[c] & ~(first && issue_channel == CHAN_W'(c));
        if (stopped[c]) begin
          fresh[c] <= 1'b1;
        end else if (term_valid && term_phase == PHASE_K2 && term_channel == CHAN_W'(c)) begin
          fresh[c] <= 1'b0;
        end
      end
      stage1_valid <= issue;
      stage1_channel <= issue_channel;
      stage1_phase <= issue_phase;
      term_valid <= stage1_valid & ~stopped_slot[stage1_channel];
      term_channel <= stage1_channel;
      term_phase <= stage1_phase;
      gate_open <= issue | stage1_valid;
    end
  end

  clk_gate u_gate (
    .clk_in(clk),
    .enable(gate_open),
    .test_enable(test_enable),
    .clk_out(loop_clk)
  );

  // term register
  always_ff @(posedge loop_clk) begin
    term <= term_next;
  end

  // integrators
  // A channel that has been stopped starts from zero integrators at its next update.
  assign closed = cfg_slot[term_channel].loop_closed;
  assign i3_now = i3_slot[term_channel];
  assign i2_now = i2_slot[term_channel];
  assign i3_base = fresh_slot[term_channel] ? '0 : i3_now;
  assign i2_base = fresh_slot[term_channel] ? '0 : i2_now;
  assign i3_sum = (CORR_W + 2)'(i3_base) + (CORR_W + 2)'(term);
  assign i2_sum = (CORR_W + 2)'(i2_base) + (CORR_W + 2)'(term) + (CORR_W + 2)'(i3_now);

  always_ff @(posedge loop_clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (term_valid && term_channel == CHAN_W'(c) && !stopped[c]) begin
        if (term_phase == PHASE_K3) begin
          i3[c] <= closed ? saturate(i3_sum) : '0;
        end
        if (term_phase == PHASE_K2) begin
          i2[c] <= closed ? saturate(i2_sum) : '0;
        end
      end
    end
  end

  // correction
  assign corr_sum = (CORR_W + 2)'(term) + (CORR_W + 2)'(i2_now);
  assign corr_value = closed ? saturate(corr_sum) : '0;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      corr_valid[c] = term_valid && term_phase == PHASE_K1 && term_channel == CHAN_W'(c) && !stopped[c];
      corr[c] = corr_value;
    end
  end

  function automatic logic signed [CORR_W-1:0] saturate(input logic signed [CORR_W+1:0] value);
    if (value[CORR_W+1:CORR_W-1] == 3'b000 || value[CORR_W+1:CORR_W-1] == 3'b111) begin
      return value[CORR_W-1:0];
    end
    return value[CORR_W+1] ? {1'b1, {(CORR_W - 1){1'b0}}} : {1'b0, {(CORR_W - 1){1'b1}}};
  endfunction

endmodule
