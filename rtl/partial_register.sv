// Pipeline register for carry-save rows, with flip-flops only for the bits that can change
module partial_register #(
  parameter int ROWS = 2,
  parameter int WIDTH = 8,
  parameter logic [ROWS-1:0][WIDTH-1:0] LIVE = '1,
  parameter logic [ROWS-1:0][WIDTH-1:0] FIXED = '0
) (
  input  logic                       clk,
  input  logic [ROWS-1:0][WIDTH-1:0] rows_in,
  output logic [ROWS-1:0][WIDTH-1:0] rows_out
);

  for (genvar row = 0; row < ROWS; row++) begin : g_row
    for (genvar place = 0; place < WIDTH; place++) begin : g_bit
      if (LIVE[row][place]) begin : g_flop
        logic value;

        always_ff @(posedge clk) begin
          value <= rows_in[row][place];
        end

        assign rows_out[row][place] = value;
      end else begin : g_fixed
        assign rows_out[row][place] = FIXED[row][place];
      end
    end
  end

endmodule
