// Link reset of one domain. The domain's own port reset clears it at once, as it clears every register of the
// domain. The other domain's port reset reaches it only through a synchronizer on this domain's clock: it clears a
// capture flop at once, so that a reset of any length is seen, and the capture passes two flops before it reaches
// the output. After its own reset the link level also waits until the other domain has cleared its side for that
// reset, which the other domain's cleared flag tells it through a capture flop and the same two flops. The output
// changes only at an edge of this domain's clock, outside this domain's own reset. With test_mode high it passes
// both port resets straight through, so the tester drives every reset in scan.
module link_sync (
  input  logic clk,
  input  logic own_rst_n,
  input  logic other_rst_n,
  input  logic other_cleared,
  input  logic test_mode,
  output logic link_n,
  output logic cleared
);

  logic       seen_n;
  logic       link_low;
  logic       cleared_seen;
  logic [1:0] stage;

  // other domain's reset
  always_ff @(posedge clk or negedge other_rst_n) begin
    if (!other_rst_n) begin
      seen_n <= 1'b0;
    end else begin
      seen_n <= 1'b1;
    end
  end

  // This side cleared since the other reset fell. The link level stays low until the third edge after that reset
  // rises, so the flag always rises once the reset is over, and it stays high until the reset falls again.
  always_ff @(posedge clk or negedge other_rst_n) begin
    if (!other_rst_n) begin
      link_low <= 1'b0;
      cleared <= 1'b0;
    end else begin
      link_low <= ~stage[1];
      cleared <= cleared | link_low;
    end
  end

  // other domain's flag, and the link level
  always_ff @(posedge clk or negedge own_rst_n) begin
    if (!own_rst_n) begin
      cleared_seen <= 1'b0;
      stage <= 2'b00;
    end else begin
      cleared_seen <= other_cleared;
      stage <= {stage[0], seen_n & cleared_seen};
    end
  end

  assign link_n = test_mode ? (own_rst_n & other_rst_n) : stage[1];

endmodule
