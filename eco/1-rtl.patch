Release 1.3.1 RTL: CLIP_STATUS, the clip flag of each channel at channel offset 0x18
diff -ruN a/rtl/cfg_regs.sv b/rtl/cfg_regs.sv
--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -27,6 +27,7 @@
   input  predict_event_t [NUM_CHANNELS-1:0] predict_event,
   input  chan_status_t [NUM_CHANNELS-1:0]   status,
   output logic [NUM_CHANNELS-1:0]           latency_clear,
+  input  logic [NUM_CHANNELS-1:0]           bb_clip,
 
   output mem_req_t                          mem,
   input  mem_rsp_t                          mem_rsp,
@@ -70,6 +71,8 @@
   logic [15:0] acq_block_count;
   logic [NUM_CHANNELS-1:0][31:0] phase_count_high;
   logic [NUM_CHANNELS-1:0][15:0] freq_high;
+  logic [NUM_CHANNELS-1:0]       clip_status;
+  logic [NUM_CHANNELS-1:0]       clip_clear;
 
   logic        is_channel;
   logic [7:0]  channel;
@@ -390,6 +393,16 @@
   always_comb begin
     for (int c = 0; c < NUM_CHANNELS; c++) begin
       latency_clear[c] = reg_read && is_channel && channel == 8'(c) && offset == 6'h14;
+      clip_clear[c] = reg_read && is_channel && channel == 8'(c) && offset == 6'h18;
+    end
+  end
+
+  // Clipping status, read to clear. A clip at the edge of the clearing read wins, so none is lost.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      clip_status <= '0;
+    end else begin
+      clip_status <= bb_clip | (clip_status & ~clip_clear);
     end
   end
 
@@ -596,7 +609,8 @@
   always_comb begin
     op_done = 1'b0;
     op_error = 8'd0;
-    op_rdata = read_value;
+    // CLIP_STATUS is read on its clear strobe, so that its read data and its clear come from one decode
+    op_rdata = read_value | 32'(|(clip_clear & clip_status));
     case (state)
       IDLE: begin
         if (op_valid) begin
diff -ruN a/rtl/cic_decimator.sv b/rtl/cic_decimator.sv
--- a/rtl/cic_decimator.sv
+++ b/rtl/cic_decimator.sv
@@ -2,7 +2,8 @@
 // Four pipelined integrators run at the sample rate. After every Rth sample a clock gate opens
 // for one edge and the comb section forms the fourth difference of the decimated integrator
 // output in one step from four history registers. The baseband register shifts the result
-// right, rounds it to even and saturates it to 16 bits.
+// right, rounds it to even and saturates it to 16 bits. out_saturated says that the value it loads at the
+// next edge, on I or on Q, takes the saturation path.
 module cic_decimator
   import trk_pkg::*;
 (
@@ -18,7 +19,8 @@
   output logic               out_due,
   output logic               out_valid,
   output logic signed [15:0] out_i,
-  output logic signed [15:0] out_q
+  output logic signed [15:0] out_q,
+  output logic               out_saturated
 );
 
   localparam int WIDE_W = 64;
@@ -112,6 +114,8 @@
     end
   end
 
+  assign out_saturated = saturates(comb[0], shift) | saturates(comb[1], shift);
+
   // Shift right with rounding to even, then saturate. The value is widened first so that every
   // shift count of the 6-bit field rounds exactly.
   function automatic logic signed [15:0] scale(input logic [CIC_W-1:0] value, input logic [5:0] count);
@@ -137,4 +141,23 @@
     return shifted[15:0] + 16'(carry);
   endfunction
 
