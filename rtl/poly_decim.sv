// IF mixer and decimator by four. The input register is the newest place of a window of the last
// eight valid words, which shifts only on in_valid. Mixing by exp(-j pi n / 2) is a sign per lane,
// folded into the taps, so the I arm filters lanes 0 and 2 with the even taps and the Q arm lanes
// 1 and 3 with the odd taps. Output m uses words m-7 to m and leaves five edges after word m.
module poly_decim (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic [47:0]        in_data,
  output logic               out_valid,
  output logic signed [15:0] out_i,
  output logic signed [15:0] out_q
);

  localparam int WORDS = 8;
  localparam int LANES = 4;
  localparam int SAMPLE_W = 12;
  localparam int LATENCY = 5;

  // sample window, newest word first
  logic [WORDS-1:0][LANES*SAMPLE_W-1:0] window;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= '0;
    end else if (in_valid) begin
      window <= {window[WORDS-2:0], in_data};
    end
  end

  // valid beside the data, from the window to the output register
  logic [LATENCY:0] stage_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[LATENCY-1:0], in_valid};
    end
  end

  assign out_valid = stage_valid[LATENCY];

  // tap k weights lane k mod 4 of the word k div 4 places after the oldest
  logic [15:0][SAMPLE_W-1:0] samples_i;
  logic [15:0][SAMPLE_W-1:0] samples_q;

  for (genvar tap = 0; tap < 16; tap++) begin : g_tap
    localparam int EVEN = 2 * tap;
    localparam int ODD = 2 * tap + 1;

    assign samples_i[tap] = window[WORDS-1-EVEN/LANES][SAMPLE_W*(EVEN%LANES) +: SAMPLE_W];
    assign samples_q[tap] = window[WORDS-1-ODD/LANES][SAMPLE_W*(ODD%LANES) +: SAMPLE_W];
  end

  decim_branch #(
    .PHASE(0)
  ) u_branch_i (
    .clk(clk),
    .samples(samples_i),
    .result(out_i)
  );

  decim_branch #(
    .PHASE(1)
  ) u_branch_q (
    .clk(clk),
    .samples(samples_q),
    .result(out_q)
  );

endmodule
