// Four-state check of trk_core: no control output unknown in or after reset, with idle inputs
`timescale 1ns/1ps

module xcheck_tb;
  import trk_pkg::*;

  localparam int N = NUM_CHANNELS;
  localparam realtime DSP_PERIOD = 7.2727;
  localparam realtime FABRIC_PERIOD = 16.0;
  localparam int RESET_EDGES = 8;
  localparam int RUN_CYCLES = 400;

  // Outputs that are checked, and the data checked while its valid is high
  localparam int SIGNALS = 6;
  localparam string SIGNAL_NAME [SIGNALS] = '{"cmd_ready", "rpt_valid", "rpt_data", "bb_valid", "bb_i/bb_q",
                                              "scan_out"};
  localparam int CMD_READY = 0;
  localparam int RPT_VALID = 1;
  localparam int RPT_DATA = 2;
  localparam int BB_VALID = 3;
  localparam int BB_DATA = 4;
  localparam int SCAN_OUT = 5;

  // ports, idle, with the resets unknown until the first assertion
  logic dsp_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic dsp_rst_n;
  logic fabric_rst_n;
  logic if_valid = 1'b0;
  logic [47:0] if_data = '0;
  logic [N-1:0] bb_valid;
  logic [16*N-1:0] bb_i;
  logic [16*N-1:0] bb_q;
  logic cmd_valid = 1'b0;
  logic [31:0] cmd_data = '0;
  logic cmd_ready;
  logic rpt_valid;
  logic [31:0] rpt_data;
  logic rpt_ready = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  trk_core dut (
    .dsp_clk(dsp_clk),
    .dsp_rst_n(dsp_rst_n),
    .if_valid(if_valid),
    .if_data(if_data),
    .bb_valid(bb_valid),
    .bb_i(bb_i),
    .bb_q(bb_q),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .cmd_valid(cmd_valid),
    .cmd_data(cmd_data),
    .cmd_ready(cmd_ready),
    .rpt_valid(rpt_valid),
    .rpt_data(rpt_data),
    .rpt_ready(rpt_ready),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks at unrelated phases
  initial begin
    #1.37;
    forever #(DSP_PERIOD / 2.0) dsp_clk = ~dsp_clk;
  end

  initial begin
    #5.81;
    forever #(FABRIC_PERIOD / 2.0) fabric_clk = ~fabric_clk;
  end

  // tallies
  bit checking = 1'b0;
  string phase = "in reset";
  int samples [SIGNALS];
  int unknown [SIGNALS];
  realtime first_time [SIGNALS];
  string first_phase [SIGNALS];
  string first_value [SIGNALS];

  function automatic void tally(input int index, input logic [31:0] value, input string shown);
    samples[index]++;
    if ($isunknown(value)) begin
      if (unknown[index] == 0) begin
        first_time[index] = $realtime;
        first_phase[index] = phase;
        first_value[index] = shown;
      end
      unknown[index]++;
    end
  endfunction

  // Outputs are read at the falling edge of their own clock, half a cycle after they change.
  always @(negedge fabric_clk)
    if (checking) begin
      tally(CMD_READY, 32'(cmd_ready), $sformatf("%b", cmd_ready));
      tally(RPT_VALID, 32'(rpt_valid), $sformatf("%b", rpt_valid));
      if (rpt_valid === 1'b1)
        tally(RPT_DATA, rpt_data, $sformatf("%h", rpt_data));
      tally(SCAN_OUT, 32'(scan_out), $sformatf("%b", scan_out));
    end

  always @(negedge dsp_clk)
    if (checking) begin
      tally(BB_VALID, 32'(bb_valid), $sformatf("%b", bb_valid));
      for (int c = 0; c < N; c++)
        if (bb_valid[c] === 1'b1)
          tally(BB_DATA, {bb_i[16*c +: 16], bb_q[16*c +: 16]}, $sformatf("%h %h", bb_i[16*c +: 16],
            bb_q[16*c +: 16]));
      tally(SCAN_OUT, 32'(scan_out), $sformatf("%b", scan_out));
    end

  initial begin
    int passed;
    int failed;

    for (int index = 0; index < SIGNALS; index++) begin
      samples[index] = 0;
      unknown[index] = 0;
    end

    // The run is only worth something if the design starts unknown.
    #0.5;
    if (!$isunknown({cmd_ready, rpt_valid}))
      $fatal(1, "cmd_ready and rpt_valid are known before any reset, so the simulator did not start from X");

    // both resets asserted for some edges of both clocks
    #0.5;
    dsp_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    repeat (2) @(posedge fabric_clk);
    checking = 1'b1;
    repeat (RESET_EDGES) @(posedge fabric_clk);
    repeat (RESET_EDGES) @(posedge dsp_clk);

    // release on falling edges, DSP first
    @(negedge dsp_clk);
    dsp_rst_n = 1'b1;
    @(negedge fabric_clk);
    fabric_rst_n = 1'b1;
    phase = "after reset, rpt_ready low";

    // idle, first with the report stream held off, then drained
    repeat (RUN_CYCLES / 2) @(posedge dsp_clk);
    rpt_ready = 1'b1;
    phase = "after reset, rpt_ready high";
    repeat (RUN_CYCLES / 2) @(posedge dsp_clk);
    checking = 1'b0;

    passed = 0;
    failed = 0;
    for (int index = 0; index < SIGNALS; index++)
      if (unknown[index] == 0) begin
        passed++;
        if (samples[index] == 0)
          $display("%s: PASS, not sampled, since its valid never rose", SIGNAL_NAME[index]);
        else
          $display("%s: PASS, %0d samples, none unknown", SIGNAL_NAME[index], samples[index]);
      end else begin
        failed++;
        $error("%s: FAIL, %0d of %0d samples unknown, the first %s at %0.1f ns %s", SIGNAL_NAME[index],
          unknown[index], samples[index], first_value[index], first_time[index], first_phase[index]);
      end
    $display("x check: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
