// Loop update monitor.
// Each error sent to the loop filter leaves its error, amplitude and edge-0 time in a two-entry
// queue, since at short update periods a second update starts before the first one ends. Four
// edges after a correction arrives, the mixer's sine and cosine register holds values computed
// with it, and the oldest entry leaves as a loop event with the latency measured on the time base.
module update_monitor
  import trk_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_enable,
  input  logic                    clear,
  input  logic                    err_valid,
  input  logic signed [ERR_W-1:0] err,
  input  logic signed [ERR_W-1:0] amplitude,
  input  logic [7:0]              start_time,
  input  logic                    corr_valid,
  input  logic [TIME_W-1:0]       time_now,
  input  logic                    latency_clear,
  output loop_event_t             loop_event,
  output logic [7:0]              latency_max,
  output logic [31:0]             update_count
);

  localparam int SLOT_W = 2 * ERR_W + 8;

  logic [1:0][SLOT_W-1:0] slots;
  logic                   write_slot;
  logic                   read_slot;
  logic [3:0]             reached;
  logic                   arrive;
  logic [ERR_W-1:0]       head_err;
  logic [ERR_W-1:0]       head_amplitude;
  logic [7:0]             head_time;
  logic [7:0]             latency;
  logic                   event_valid;
  logic [7:0]             event_latency;
  logic [ERR_W-1:0]       event_error;
  logic [ERR_W-1:0]       event_amplitude;
  logic [TIME_W-1:0]      event_start;
  logic [TIME_W-1:0]      event_end;
  logic [1:0]             slot_clk;
  logic                   event_clk;
  logic                   event_start_clk;
  logic                   event_end_clk;

  // update queue, a gate per slot
  for (genvar s = 0; s < 2; s++) begin : gen_slot
    clk_gate u_slot_gate (
      .clk_in(clk),
      .enable(err_valid && !clear && write_slot == 1'(s)),
      .test_enable(test_enable),
      .clk_out(slot_clk[s])
    );

    always_ff @(posedge slot_clk[s]) begin
      if (err_valid && !clear && write_slot == 1'(s)) begin
        slots[s] <= {err, amplitude, start_time};
      end
    end
  end

  assign {head_err, head_amplitude, head_time} = slots[read_slot];
  assign arrive = reached[3] & ~clear;
  assign latency = time_now[7:0] - head_time;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      reached <= '0;
    end else if (clear) begin
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      reached <= '0;
    end else begin
      write_slot <= write_slot ^ err_valid;
      read_slot <= read_slot ^ arrive;
      reached <= {reached[2:0], corr_valid};
    end
  end

  // loop event
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= arrive;
    end
  end

  // event registers, in three gated parts of at most 64 bits
  clk_gate u_event_gate (
    .clk_in(clk),
    .enable(arrive),
    .test_enable(test_enable),
    .clk_out(event_clk)
  );

  always_ff @(posedge event_clk) begin
    if (arrive) begin
      event_latency <= latency;
      event_error <= head_err;
      event_amplitude <= head_amplitude;
    end
  end

  clk_gate u_event_start_gate (
    .clk_in(clk),
    .enable(arrive),
    .test_enable(test_enable),
    .clk_out(event_start_clk)
  );

  always_ff @(posedge event_start_clk) begin
    if (arrive) begin
      event_start <= time_now - TIME_W'(latency);
    end
  end

  clk_gate u_event_end_gate (
    .clk_in(clk),
    .enable(arrive),
    .test_enable(test_enable),
    .clk_out(event_end_clk)
  );

  always_ff @(posedge event_end_clk) begin
    if (arrive) begin
      event_end <= time_now;
    end
  end

  assign loop_event.valid = event_valid;
  assign loop_event.latency = event_latency;
  assign loop_event.error = event_error;
  assign loop_event.amplitude = event_amplitude;
  assign loop_event.tag_start = event_start;
  assign loop_event.tag_end = event_end;

  // largest latency and update count
  // A clear in the cycle of an update keeps that update's latency for the next read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latency_max <= '0;
      update_count <= '0;
    end else if (clear) begin
      latency_max <= '0;
      update_count <= '0;
    end else begin
      if (arrive) begin
        latency_max <= (latency_clear || latency > latency_max) ? latency : latency_max;
        update_count <= update_count + 32'd1;
      end else if (latency_clear) begin
        latency_max <= '0;
      end
    end
  end

endmodule
