// Predict shadow registers of one channel.
// A written predict is checked against the time base, waits in the shadow registers and is applied
// at the edge that ends the cycle in which the time base equals its tag. A late predict is dropped
// with a strobe, and a later write replaces a waiting one.
module predict_control
  import trk_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_enable,
  input  predict_t          predict,
  input  logic [TIME_W-1:0] time_now,
  input  logic              enabled,
  output logic              apply,
  output logic [NCO_W-1:0]  phase,
  output logic [NCO_W-1:0]  freq,
  output logic [NCO_W-1:0]  rate,
  output logic              pending,
  output predict_event_t    predict_event
);

  localparam logic signed [TIME_W-1:0] LEAD_MIN = TIME_W'(16);

  logic [TIME_W-1:0] lead;
  logic              late;
  logic              accept;
  logic [TIME_W-1:0] tag_early;
  logic              due;
  logic              phase_clk;
  logic              freq_clk;
  logic              rate_clk;
  logic              tag_early_clk;

  // lateness at the write
  assign lead = predict.tag - time_now;
  assign late = $signed(lead) < LEAD_MIN;
  assign accept = predict.write & ~late;

  // shadow registers, a gate each
  clk_gate u_phase_gate (
    .clk_in(clk),
    .enable(accept),
    .test_enable(test_enable),
    .clk_out(phase_clk)
  );

  always_ff @(posedge phase_clk) begin
    if (accept) begin
      phase <= predict.phase;
    end
  end

  clk_gate u_freq_gate (
    .clk_in(clk),
    .enable(accept),
    .test_enable(test_enable),
    .clk_out(freq_clk)
  );

  always_ff @(posedge freq_clk) begin
    if (accept) begin
      freq <= predict.freq;
    end
  end

  clk_gate u_rate_gate (
    .clk_in(clk),
    .enable(accept),
    .test_enable(test_enable),
    .clk_out(rate_clk)
  );

  always_ff @(posedge rate_clk) begin
    if (accept) begin
      rate <= predict.rate;
    end
  end

  clk_gate u_tag_early_gate (
    .clk_in(clk),
    .enable(accept),
    .test_enable(test_enable),
    .clk_out(tag_early_clk)
  );

  // The tag is kept less one so that a registered compare marks the apply cycle.
  always_ff @(posedge tag_early_clk) begin
    if (accept) begin
      tag_early <= predict.tag - TIME_W'(1);
    end
  end

  // waiting, due and outcome strobes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      due <= 1'b0;
      predict_event <= '0;
    end else begin
      pending <= accept | (pending & ~due);
      due <= pending & ~due & ~accept & (tag_early == time_now);
      predict_event.late <= predict.write & late;
      predict_event.applied <= due & enabled;
    end
  end

  assign apply = due;

endmodule
