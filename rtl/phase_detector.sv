// Phase detector. It sums I and Q of the baseband samples over an update interval and passes the
// saturated Q sum to the loop filter as the phase error, with the I sum as its amplitude.
module phase_detector
  import trk_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    clear,
  input  logic [15:0]             interval,
  input  logic                    in_due,
  input  logic                    in_valid,
  input  logic signed [15:0]      in_i,
  input  logic signed [15:0]      in_q,
  input  logic [7:0]              time_low,
  output logic                    err_valid,
  output logic signed [ERR_W-1:0] err,
  output logic signed [ERR_W-1:0] amplitude,
  output logic [7:0]              start_time
);

  logic [15:0]        count;
  logic               hit;
  logic               last;
  logic               restart;
  logic               err_due;
  logic signed [31:0] sum_i;
  logic signed [31:0] sum_q;

  // The last sample of an interval is known a cycle before the baseband register takes it, which
  // is the edge the loop latency counts from.
  assign hit = in_due & (count == interval - 16'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      last <= 1'b0;
      restart <= 1'b1;
      err_due <= 1'b0;
      err_valid <= 1'b0;
    end else if (clear) begin
      count <= '0;
      last <= 1'b0;
      restart <= 1'b1;
      err_due <= 1'b0;
      err_valid <= 1'b0;
    end else begin
      if (hit) begin
        count <= '0;
      end else if (in_due) begin
        count <= count + 16'd1;
      end
      last <= hit;
      if (in_valid) begin
        restart <= last;
      end
      err_due <= last;
      err_valid <= err_due;
    end
  end

  // edge 0 time
  always_ff @(posedge clk) begin
    if (hit) begin
      start_time <= time_low;
    end
  end

  // interval sums
  always_ff @(posedge clk) begin
    if (in_valid) begin
      sum_i <= (restart ? 32'sd0 : sum_i) + 32'(in_i);
      sum_q <= (restart ? 32'sd0 : sum_q) + 32'(in_q);
    end
  end

  // error and amplitude
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err <= '0;
      amplitude <= '0;
    end else if (clear) begin
      err <= '0;
      amplitude <= '0;
    end else if (err_due) begin
      err <= saturate(sum_q);
      amplitude <= saturate(sum_i);
    end
  end

  function automatic logic signed [ERR_W-1:0] saturate(input logic signed [31:0] value);
    if (value > 32'sd8388607) begin
      return 24'sh7FFFFF;
    end else if (value < -32'sd8388608) begin
      return 24'sh800000;
    end
    return value[ERR_W-1:0];
  endfunction

endmodule