+  // The two conditions under which scale() returns a saturated value
+  function automatic logic saturates(input logic [CIC_W-1:0] value, input logic [5:0] count);
+    logic signed [WIDE_W-1:0] wide;
+    logic signed [WIDE_W-1:0] shifted;
+    logic [WIDE_W-1:0]        below;
+    logic                     round_bit;
+    logic                     sticky;
+    logic                     carry;
+    logic                     in_range;
+    wide = WIDE_W'($signed(value));
+    shifted = wide >>> count;
+    below = ~({WIDE_W{1'b1}} << count);
+    round_bit = |(wide & (below ^ (below >> 1)));
+    sticky = |(wide & (below >> 1));
+    carry = round_bit & (sticky | shifted[0]);
+    in_range = (&shifted[WIDE_W-1:15]) | ~(|shifted[WIDE_W-1:15]);
+    return !in_range || (shifted[15:0] == 16'sh7FFF && carry);
+  endfunction
+
 endmodule
diff -ruN a/rtl/cmd_rx.sv b/rtl/cmd_rx.sv
--- a/rtl/cmd_rx.sv
+++ b/rtl/cmd_rx.sv
@@ -75,7 +75,7 @@
       return 1'b1;
     end
     if (address >= CHANNEL_BASE && address < CHANNEL_END) begin
-      return address[5:0] <= 6'h0A || (address[5:0] >= 6'h10 && address[5:0] <= 6'h16);
+      return address[5:0] <= 6'h0A || (address[5:0] >= 6'h10 && address[5:0] <= 6'h16) || address[5:0] == 6'h18;
     end
     return 1'b0;
   endfunction
diff -ruN a/rtl/trk_channel.sv b/rtl/trk_channel.sv
--- a/rtl/trk_channel.sv
+++ b/rtl/trk_channel.sv
@@ -25,6 +25,7 @@
   output logic                       bb_valid,
   output logic [SAMPLE_W-1:0]        bb_i,
   output logic [SAMPLE_W-1:0]        bb_q,
+  output logic                       bb_clip,
   output chan_status_t               status,
   output loop_event_t                loop_event,
   output snr_event_t                 snr_event,
@@ -40,6 +41,8 @@
   logic              load;
   logic              start;
   logic              taken;
+  logic              saturated;
+  logic              clip_sample;
 
   logic [NCO_W-1:0]  shadow_phase;
   logic [NCO_W-1:0]  shadow_freq;
@@ -75,6 +78,18 @@
     end
   end
 
+  // Saturation of each load of the baseband register, on the free clock. bb_clip is high with bb_valid for an
+  // output that clipped.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      clip_sample <= 1'b0;
+    end else begin
+      clip_sample <= saturated;
+    end
+  end
+
+  assign bb_clip = bb_valid & clip_sample;
+
   assign load = apply & enable_q;
   assign start = load & ~running;
   assign clear = ~running;
@@ -178,7 +193,8 @@
     .out_due(out_due),
     .out_valid(bb_valid),
     .out_i(bb_i),
-    .out_q(bb_q)
+    .out_q(bb_q),
+    .out_saturated(saturated)
   );
 
   phase_detector u_detector (
diff -ruN a/rtl/trk_core.sv b/rtl/trk_core.sv
--- a/rtl/trk_core.sv
+++ b/rtl/trk_core.sv
@@ -53,6 +53,7 @@
   loop_event_t [NUM_CHANNELS-1:0]    loop_event;
   snr_event_t [NUM_CHANNELS-1:0]     snr_event;
   logic [NUM_CHANNELS-1:0]           latency_clear;
+  logic [NUM_CHANNELS-1:0]           bb_clip;
   mem_req_t                          mem;
   mem_rsp_t                          mem_rsp;
   peak_event_t                       peaks;
@@ -195,6 +196,7 @@
       .bb_valid(bb_valid[c]),
       .bb_i(bb_i[16*c+:16]),
       .bb_q(bb_q[16*c+:16]),
+      .bb_clip(bb_clip[c]),
       .status(status[c]),
       .loop_event(loop_event[c]),
       .snr_event(snr_event[c]),
@@ -391,6 +393,7 @@
     .predict_event(predict_event),
     .status(status),
     .latency_clear(latency_clear),
+    .bb_clip(bb_clip),
     .mem(mem),
     .mem_rsp(mem_rsp),
     .acq_busy(acq_busy),
