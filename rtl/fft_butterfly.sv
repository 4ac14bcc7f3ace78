// Radix-2 butterfly datapath of the FFT, one butterfly a cycle.
// The bank read data and the twiddle read data land in registers with no logic before them. The operands are then
// picked from their banks, b is multiplied by the twiddle at full precision, and both outputs are halved with round
// half up and saturated to 16 bits. During capture the x register takes the incoming sample instead.
module fft_butterfly (
  input  logic             clk,
  input  logic [3:0][31:0] bank_rdata,
  input  logic [31:0]      twiddle_rdata,
  input  logic [1:0]       select_a,
  input  logic [1:0]       select_b,
  input  logic             second_quadrant,
  input  logic             capture_take,
  input  logic [31:0]      capture_sample,
  output logic [31:0]      twiddle_data,
  output logic [31:0]      x,
  output logic [31:0]      y
);

  logic [3:0][31:0]   bank_data;
  logic [31:0]        operand_a;
  logic [31:0]        operand_b;
  logic [31:0]        operand_a_late;
  logic signed [32:0] rotated_real;
  logic signed [32:0] rotated_imag;

  logic signed [15:0] cosine;
  logic signed [15:0] sine;
  logic signed [15:0] b_real;
  logic signed [15:0] b_imag;
  logic signed [31:0] cos_real;
  logic signed [31:0] sin_imag;
  logic signed [31:0] cos_imag;
  logic signed [31:0] sin_real;
  logic signed [33:0] rotated_real_wide;
  logic signed [33:0] rotated_imag_wide;
  logic signed [33:0] real_part;
  logic signed [33:0] imag_part;
  logic signed [33:0] a_real;
  logic signed [33:0] a_imag;
  logic [15:0]        x_real;
  logic [15:0]        x_imag;
  logic [15:0]        y_real;
  logic [15:0]        y_imag;

  function automatic logic [15:0] halve(input logic signed [33:0] full);
    logic signed [33:0] rounded;
    logic signed [17:0] top;
    rounded = full + 34'sd32768;
    top = rounded[33:16];
    if (top > 18'sd32767) begin
      return 16'h7fff;
    end else if (top < -18'sd32768) begin
      return 16'h8000;
    end
    return top[15:0];
  endfunction

  // read data registers
  always_ff @(posedge clk) begin
    bank_data <= bank_rdata;
    twiddle_data <= twiddle_rdata;
  end

  // operands from their banks
  always_ff @(posedge clk) begin
    operand_a <= bank_data[select_a];
    operand_b <= bank_data[select_b];
  end

  // W b with W = cos - j sin
  assign cosine = twiddle_data[31:16];
  assign sine = twiddle_data[15:0];
  assign b_real = operand_b[31:16];
  assign b_imag = operand_b[15:0];

  assign cos_real = cosine * b_real;
  assign sin_imag = sine * b_imag;
  assign cos_imag = cosine * b_imag;
  assign sin_real = sine * b_real;

  always_ff @(posedge clk) begin
    rotated_real <= cos_real + sin_imag;
    rotated_imag <= cos_imag - sin_real;
    operand_a_late <= operand_a;
  end

  // second quadrant is -j times the first
  assign rotated_real_wide = {rotated_real[32], rotated_real};
  assign rotated_imag_wide = {rotated_imag[32], rotated_imag};

  always_comb begin
    if (second_quadrant) begin
      real_part = rotated_imag_wide;
      imag_part = -rotated_real_wide;
    end else begin
      real_part = rotated_real_wide;
      imag_part = rotated_imag_wide;
    end
  end

  assign a_real = {{3{operand_a_late[31]}}, operand_a_late[31:16], 15'd0};
  assign a_imag = {{3{operand_a_late[15]}}, operand_a_late[15:0], 15'd0};

  assign x_real = halve(a_real + real_part);
  assign x_imag = halve(a_imag + imag_part);
  assign y_real = halve(a_real - real_part);
  assign y_imag = halve(a_imag - imag_part);

  always_ff @(posedge clk) begin
    if (capture_take) begin
      x <= capture_sample;
    end else begin
      x <= {x_real, x_imag};
    end
    y <= {y_real, y_imag};
  end

endmodule
