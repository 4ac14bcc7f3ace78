// Two-stage 24 x 24 multiplier of the loop filter.
// The first stage registers the gain times the low and the high half of the error. The second
// stage, left to the register that takes its output, adds the halves, applies the binary scale and
// saturates the term to 72 bits.
module loop_multiplier
  import trk_pkg::*;
(
  input  logic                     clk,
  input  logic signed [GAIN_W-1:0] gain,
  input  logic signed [ERR_W-1:0]  error,
  input  logic [SCALE_W-1:0]       scale,
  output logic signed [CORR_W-1:0] term
);

  localparam int PRODUCT_W = GAIN_W + ERR_W;
  localparam int HALF_W = ERR_W / 2;
  localparam int SHIFTED_W = PRODUCT_W + (1 << SCALE_W) - 1;

  logic signed [GAIN_W+HALF_W:0]   product_low;
  logic signed [GAIN_W+HALF_W-1:0] product_high;
  logic [SCALE_W-1:0]              scale_q;
  logic signed [PRODUCT_W-1:0]     product;
  logic signed [SHIFTED_W-1:0]     shifted;
  logic                            fits;

  // partial products
  always_ff @(posedge clk) begin
    product_low <= gain * $signed({1'b0, error[HALF_W-1:0]});
    product_high <= gain * $signed(error[ERR_W-1:HALF_W]);
    scale_q <= scale;
  end

  // sum, scale and saturation
  assign product = (PRODUCT_W'(product_high) <<< HALF_W) + PRODUCT_W'(product_low);
  assign shifted = SHIFTED_W'(product) <<< scale_q;
  assign fits = (&shifted[SHIFTED_W-1:CORR_W-1]) | ~(|shifted[SHIFTED_W-1:CORR_W-1]);
  assign term = fits ? shifted[CORR_W-1:0] : {product[PRODUCT_W-1], {(CORR_W - 1){~product[PRODUCT_W-1]}}};

endmodule
