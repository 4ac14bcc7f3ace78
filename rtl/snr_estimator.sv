// Split-symbol SNR estimator on the Q arm.
// The two halves of each symbol are summed, and their sum and difference are squared and added,
// saturating at 64 bits, over a programmed number of symbols. One 17 x 17 multiplier forms each
// square from its high and low halves in three steps, the sum's and then the difference's, within
// the 16 cycles that the shortest symbol lasts. The data registers sit behind their own clock gate.
module snr_estimator
  import trk_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic               clear,
  input  logic [15:0]        half,
  input  logic [15:0]        symbols,
  input  logic               in_due,
  input  logic               in_valid,
  input  logic signed [15:0] in_q,
  output snr_event_t         snr_event
);

  localparam logic [3:0] LAST_STEP = 4'd8;
  localparam int SQUARE_W = SNR_W + 2;

  logic                      snr_open;
  logic                      snr_clk;
  logic                      half_end;
  logic                      symbol_end;
  logic                      first_done;
  logic                      symbol_done;
  logic [3:0]                step;
  logic                      event_valid;

  logic signed [31:0]        half_sum;
  logic                      half_restart;
  logic [15:0]               half_count;
  logic                      second_half;
  logic signed [31:0]        first_half_sum;
  logic signed [32:0]        symbol_sum;
  logic signed [32:0]        symbol_diff;

  logic signed [32:0]        operand;
  logic [1:0]                part;
  logic signed [16:0]        factor_a;
  logic signed [16:0]        factor_b;
  logic signed [33:0]        product;
  logic signed [SQUARE_W-1:0] product_wide;
  logic signed [SQUARE_W-1:0] square;
  logic [SNR_W-1:0]          total_in;
  logic [SNR_W:0]            total;
  logic [SNR_W-1:0]          total_sat;
  logic [15:0]               symbol_count;
  logic                      first_symbol;
  logic [SNR_W-1:0]          sum_sq;
  logic [SNR_W-1:0]          diff_sq;

  assign half_end = in_valid & (half_count == half - 16'd1);
  assign symbol_end = (step == LAST_STEP) & (symbol_count == symbols - 16'd1);

  // sequencing on the channel clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snr_open <= 1'b1;
      first_done <= 1'b0;
      symbol_done <= 1'b0;
      step <= '0;
      event_valid <= 1'b0;
    end else begin
      snr_open <= clear | in_due | in_valid | symbol_done | (step != 4'd0 && step != LAST_STEP);
      if (clear) begin
        first_done <= 1'b0;
        symbol_done <= 1'b0;
        step <= '0;
        event_valid <= 1'b0;
      end else begin
        first_done <= half_end & ~second_half;
        symbol_done <= half_end & second_half;
        if (symbol_done) begin
          step <= 4'd1;
        end else if (step == LAST_STEP) begin
          step <= 4'd0;
        end else if (step != 4'd0) begin
          step <= step + 4'd1;
        end
        event_valid <= symbol_end;
      end
    end
  end

  clk_gate u_snr_gate (
    .clk_in(clk),
    .enable(snr_open),
    .test_enable(test_enable),
    .clk_out(snr_clk)
  );

  // half sums
  always_ff @(posedge snr_clk or negedge rst_n) begin
    if (!rst_n) begin
      half_sum <= '0;
      half_restart <= 1'b1;
      half_count <= '0;
      second_half <= 1'b0;
    end else if (clear) begin
      half_sum <= '0;
      half_restart <= 1'b1;
      half_count <= '0;
      second_half <= 1'b0;
    end else if (in_valid) begin
      half_sum <= (half_restart ? 32'sd0 : half_sum) + 32'(in_q);
      half_count <= half_end ? 16'd0 : half_count + 16'd1;
      half_restart <= half_end;
      second_half <= second_half ^ half_end;
    end
  end

  always_ff @(posedge snr_clk) begin
    if (first_done) begin
      first_half_sum <= half_sum;
    end
    if (symbol_done) begin
      symbol_sum <= 33'(first_half_sum) + 33'(half_sum);
      symbol_diff <= 33'(first_half_sum) - 33'(half_sum);
    end
  end

  // squaring steps, sum then difference
  always_comb begin
    case (step)
      4'd1, 4'd4: part = 2'd0;
      4'd2, 4'd5: part = 2'd1;
      default: part = 2'd2;
    endcase
  end

  assign operand = step <= 4'd3 ? symbol_sum : symbol_diff;
  assign factor_a = part == 2'd2 ? $signed({1'b0, operand[15:0]}) : operand[32:16];
  assign factor_b = part == 2'd0 ? operand[32:16] : $signed({1'b0, operand[15:0]});
  assign product_wide = SQUARE_W'(product);

  always_ff @(posedge snr_clk) begin
    if (step != 4'd0 && step <= 4'd6) begin
      product <= factor_a * factor_b;
    end
    case (step)
      4'd2, 4'd5: square <= product_wide <<< 32;
      4'd3, 4'd6: square <= square + (product_wide <<< 17);
      4'd4, 4'd7: square <= square + product_wide;
      default: square <= square;
    endcase
  end

  // accumulation, the sum's square in step 5 and the difference's in step 8
  assign total_in = step == LAST_STEP ? diff_sq : sum_sq;
  assign total = {1'b0, total_in} + {1'b0, square[SNR_W-1:0]};
  assign total_sat = first_symbol ? square[SNR_W-1:0] : (total[SNR_W] ? {SNR_W{1'b1}} : total[SNR_W-1:0]);

  always_ff @(posedge snr_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_sq <= '0;
      diff_sq <= '0;
      symbol_count <= '0;
      first_symbol <= 1'b1;
    end else if (clear) begin
      sum_sq <= '0;
      diff_sq <= '0;
      symbol_count <= '0;
      first_symbol <= 1'b1;
    end else begin
      if (step == 4'd5) begin
        sum_sq <= total_sat;
      end
      if (step == LAST_STEP) begin
        diff_sq <= total_sat;
        symbol_count <= symbol_end ? 16'd0 : symbol_count + 16'd1;
        first_symbol <= symbol_end;
      end
    end
  end

  assign snr_event.valid = event_valid;
  assign snr_event.sum_sq = sum_sq;
  assign snr_event.diff_sq = diff_sq;

endmodule
