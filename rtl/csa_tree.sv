// Carry-save reduction of a set of words by levels of 3:2 compressors
module csa_tree #(
  parameter int ROWS = 3,
  parameter int OUT_ROWS = 2,
  parameter int WIDTH = 8
) (
  input  logic [ROWS-1:0][WIDTH-1:0]     rows_in,
  output logic [OUT_ROWS-1:0][WIDTH-1:0] rows_out
);

  localparam int GROUPS = ROWS / 3;
  localparam int LEFT = ROWS - 3 * GROUPS;
  localparam int NEXT_ROWS = 2 * GROUPS + LEFT;

  if (ROWS <= OUT_ROWS) begin : g_done

    for (genvar row = 0; row < OUT_ROWS; row++) begin : g_row
      if (row < ROWS) begin : g_pass
        assign rows_out[row] = rows_in[row];
      end else begin : g_zero
        assign rows_out[row] = '0;
      end
    end

  end else begin : g_level

    logic [NEXT_ROWS-1:0][WIDTH-1:0] next_rows;

    // one level of full adders, carries moved up one place
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-2:0] majority;

      assign a = rows_in[3 * group];
      assign b = rows_in[3 * group + 1];
      assign c = rows_in[3 * group + 2];
      assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);
      assign next_rows[2 * group] = a ^ b ^ c;
      assign next_rows[2 * group + 1] = {majority, 1'b0};
    end

    for (genvar row = 0; row < LEFT; row++) begin : g_left
      assign next_rows[2 * GROUPS + row] = rows_in[3 * GROUPS + row];
    end

    csa_tree #(
      .ROWS(NEXT_ROWS),
      .OUT_ROWS(OUT_ROWS),
      .WIDTH(WIDTH)
    ) u_next (
      .rows_in(next_rows),
      .rows_out(rows_out)
    );

  end

endmodule
