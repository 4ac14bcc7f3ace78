// Fabric-side command framer: follows packet lengths and passes words to the command FIFO.
// It outlives a DSP reset, and when that reset cuts a packet it accepts and discards the rest of it once the link
// is back, so the DSP side always starts at a header.
module cmd_framer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_active,

  input  logic        cmd_valid,
  input  logic [31:0] cmd_data,
  output logic        cmd_ready,

  output logic        fifo_valid,
  output logic [31:0] fifo_data,
  input  logic        fifo_ready
);

  logic [7:0] remaining;
  logic       discard;
  logic       accept;

  assign cmd_ready = link_active & (discard | fifo_ready);
  assign accept = cmd_valid & cmd_ready;
  assign fifo_valid = cmd_valid & link_active & ~discard;
  assign fifo_data = cmd_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= '0;
      discard <= 1'b0;
    end else begin
      if (!link_active && remaining != 8'd0) begin
        discard <= 1'b1;
      end

      if (accept) begin
        if (remaining == 8'd0) begin
          remaining <= cmd_data[23:16];
        end else begin
          remaining <= remaining - 8'd1;
        end

        if (discard && remaining == 8'd1) begin
          discard <= 1'b0;
        end
      end
    end
  end

endmodule
