// Tracking receiver core: decimator, tracking channels, loop filter, acquisition engine and packet control
module trk_core
  import trk_pkg::*;
(
  input  logic                        dsp_clk,
  input  logic                        dsp_rst_n,
  input  logic                        if_valid,
  input  logic [47:0]                 if_data,
  output logic [NUM_CHANNELS-1:0]     bb_valid,
  output logic [16*NUM_CHANNELS-1:0]  bb_i,
  output logic [16*NUM_CHANNELS-1:0]  bb_q,

  input  logic                        fabric_clk,
  input  logic                        fabric_rst_n,
  input  logic                        cmd_valid,
  input  logic [31:0]                 cmd_data,
  output logic                        cmd_ready,
  output logic                        rpt_valid,
  output logic [31:0]                 rpt_data,
  input  logic                        rpt_ready,

  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [7:0]                  scan_in,
  output logic [7:0]                  scan_out
);

  // resets
  logic dsp_rst_sync_n;
  logic fabric_rst_sync_n;
  logic dsp_link_n;
  logic fabric_link_n;
  logic dsp_link_cleared;
  logic fabric_link_cleared;

  // DSP path
  logic [TIME_W-1:0]         time_now;
  logic                      rx_valid;
  logic [47:0]               rx_data;
  logic                      decim_valid;
  logic signed [15:0]        decim_i;
  logic signed [15:0]        decim_q;
  logic [NUM_CHANNELS-1:0]             err_valid;
  logic [NUM_CHANNELS-1:0][ERR_W-1:0]  err;
  logic [NUM_CHANNELS-1:0]             stopped;
  logic [NUM_CHANNELS-1:0]             corr_valid;
  logic [NUM_CHANNELS-1:0][CORR_W-1:0] corr;

  // control
  chan_cfg_t [NUM_CHANNELS-1:0]      cfg;
  predict_t [NUM_CHANNELS-1:0]       predict;
  predict_event_t [NUM_CHANNELS-1:0] predict_event;
  chan_status_t [NUM_CHANNELS-1:0]   status;
  loop_event_t [NUM_CHANNELS-1:0]    loop_event;
  snr_event_t [NUM_CHANNELS-1:0]     snr_event;
  logic [NUM_CHANNELS-1:0]           latency_clear;
  logic [NUM_CHANNELS-1:0]           bb_clip;
  mem_req_t                          mem;
  mem_rsp_t                          mem_rsp;
  peak_event_t                       peaks;
  logic                              acq_busy;
  logic                              acq_start;
  logic [7:0]                        acq_channel;
  logic [15:0]                       acq_blocks;
  logic [3:0]                        acq_peaks;
  logic                              peaks_pending;

  logic        cmd_fifo_wr_valid;
  logic [31:0] cmd_fifo_wr_data;
  logic        cmd_fifo_wr_ready;
  logic        cmd_fifo_rd_valid;
  logic [31:0] cmd_fifo_rd_data;
  logic        cmd_fifo_rd_ready;
  logic        rpt_fifo_wr_valid;
  logic [31:0] rpt_fifo_wr_data;
  logic        rpt_fifo_wr_ready;
  logic        rpt_fifo_rd_valid;
  logic [31:0] rpt_fifo_rd_data;
  logic        rpt_fifo_rd_ready;

  logic        op_valid;
  logic [7:0]  op_opcode;
  logic [15:0] op_argument;
  logic [15:0] op_address;
  logic [3:0]  op_index;
  logic [31:0] op_data;
  logic        op_done;
  logic [7:0]  op_error;
  logic [31:0] op_rdata;
  logic        answer_valid;
  logic [7:0]  answer_type;
  logic [15:0] answer_argument;
  logic        answer_long;
  logic [31:0] answer_data;
  logic        answer_done;
  logic        error_issued;

  // acquisition memories
  logic                  sram_clk;
  logic [3:0]            fft_a_read;
  logic [3:0][7:0]       fft_a_addr;
  logic [3:0][31:0]      fft_a_rdata;
  logic [3:0]            fft_b_write;
  logic [3:0][7:0]       fft_b_addr;
  logic [3:0][31:0]      fft_b_wdata;
  logic [1:0]            spec_enable;
  logic [1:0]            spec_write;
  logic [1:0][7:0]       spec_addr;
  logic [63:0]           spec_wdata;
  logic [1:0][63:0]      spec_rdata;
  logic                  twiddle_enable;
  logic                  twiddle_write;
  logic [7:0]            twiddle_addr;
  logic [31:0]           twiddle_wdata;
  logic [31:0]           twiddle_rdata;

  logic [7:0]            scan_tail;

  // Reset synchronizers. Each domain's link reset clears that domain's side of both FIFOs and is the link level
  // that its framers, decoder and arbiter read. It follows the domain's own reset at once and the other domain's
  // reset through a synchronizer on its own clock, so it changes only at its own clock's edges outside its own reset.
  // After its own reset it is held until the other domain has cleared its side for that reset, so neither side can
  // run against the other's old pointers.
  rst_sync u_dsp_rst (
    .clk(dsp_clk),
    .async_rst_n(dsp_rst_n),
    .test_mode(test_mode),
    .rst_n(dsp_rst_sync_n)
  );

  rst_sync u_fabric_rst (
    .clk(fabric_clk),
    .async_rst_n(fabric_rst_n),
    .test_mode(test_mode),
    .rst_n(fabric_rst_sync_n)
  );

  link_sync u_dsp_link_rst (
    .clk(dsp_clk),
    .own_rst_n(dsp_rst_n),
    .other_rst_n(fabric_rst_n),
    .other_cleared(fabric_link_cleared),
    .test_mode(test_mode),
    .link_n(dsp_link_n),
    .cleared(dsp_link_cleared)
  );

  link_sync u_fabric_link_rst (
    .clk(fabric_clk),
    .own_rst_n(fabric_rst_n),
    .other_rst_n(dsp_rst_n),
    .other_cleared(dsp_link_cleared),
    .test_mode(test_mode),
    .link_n(fabric_link_n),
    .cleared(fabric_link_cleared)
  );

