// Link reset of one domain. The domain's own port reset clears it at once, as it clears every register of the
// domain. The other domain's port reset reaches it only through a synchronizer on this domain's clock: it clears a
// capture flop at once, so that a reset of any length is seen, and the capture passes two flops before it reaches
// the output. The output therefore changes only at an edge of this domain's clock, outside this domain's own reset.
// It falls at the second edge after the other reset falls and rises at the third edge after it rises, or at the
// second edge after the own reset rises, whichever is later. With test_mode high it passes both port resets
// straight through, so the tester drives every reset in scan.
module link_sync (
  input  logic clk,
  input  logic own_rst_n,
  input  logic other_rst_n,
  input  logic test_mode,
  output logic link_n
);

  logic       seen_n;
  logic [1:0] stage;

  always_ff @(posedge clk or negedge other_rst_n) begin
    if (!other_rst_n) begin
      seen_n <= 1'b0;
    end else begin
      seen_n <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge own_rst_n) begin
    if (!own_rst_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], seen_n};
    end
  end

  assign link_n = test_mode ? (own_rst_n & other_rst_n) : stage[1];

endmodule
