// Complex mixer.
// Each sample waits four cycles, the converter's latency, to meet the sine and cosine of its own
// phase. The product (I + jQ)(cos - j sin) is summed at full precision, then rounded to even by 15
// bits and saturated to 16 bits.
module complex_mixer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               in_valid,
  input  logic signed [15:0] in_i,
  input  logic signed [15:0] in_q,
  input  logic signed [15:0] sine,
  input  logic signed [15:0] cosine,
  output logic               out_valid,
  output logic signed [15:0] out_i,
  output logic signed [15:0] out_q
);

  logic [3:0]        delay_valid;
  logic [3:0][15:0]  delay_i;
  logic [3:0][15:0]  delay_q;
  logic signed [15:0] mixer_i;
  logic signed [15:0] mixer_q;

  logic               sum_valid;
  logic signed [32:0] sum_i;
  logic signed [32:0] sum_q;

  // sample delay
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_valid <= '0;
    end else if (clear) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    delay_i <= {delay_i[2:0], in_i};
    delay_q <= {delay_q[2:0], in_q};
  end

  assign mixer_i = delay_i[3];
  assign mixer_q = delay_q[3];

  // products
  always_ff @(posedge clk) begin
    sum_i <= mixer_i * cosine + mixer_q * sine;
    sum_q <= mixer_q * cosine - mixer_i * sine;
  end

  // round and saturate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      out_valid <= 1'b0;
    end else if (clear) begin
      sum_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      sum_valid <= delay_valid[3];
      out_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_i <= round_saturate(sum_i);
    out_q <= round_saturate(sum_q);
  end

  function automatic logic signed [15:0] round_saturate(input logic signed [32:0] value);
    logic               carry;
    logic signed [17:0] rounded;
    carry = value[14] & (value[15] | (|value[13:0]));
    rounded = value[32:15] + 18'(carry);
    if (rounded > 18'sd32767) begin
      return 16'sh7FFF;
    end else if (rounded < -18'sd32768) begin
      return 16'sh8000;
    end
    return rounded[15:0];
  endfunction

endmodule
