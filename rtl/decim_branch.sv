// One output arm of the decimator, I for PHASE 0 (even taps) and Q for PHASE 1 (odd taps).
// Each of the sixteen constant products is a set of CSD shift-and-add rows in offset binary, and one
// constant row carries every sign correction plus the rounding half. The rows are reduced to two in
// carry-save form over three stages, then added in two halves, rounded half to even and saturated.
module decim_branch #(
  parameter int PHASE = 0
) (
  input  logic                     clk,
  input  logic [15:0][11:0]        samples,
  output logic signed [15:0]       result
);

  localparam int SAMPLE_W = 12;
  localparam int TAPS = 16;
  localparam int DIGITS = 15;
  localparam int SUM_W = 27;
  localparam int DROP = 10;
  localparam int LOW_W = 14;
  localparam int RESULT_W = 16;
  localparam int FIRST_ROWS = 16;
  localparam int SECOND_ROWS = 6;

  // upper half of the low-pass taps from model/fir_design.py, sum 2^15
  function automatic int tap_value(input int index);
    int half;
    half = (index < 16) ? index : 31 - index;
    case (half)
      0: return -13;
      1: return -31;
      2: return -34;
      3: return 15;
      4: return 130;
      5: return 257;
      6: return 272;
      7: return 41;
      8: return -448;
      9: return -977;
      10: return -1121;
      11: return -431;
      12: return 1278;
      13: return 3708;
      14: return 6117;
      default: return 7621;
    endcase
  endfunction

  // tap with the mixing sign of its lane folded in
  function automatic int coefficient(input int tap);
    int index;
    int lane;
    index = 2 * tap + PHASE;
    lane = index % 4;
    if (lane == 1 || lane == 2) begin
      return -tap_value(index);
    end
    return tap_value(index);
  endfunction

  function automatic int csd_digit(input int value, input int position);
    int rest;
    int digit;
    rest = value;
    digit = 0;
    for (int place = 0; place <= position; place++) begin
      digit = 0;
      if ((rest & 1) != 0) begin
        digit = 2 - (rest & 3);
        rest = rest - digit;
      end
      rest = rest >>> 1;
    end
    return digit;
  endfunction

  // rows are numbered by weight, then by tap
  function automatic int row_count();
    int count;
    count = 0;
    for (int place = 0; place < DIGITS; place++) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        if (csd_digit(coefficient(tap), place) != 0) begin
          count++;
        end
      end
    end
    return count;
  endfunction

  function automatic int row_tap(input int row);
    int count;
    count = 0;
    for (int place = 0; place < DIGITS; place++) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        if (csd_digit(coefficient(tap), place) != 0) begin
          if (count == row) begin
            return tap;
          end
          count++;
        end
      end
    end
    return 0;
  endfunction

  function automatic int row_shift(input int row);
    int count;
    count = 0;
    for (int place = 0; place < DIGITS; place++) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        if (csd_digit(coefficient(tap), place) != 0) begin
          if (count == row) begin
            return place;
          end
          count++;
        end
      end
    end
    return 0;
  endfunction

  // Offset binary makes every row unsigned. A positive row x 2^p reads (x + 2^11) 2^p and owes
  // -2^(p+11), a negative row reads (2^11 - 1 - x) 2^p and owes 2^(p+11) - (2^12 - 1) 2^p.
  function automatic logic [SUM_W-1:0] correction();
    logic [63:0] total;
    int digit;
    total = 64'd1 << (DROP - 1);
    for (int place = 0; place < DIGITS; place++) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        digit = csd_digit(coefficient(tap), place);
        if (digit > 0) begin
          total = total - (64'd1 << (place + SAMPLE_W - 1));
        end
        if (digit < 0) begin
          total = total + (64'd1 << (place + SAMPLE_W - 1)) - (64'((1 << SAMPLE_W) - 1) << place);
        end
      end
    end
    return total[SUM_W-1:0];
  endfunction

  localparam int ROWS = row_count();
  localparam int MAX_ROWS = 64;

  // Runs the reduction of csa_tree on bit masks to find which bits of each row can change and the
  // value of the others after a stage, so that the stage registers hold only the changing bits.
  function automatic logic [MAX_ROWS-1:0][SUM_W-1:0] row_shape(input int stage, input bit want_live);
    logic [MAX_ROWS-1:0][SUM_W-1:0] live;
    logic [MAX_ROWS-1:0][SUM_W-1:0] fixed;
    logic [SUM_W-1:0] la;
    logic [SUM_W-1:0] lb;
    logic [SUM_W-1:0] lc;
    logic [SUM_W-1:0] fa;
    logic [SUM_W-1:0] fb;
    logic [SUM_W-1:0] fc;
    logic [SUM_W-1:0] two_live;
    logic [SUM_W-1:0] one_live;
    logic [SUM_W-1:0] carry_live;
    int count;
    int target;
    int groups;
    int row;
    live = '0;
    fixed = '0;
    row = 0;
    for (int place = 0; place < DIGITS; place++) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        if (csd_digit(coefficient(tap), place) != 0) begin
          live[row] = SUM_W'((1 << SAMPLE_W) - 1) << place;
          row++;
        end
      end
    end
    fixed[row] = correction();
    count = row + 1;
    for (int step = 1; step <= stage; step++) begin
      target = (step == 1) ? FIRST_ROWS : ((step == 2) ? SECOND_ROWS : 2);
      for (int level = 0; level < 32; level++) begin
        if (count > target) begin
          groups = count / 3;
          for (int group = 0; group < groups; group++) begin
            la = live[3 * group];
            lb = live[3 * group + 1];
            lc = live[3 * group + 2];
            fa = fixed[3 * group];
            fb = fixed[3 * group + 1];
            fc = fixed[3 * group + 2];
            two_live = (la & lb) | (la & lc) | (lb & lc);
            one_live = (la ^ lb ^ lc) & ~two_live;
            carry_live = two_live | (one_live & ((la & (fb ^ fc)) | (lb & (fa ^ fc)) | (lc & (fa ^ fb))));
            live[2 * group] = la | lb | lc;
            fixed[2 * group] = (fa ^ fb ^ fc) & ~(la | lb | lc);
            live[2 * group + 1] = carry_live << 1;
            fixed[2 * group + 1] = (((fa & fb) | (fa & fc) | (fb & fc)) & ~carry_live) << 1;
          end
          for (int left = 0; left < count - 3 * groups; left++) begin
            live[2 * groups + left] = live[3 * groups + left];
            fixed[2 * groups + left] = fixed[3 * groups + left];
          end
          count = count - groups;
        end
      end
      for (int clear = count; clear < MAX_ROWS; clear++) begin
        live[clear] = '0;
        fixed[clear] = '0;
      end
      count = target;
    end
    return want_live ? live : fixed;
  endfunction

  localparam logic [MAX_ROWS-1:0][SUM_W-1:0] FIRST_LIVE = row_shape(1, 1'b1);
  localparam logic [MAX_ROWS-1:0][SUM_W-1:0] FIRST_FIXED = row_shape(1, 1'b0);
  localparam logic [MAX_ROWS-1:0][SUM_W-1:0] SECOND_LIVE = row_shape(2, 1'b1);
  localparam logic [MAX_ROWS-1:0][SUM_W-1:0] SECOND_FIXED = row_shape(2, 1'b0);
  localparam logic [MAX_ROWS-1:0][SUM_W-1:0] THIRD_LIVE = row_shape(3, 1'b1);
  localparam logic [MAX_ROWS-1:0][SUM_W-1:0] THIRD_FIXED = row_shape(3, 1'b0);

  logic [ROWS:0][SUM_W-1:0] rows;

  // product rows
  for (genvar row = 0; row < ROWS; row++) begin : g_row
    localparam int TAP = row_tap(row);
    localparam int SHIFT = row_shift(row);
    localparam bit NEGATIVE = csd_digit(coefficient(TAP), SHIFT) < 0;

    logic [SAMPLE_W-1:0] offset;

    if (NEGATIVE) begin : g_negative
      assign offset = {samples[TAP][SAMPLE_W-1], ~samples[TAP][SAMPLE_W-2:0]};
    end else begin : g_positive
      assign offset = {~samples[TAP][SAMPLE_W-1], samples[TAP][SAMPLE_W-2:0]};
    end

    assign rows[row] = SUM_W'(offset) << SHIFT;
  end

  assign rows[ROWS] = correction();

  // first reduction stage
  logic [FIRST_ROWS-1:0][SUM_W-1:0] first_rows;
  logic [FIRST_ROWS-1:0][SUM_W-1:0] first_partial;

  csa_tree #(
    .ROWS(ROWS + 1),
    .OUT_ROWS(FIRST_ROWS),
    .WIDTH(SUM_W)
  ) u_first (
    .rows_in(rows),
    .rows_out(first_rows)
  );

  partial_register #(
    .ROWS(FIRST_ROWS),
    .WIDTH(SUM_W),
    .LIVE(FIRST_LIVE[FIRST_ROWS-1:0]),
    .FIXED(FIRST_FIXED[FIRST_ROWS-1:0])
  ) u_first_register (
    .clk(clk),
    .rows_in(first_rows),
    .rows_out(first_partial)
  );

  // second reduction stage
  logic [SECOND_ROWS-1:0][SUM_W-1:0] second_rows;
  logic [SECOND_ROWS-1:0][SUM_W-1:0] second_partial;

  csa_tree #(
    .ROWS(FIRST_ROWS),
    .OUT_ROWS(SECOND_ROWS),
    .WIDTH(SUM_W)
  ) u_second (
    .rows_in(first_partial),
    .rows_out(second_rows)
  );

  partial_register #(
    .ROWS(SECOND_ROWS),
    .WIDTH(SUM_W),
    .LIVE(SECOND_LIVE[SECOND_ROWS-1:0]),
    .FIXED(SECOND_FIXED[SECOND_ROWS-1:0])
  ) u_second_register (
    .clk(clk),
    .rows_in(second_rows),
    .rows_out(second_partial)
  );

  // third reduction stage
  logic [1:0][SUM_W-1:0] pair;
  logic [1:0][SUM_W-1:0] carry_save;

  csa_tree #(
    .ROWS(SECOND_ROWS),
    .OUT_ROWS(2),
    .WIDTH(SUM_W)
  ) u_third (
    .rows_in(second_partial),
    .rows_out(pair)
  );

  partial_register #(
    .ROWS(2),
    .WIDTH(SUM_W),
    .LIVE(THIRD_LIVE[1:0]),
    .FIXED(THIRD_FIXED[1:0])
  ) u_third_register (
    .clk(clk),
    .rows_in(pair),
    .rows_out(carry_save)
  );

  // carry-propagate add, lower part and its carry first
  logic [LOW_W:0]                low_sum;
  logic [1:0][SUM_W-LOW_W-1:0]   high_pair;

  always_ff @(posedge clk) begin
    low_sum <= {1'b0, carry_save[0][LOW_W-1:0]} + {1'b0, carry_save[1][LOW_W-1:0]};
    high_pair[0] <= carry_save[0][SUM_W-1:LOW_W];
    high_pair[1] <= carry_save[1][SUM_W-1:LOW_W];
  end

  // upper part, rounding and saturation
  logic [SUM_W-LOW_W-1:0]  high_sum;
  logic [SUM_W-1:0]        total;
  logic                    tie;
  logic [SUM_W-DROP-1:0]   rounded;

  assign high_sum = high_pair[0] + high_pair[1] + {{(SUM_W - LOW_W - 1){1'b0}}, low_sum[LOW_W]};
  assign total = {high_sum, low_sum[LOW_W-1:0]};

  // Total already holds the rounding half, so a tie leaves zeros below the kept bits and only
  // needs the kept LSB cleared to round to even.
  assign tie = total[DROP-1:0] == '0;
  assign rounded = {total[SUM_W-1:DROP+1], total[DROP] & ~tie};

  always_ff @(posedge clk) begin
    if (rounded[SUM_W-DROP-1] != rounded[RESULT_W-1]) begin
      result <= rounded[SUM_W-DROP-1] ? {1'b1, {(RESULT_W - 1){1'b0}}} : {1'b0, {(RESULT_W - 1){1'b1}}};
    end else begin
      result <= rounded[RESULT_W-1:0];
    end
  end

endmodule