`ifndef SYNTHESIS
  // Simulation check: cmd_ready and each domain's link level change only at an edge of their own clock, outside
  // their own domain's reset and test mode
  realtime dsp_edge_time = -1.0;
  realtime fabric_edge_time = -1.0;

  always @(posedge dsp_clk) begin
    dsp_edge_time = $realtime;
  end

  always @(posedge fabric_clk) begin
    fabric_edge_time = $realtime;
  end

  always @(dsp_link_n) begin
    if (dsp_rst_n === 1'b1 && test_mode === 1'b0 && $realtime > 0.0 && $realtime != dsp_edge_time) begin
      $error("the DSP side's link level changed at %0t, between dsp_clk edges", $realtime);
    end
  end

  always @(fabric_link_n) begin
    if (fabric_rst_n === 1'b1 && test_mode === 1'b0 && $realtime > 0.0 && $realtime != fabric_edge_time) begin
      $error("the fabric side's link level changed at %0t, between fabric_clk edges", $realtime);
    end
  end

  always @(cmd_ready) begin
    if (fabric_rst_n === 1'b1 && test_mode === 1'b0 && $realtime > 0.0 && $realtime != fabric_edge_time) begin
      $error("cmd_ready changed at %0t, between fabric_clk edges", $realtime);
    end
  end
`endif

  // time base
  time_base u_time (
    .clk(dsp_clk),
    .rst_n(dsp_rst_sync_n),
    .time_now(time_now)
  );

  // IF input and decimator
  if_rx u_if_rx (
    .clk(dsp_clk),
    .rst_n(dsp_rst_sync_n),
    .if_valid(if_valid),
    .if_data(if_data),
    .out_valid(rx_valid),
    .out_data(rx_data)
  );

  poly_decim u_decim (
    .clk(dsp_clk),
    .rst_n(dsp_rst_sync_n),
    .in_valid(rx_valid),
    .in_data(rx_data),
    .out_valid(decim_valid),
    .out_i(decim_i),
    .out_q(decim_q)
  );

  // tracking channels
  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : gen_channel
    trk_channel #(
      .CHANNEL(c)
    ) u_channel (
      .clk(dsp_clk),
      .rst_n(dsp_rst_sync_n),
      .test_enable(scan_en),
      .cfg(cfg[c]),
      .predict(predict[c]),
      .time_now(time_now),
      .sample_valid(decim_valid),
      .sample_i(decim_i),
      .sample_q(decim_q),
      .corr_valid(corr_valid[c]),
      .corr(corr[c]),
      .latency_clear(latency_clear[c]),
      .err_valid(err_valid[c]),
      .err(err[c]),
      .stopped(stopped[c]),
      .bb_valid(bb_valid[c]),
      .bb_i(bb_i[16*c+:16]),
      .bb_q(bb_q[16*c+:16]),
      .bb_clip(bb_clip[c]),
      .status(status[c]),
      .loop_event(loop_event[c]),
      .snr_event(snr_event[c]),
      .predict_event(predict_event[c])
    );
  end

  loop_filter u_loop (
    .clk(dsp_clk),
    .rst_n(dsp_rst_sync_n),
    .test_enable(scan_en),
    .cfg(cfg),
    .err_valid(err_valid),
    .err(err),
    .stopped(stopped),
    .corr_valid(corr_valid),
    .corr(corr)
  );

  // acquisition engine and its memories
  fft_engine u_acq (
    .clk(dsp_clk),
    .rst_n(dsp_rst_sync_n),
    .test_enable(scan_en),
    .time_now(time_now),
    .cap_valid(bb_valid),
    .cap_i(bb_i),
    .cap_q(bb_q),
    .start(acq_start),
    .start_channel(acq_channel),
    .start_blocks(acq_blocks),
    .start_peaks(acq_peaks),
    .busy(acq_busy),
    .mem(mem),
    .mem_rsp(mem_rsp),
    .peaks(peaks),
    .sram_clk(sram_clk),
    .fft_a_read(fft_a_read),
    .fft_a_addr(fft_a_addr),
    .fft_a_rdata(fft_a_rdata),
    .fft_b_write(fft_b_write),
    .fft_b_addr(fft_b_addr),
    .fft_b_wdata(fft_b_wdata),
    .spec_enable(spec_enable),
    .spec_write(spec_write),
    .spec_addr(spec_addr),
    .spec_wdata(spec_wdata),
    .spec_rdata(spec_rdata),
    .twiddle_enable(twiddle_enable),
    .twiddle_write(twiddle_write),
    .twiddle_addr(twiddle_addr),
    .twiddle_wdata(twiddle_wdata),
    .twiddle_rdata(twiddle_rdata)
  );

  sram_2p_256x32 u_fft_bank0 (
    .clk(sram_clk),
    .a_read(fft_a_read[0]),
    .a_addr(fft_a_addr[0]),
    .a_rdata(fft_a_rdata[0]),
    .b_write(fft_b_write[0]),
    .b_addr(fft_b_addr[0]),
    .b_wdata(fft_b_wdata[0])
  );

  sram_2p_256x32 u_fft_bank1 (
    .clk(sram_clk),
    .a_read(fft_a_read[1]),
    .a_addr(fft_a_addr[1]),
    .a_rdata(fft_a_rdata[1]),
    .b_write(fft_b_write[1]),
    .b_addr(fft_b_addr[1]),
    .b_wdata(fft_b_wdata[1])
  );

  sram_2p_256x32 u_fft_bank2 (
    .clk(sram_clk),
    .a_read(fft_a_read[2]),
    .a_addr(fft_a_addr[2]),
    .a_rdata(fft_a_rdata[2]),
    .b_write(fft_b_write[2]),
    .b_addr(fft_b_addr[2]),
    .b_wdata(fft_b_wdata[2])
  );

  sram_2p_256x32 u_fft_bank3 (
    .clk(sram_clk),
    .a_read(fft_a_read[3]),
    .a_addr(fft_a_addr[3]),
    .a_rdata(fft_a_rdata[3]),
    .b_write(fft_b_write[3]),
    .b_addr(fft_b_addr[3]),
    .b_wdata(fft_b_wdata[3])
  );

  sram_1p_256x64 u_spec_bank0 (
    .clk(sram_clk),
    .enable(spec_enable[0]),
    .write(spec_write[0]),
    .addr(spec_addr[0]),
    .wdata(spec_wdata),
    .rdata(spec_rdata[0])
  );

  sram_1p_256x64 u_spec_bank1 (
    .clk(sram_clk),
    .enable(spec_enable[1]),
    .write(spec_write[1]),
    .addr(spec_addr[1]),
    .wdata(spec_wdata),
    .rdata(spec_rdata[1])
  );

  sram_1p_256x32 u_twiddle (
    .clk(sram_clk),
    .enable(twiddle_enable),
    .write(twiddle_write),
    .addr(twiddle_addr),
    .wdata(twiddle_wdata),
    .rdata(twiddle_rdata)
  );

  // command path
  cmd_framer u_cmd_framer (
    .clk(fabric_clk),
    .rst_n(fabric_rst_sync_n),
    .link_active(fabric_link_n),
    .cmd_valid(cmd_valid),
    .cmd_data(cmd_data),
    .cmd_ready(cmd_ready),
    .fifo_valid(cmd_fifo_wr_valid),
    .fifo_data(cmd_fifo_wr_data),
    .fifo_ready(cmd_fifo_wr_ready)
  );

  cdc_fifo #(
    .WIDTH(32)
  ) u_cmd_fifo (
    .wr_clk(fabric_clk),
    .wr_rst_n(fabric_link_n),
    .test_enable(scan_en),
    .wr_valid(cmd_fifo_wr_valid),
    .wr_data(cmd_fifo_wr_data),
    .wr_ready(cmd_fifo_wr_ready),
    .rd_clk(dsp_clk),
    .rd_rst_n(dsp_link_n),
    .rd_valid(cmd_fifo_rd_valid),
    .rd_data(cmd_fifo_rd_data),
    .rd_ready(cmd_fifo_rd_ready)
  );

  cmd_rx u_cmd_rx (
    .clk(dsp_clk),
    .rst_n(dsp_rst_sync_n),
    .link_active(dsp_link_n),
    .in_valid(cmd_fifo_rd_valid),
    .in_data(cmd_fifo_rd_data),
    .in_ready(cmd_fifo_rd_ready),
    .op_valid(op_valid),
    .op_opcode(op_opcode),
    .op_argument(op_argument),
    .op_address(op_address),
    .op_index(op_index),
    .op_data(op_data),
    .op_done(op_done),
    .op_error(op_error),
    .op_rdata(op_rdata),
    .answer_valid(answer_valid),
    .answer_type(answer_type),
    .answer_argument(answer_argument),
    .answer_long(answer_long),
    .answer_data(answer_data),
    .answer_done(answer_done),
    .error_issued(error_issued)
  );

  cfg_regs u_cfg (
    .clk(dsp_clk),
    .rst_n(dsp_rst_sync_n),
    .test_enable(scan_en),
    .op_valid(op_valid),
    .op_opcode(op_opcode),
    .op_argument(op_argument),
    .op_address(op_address),
    .op_index(op_index),
    .op_data(op_data),
    .op_done(op_done),
    .op_error(op_error),
    .op_rdata(op_rdata),
    .error_issued(error_issued),
    .time_now(time_now),
    .cfg(cfg),
    .predict(predict),
    .predict_event(predict_event),
    .status(status),
    .latency_clear(latency_clear),
    .bb_clip(bb_clip),
    .mem(mem),
    .mem_rsp(mem_rsp),
    .acq_busy(acq_busy),
    .peaks_pending(peaks_pending),
    .peaks(peaks),
    .acq_start(acq_start),
    .acq_channel(acq_channel),
    .acq_blocks(acq_blocks),
    .acq_peaks(acq_peaks)
  );

  // report path
  rpt_tx u_rpt_tx (
    .clk(dsp_clk),
    .rst_n(dsp_rst_sync_n),
    .test_enable(scan_en),
    .link_active(dsp_link_n),
    .out_valid(rpt_fifo_wr_valid),
    .out_data(rpt_fifo_wr_data),
    .out_ready(rpt_fifo_wr_ready),
    .answer_valid(answer_valid),
    .answer_type(answer_type),
    .answer_argument(answer_argument),
    .answer_long(answer_long),
    .answer_data(answer_data),
    .answer_done(answer_done),
    .cfg(cfg),
    .loop_event(loop_event),
    .snr_event(snr_event),
    .peaks(peaks),
    .peaks_pending(peaks_pending)
  );

  cdc_fifo #(
    .WIDTH(32),
    .GATE_ON_PUSH(1'b1)
  ) u_rpt_fifo (
    .wr_clk(dsp_clk),
    .wr_rst_n(dsp_link_n),
    .test_enable(scan_en),
    .wr_valid(rpt_fifo_wr_valid),
    .wr_data(rpt_fifo_wr_data),
    .wr_ready(rpt_fifo_wr_ready),
    .rd_clk(fabric_clk),
    .rd_rst_n(fabric_link_n),
    .rd_valid(rpt_fifo_rd_valid),
    .rd_data(rpt_fifo_rd_data),
    .rd_ready(rpt_fifo_rd_ready)
  );

  rpt_framer u_rpt_framer (
    .clk(fabric_clk),
    .rst_n(fabric_rst_sync_n),
    .link_active(fabric_link_n),
    .fifo_valid(rpt_fifo_rd_valid),
    .fifo_data(rpt_fifo_rd_data),
    .fifo_ready(rpt_fifo_rd_ready),
    .rpt_valid(rpt_valid),
    .rpt_data(rpt_data),
    .rpt_ready(rpt_ready)
  );

  // Scan chains are stitched in the layout, which connects each chain's last flop to its gate's tail input.
  assign scan_tail = '0;

  for (genvar chain = 0; chain < 8; chain++) begin : gen_scan_out
    scan_out_gate u_scan_out (
      .scan_en(scan_en),
      .tail(scan_tail[chain]),
      .scan_out(scan_out[chain])
    );
  end

endmodule
