// IF bus port register and one repeater stage toward the decimator
module if_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        if_valid,
  input  logic [47:0] if_data,
  output logic        out_valid,
  output logic [47:0] out_data
);

  logic        port_valid;
  logic [47:0] port_data;

  // valid stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      port_valid <= if_valid;
      out_valid <= port_valid;
    end
  end

  // data stages
  always_ff @(posedge clk) begin
    port_data <= if_data;
    out_data <= port_data;
  end

endmodule
