// Bin power and saturating accumulation into the spectrum banks.
// In the last FFT stage each butterfly gives bins k (x) and k + 512 (y), whose powers are added to the 64-bit word
// that holds both, bin k in the low half. The old word comes from the read data register of its bank, and the
// first block of a run writes the powers in place of the sum.
module spec_accum (
  input  logic             clk,
  input  logic [1:0][63:0] spec_rdata,
  input  logic [31:0]      x,
  input  logic [31:0]      y,
  input  logic             first,
  input  logic             bank,
  output logic [1:0][63:0] spec_data,
  output logic [63:0]      wdata
);

  logic [31:0] power_x;
  logic [31:0] power_y;
  logic [63:0] old_word;

  function automatic logic [31:0] square_sum(input logic [31:0] value);
    logic signed [15:0] real_part;
    logic signed [15:0] imag_part;
    logic signed [31:0] real_square;
    logic signed [31:0] imag_square;
    real_part = value[31:16];
    imag_part = value[15:0];
    real_square = real_part * real_part;
    imag_square = imag_part * imag_part;
    return real_square + imag_square;
  endfunction

  function automatic logic [31:0] add_saturate(input logic [31:0] total, input logic [31:0] power);
    logic [32:0] sum;
    sum = {1'b0, total} + {1'b0, power};
    if (sum[32]) begin
      return 32'hffff_ffff;
    end
    return sum[31:0];
  endfunction

  // read data registers
  always_ff @(posedge clk) begin
    spec_data <= spec_rdata;
  end

  // powers
  always_ff @(posedge clk) begin
    power_x <= square_sum(x);
    power_y <= square_sum(y);
  end

  // accumulate
  assign old_word = spec_data[bank];

  always_ff @(posedge clk) begin
    if (first) begin
      wdata <= {power_y, power_x};
    end else begin
      wdata <= {add_saturate(old_word[63:32], power_y), add_saturate(old_word[31:0], power_x)};
    end
  end

endmodule
