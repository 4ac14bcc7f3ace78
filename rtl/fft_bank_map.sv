// Bank and word of an FFT sample index
module fft_bank_map (
  input  logic [9:0] index,
  output logic [1:0] bank,
  output logic [7:0] word
);

  // bank bit 0 is the parity, so the two operands of a butterfly never share a bank
  assign bank = {index[9], ^index};
  assign word = index[8:1];

endmodule
