// Fabric-side report framer: takes report words from the report FIFO into the rpt_data register.
// It follows the length in each header, and when a DSP reset cuts a report it pads the packet to its stated length
// with fill words, so the host stays aligned.
module rpt_framer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_active,

  input  logic        fifo_valid,
  input  logic [31:0] fifo_data,
  output logic        fifo_ready,

  output logic        rpt_valid,
  output logic [31:0] rpt_data,
  input  logic        rpt_ready
);

  localparam logic [31:0] FILL_WORD = 32'hFF000000;

  logic [7:0] remaining;
  logic       pad;
  logic       load;
  logic       take;
  logic       fill;

  assign load = ~rpt_valid | rpt_ready;
  assign fifo_ready = load & ~pad;
  assign take = fifo_valid & fifo_ready;
  assign fill = load & pad;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= '0;
      pad <= 1'b0;
      rpt_valid <= 1'b0;
      rpt_data <= '0;
    end else begin
      if (!link_active && remaining != 8'd0) begin
        pad <= 1'b1;
      end

      if (take) begin
        rpt_valid <= 1'b1;
        rpt_data <= fifo_data;
        if (remaining == 8'd0) begin
          remaining <= fifo_data[23:16];
        end else begin
          remaining <= remaining - 8'd1;
        end
      end else if (fill) begin
        rpt_valid <= 1'b1;
        rpt_data <= FILL_WORD;
        remaining <= remaining - 8'd1;
        if (remaining == 8'd1) begin
          pad <= 1'b0;
        end
      end else if (rpt_ready) begin
        rpt_valid <= 1'b0;
      end
    end
  end

endmodule
