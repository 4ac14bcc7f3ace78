// Sample selection and bit-reversed write addressing of the acquisition capture
module acq_capture
  import trk_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      enable,
  input  logic [7:0]                channel,
  input  logic [NUM_CHANNELS-1:0]   cap_valid,
  input  logic [16*NUM_CHANNELS-1:0] cap_i,
  input  logic [16*NUM_CHANNELS-1:0] cap_q,
  output logic                      take,
  output logic                      last,
  output logic [31:0]               sample,
  output logic [1:0]                bank,
  output logic [7:0]                word
);

  logic        chosen_valid;
  logic [9:0]  count;
  logic [9:0]  reversed;

  // channel select
  always_comb begin
    chosen_valid = 1'b0;
    sample = '0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (channel == 8'(c)) begin
        chosen_valid = cap_valid[c];
        sample = {cap_i[16*c +: 16], cap_q[16*c +: 16]};
      end
    end
  end

  assign take = enable & chosen_valid;
  assign last = take & (count == 10'd1023);

  // sample count, wrapping after the last sample of a block
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (take) begin
      count <= count + 10'd1;
    end
  end

  always_comb begin
    for (int b = 0; b < 10; b++) begin
      reversed[b] = count[9 - b];
    end
  end

  fft_bank_map u_map (
    .index(reversed),
    .bank(bank),
    .word(word)
  );

endmodule
