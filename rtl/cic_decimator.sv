// Fourth-order CIC decimator, ratio 8 to 512, 52-bit arithmetic modulo 2^52.
// Four pipelined integrators run at the sample rate. After every Rth sample a clock gate opens
// for one edge and the comb section forms the fourth difference of the decimated integrator
// output in one step from four history registers. The baseband register shifts the result
// right, rounds it to even and saturates it to 16 bits. out_saturated says that the value it loads at the
// next edge, on I or on Q, takes the saturation path.
module cic_decimator
  import trk_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic               clear,
  input  logic [9:0]         ratio,
  input  logic [5:0]         shift,
  input  logic               in_valid,
  input  logic signed [15:0] in_i,
  input  logic signed [15:0] in_q,
  output logic               out_due,
  output logic               out_valid,
  output logic signed [15:0] out_i,
  output logic signed [15:0] out_q,
  output logic               out_saturated
);

  localparam int WIDE_W = 64;

  logic [1:0][CIC_W-1:0]      sample;
  logic [1:0][3:0][CIC_W-1:0] integrator;
  logic [9:0]                 decimation_count;
  logic                       last;
  logic                       comb_open;
  logic                       comb_due;
  logic                       comb_clk;
  logic [1:0][3:0][CIC_W-1:0] history;
  logic [1:0][CIC_W-1:0]      comb;

  assign sample[0] = CIC_W'(in_i);
  assign sample[1] = CIC_W'(in_q);
  assign last = in_valid & (decimation_count == ratio - 10'd1);

  // integrators
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integrator <= '0;
    end else if (clear) begin
      integrator <= '0;
    end else if (in_valid) begin
      for (int rail = 0; rail < 2; rail++) begin
        integrator[rail][0] <= integrator[rail][0] + sample[rail];
        for (int stage = 1; stage < 4; stage++) begin
          integrator[rail][stage] <= integrator[rail][stage] + integrator[rail][stage-1];
        end
      end
    end
  end

  // decimation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decimation_count <= '0;
      comb_open <= 1'b1;
      comb_due <= 1'b0;
      out_due <= 1'b0;
    end else begin
      if (clear) begin
        decimation_count <= '0;
      end else if (last) begin
        decimation_count <= '0;
      end else if (in_valid) begin
        decimation_count <= decimation_count + 10'd1;
      end
      comb_open <= clear | last;
      comb_due <= last & ~clear;
      out_due <= comb_due & ~clear;
    end
  end

  // comb section
  // While the channel is stopped the gate stays open so that the history is cleared.
  clk_gate u_comb_gate (
    .clk_in(clk),
    .enable(comb_open),
    .test_enable(test_enable),
    .clk_out(comb_clk)
  );

  always_ff @(posedge comb_clk or negedge rst_n) begin
    if (!rst_n) begin
      history <= '0;
      comb <= '0;
    end else if (clear) begin
      history <= '0;
      comb <= '0;
    end else begin
      for (int rail = 0; rail < 2; rail++) begin
        history[rail] <= {history[rail][2:0], integrator[rail][3]};
        comb[rail] <= integrator[rail][3] + history[rail][3] + (history[rail][1] << 2) + (history[rail][1] << 1)
                      - (history[rail][0] << 2) - (history[rail][2] << 2);
      end
    end
  end

  // baseband register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_i <= '0;
      out_q <= '0;
    end else begin
      out_valid <= out_due & ~clear;
      out_i <= scale(comb[0], shift);
      out_q <= scale(comb[1], shift);
    end
  end

  assign out_saturated = saturates(comb[0], shift) | saturates(comb[1], shift);

  // Shift right with rounding to even, then saturate. The value is widened first so that every
  // shift count of the 6-bit field rounds exactly.
  function automatic logic signed [15:0] scale(input logic [CIC_W-1:0] value, input logic [5:0] count);
    logic signed [WIDE_W-1:0] wide;
    logic signed [WIDE_W-1:0] shifted;
    logic [WIDE_W-1:0]        below;
    logic                     round_bit;
    logic                     sticky;
    logic                     carry;
    logic                     in_range;
    wide = WIDE_W'($signed(value));
    shifted = wide >>> count;
    below = ~({WIDE_W{1'b1}} << count);
    round_bit = |(wide & (below ^ (below >> 1)));
    sticky = |(wide & (below >> 1));
    carry = round_bit & (sticky | shifted[0]);
    in_range = (&shifted[WIDE_W-1:15]) | ~(|shifted[WIDE_W-1:15]);
    if (!in_range) begin
      return shifted[WIDE_W-1] ? 16'sh8000 : 16'sh7FFF;
    end else if (shifted[15:0] == 16'sh7FFF && carry) begin
      return 16'sh7FFF;
    end
    return shifted[15:0] + 16'(carry);
  endfunction

  // The two conditions under which scale() returns a saturated value
  function automatic logic saturates(input logic [CIC_W-1:0] value, input logic [5:0] count);
    logic signed [WIDE_W-1:0] wide;
    logic signed [WIDE_W-1:0] shifted;
    logic [WIDE_W-1:0]        below;
    logic                     round_bit;
    logic                     sticky;
    logic                     carry;
    logic                     in_range;
    wide = WIDE_W'($signed(value));
    shifted = wide >>> count;
    below = ~({WIDE_W{1'b1}} << count);
    round_bit = |(wide & (below ^ (below >> 1)));
    sticky = |(wide & (below >> 1));
    carry = round_bit & (sticky | shifted[0]);
    in_range = (&shifted[WIDE_W-1:15]) | ~(|shifted[WIDE_W-1:15]);
    return !in_range || (shifted[15:0] == 16'sh7FFF && carry);
  endfunction

endmodule
