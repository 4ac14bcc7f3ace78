// Phase to amplitude converter.
// The top three phase bits select an octant, which is folded onto the first one. A 128-entry table
// gives the sine and cosine at the centre of each segment, and a first-order correction by the
// offset from that centre times pi covers the rest. Three register stages, the last of which is the
// mixer's sine and cosine register.
module phase_to_amplitude (
  input  logic               clk,
  input  logic [19:0]        phase,
  output logic signed [15:0] sine,
  output logic signed [15:0] cosine
);

  localparam logic signed [10:0] PI_Q8 = 11'sd804;

  logic [16:0]        folded;
  logic [10:0]        offset;
  logic signed [21:0] offset_pi;
  logic [17:0]        table_sine;
  logic [17:0]        table_cosine;

  logic [2:0]         octant1;
  logic [17:0]        sine1;
  logic [17:0]        cosine1;
  logic signed [14:0] slope1;

  logic signed [41:0] slope_cosine;
  logic signed [41:0] slope_sine;
  logic [2:0]         octant2;
  logic signed [41:0] sum_sine2;
  logic signed [41:0] sum_cosine2;

  logic               carry_sine;
  logic               carry_cosine;
  logic signed [16:0] round_sine;
  logic signed [16:0] round_cosine;
  logic signed [17:0] out_sine;
  logic signed [17:0] out_cosine;

  // stage 1, fold and look up
  // The offset is twice the distance from the segment centre in phase LSBs, always odd.
  assign folded = phase[17] ? ~phase[16:0] : phase[16:0];
  assign offset = {~folded[9], folded[8:0], 1'b1};
  assign offset_pi = $signed(offset) * PI_Q8;

  sine_table u_table (
    .index(folded[16:10]),
    .sine(table_sine),
    .cosine(table_cosine)
  );

  always_ff @(posedge clk) begin
    octant1 <= phase[19:17];
    sine1 <= table_sine;
    cosine1 <= table_cosine;
    slope1 <= offset_pi[20:6];
  end

  // stage 2, first-order correction
  assign slope_cosine = slope1 * $signed({1'b0, cosine1});
  assign slope_sine = slope1 * $signed({1'b0, sine1});

  always_ff @(posedge clk) begin
    octant2 <= octant1;
    sum_sine2 <= $signed({2'b00, sine1, 22'd0}) + slope_cosine;
    sum_cosine2 <= $signed({2'b00, cosine1, 22'd0}) - slope_sine;
  end

  // stage 3, round, unfold, saturate
  assign carry_sine = sum_sine2[24] & (sum_sine2[25] | (|sum_sine2[23:0]));
  assign carry_cosine = sum_cosine2[24] & (sum_cosine2[25] | (|sum_cosine2[23:0]));
  assign round_sine = sum_sine2[41:25] + 17'(carry_sine);
  assign round_cosine = sum_cosine2[41:25] + 17'(carry_cosine);

  always_comb begin
    if (octant2[0] ^ octant2[1]) begin
      out_sine = 18'(round_cosine);
      out_cosine = 18'(round_sine);
    end else begin
      out_sine = 18'(round_sine);
      out_cosine = 18'(round_cosine);
    end
    if (octant2[2]) begin
      out_sine = -out_sine;
    end
    if (octant2[1] ^ octant2[2]) begin
      out_cosine = -out_cosine;
    end
  end

  always_ff @(posedge clk) begin
    sine <= saturate(out_sine);
    cosine <= saturate(out_cosine);
  end

  function automatic logic signed [15:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'sh7FFF;
    end else if (value < -18'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

endmodule
