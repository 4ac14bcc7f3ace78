// Operand banks, words and twiddle exponent of one radix-2 butterfly
module fft_address (
  input  logic [3:0] stage,
  input  logic [8:0] butterfly,
  output logic [1:0] bank_a,
  output logic [7:0] word_a,
  output logic [1:0] bank_b,
  output logic [7:0] word_b,
  output logic [8:0] exponent
);

  logic [9:0] number;
  logic [9:0] span;
  logic [9:0] below;
  logic [9:0] index_a;
  logic [9:0] index_b;

  assign number = {1'b0, butterfly};
  assign span = 10'd1 << stage;
  assign below = span - 10'd1;

  // a zero inserted at bit stage
  assign index_a = (number & below) | ((number << 1) & ~(below | span));
  assign index_b = index_a | span;

  assign exponent = 9'((butterfly & below[8:0]) << (4'd9 - stage));

  fft_bank_map u_map_a (
    .index(index_a),
    .bank(bank_a),
    .word(word_a)
  );

  fft_bank_map u_map_b (
    .index(index_b),
    .bank(bank_b),
    .word(word_b)
  );

endmodule
