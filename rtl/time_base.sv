// Free-running count of dsp_clk edges for time tags
module time_base (
  input  logic        clk,
  input  logic        rst_n,
  output logic [47:0] time_now
);

  // The count is split into two 24-bit halves to keep the carry chain short. The upper half steps
  // on the edge where the lower half wraps, which a flag registered one edge ahead announces.
  logic [23:0] low_count;
  logic [23:0] high_count;
  logic        low_wraps;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_count <= '0;
      high_count <= '0;
      low_wraps <= 1'b0;
    end else begin
      low_count <= low_count + 24'd1;
      low_wraps <= low_count == 24'hFFFFFE;
      high_count <= high_count + {23'd0, low_wraps};
    end
  end

  assign time_now = {high_count, low_count};

endmodule
