// Test-mode reset bypass of trk_core, seen at cmd_ready and rpt_valid with scan_en low
`timescale 1ns/1ps

module reset_bypass_tb;
  import trk_pkg::*;

  localparam int N = NUM_CHANNELS;
  localparam realtime FABRIC_PERIOD = 16.0;
  localparam int RESET_EDGES = 4;
  localparam int REPORT_EDGES = 32;
  localparam realtime DEADLINE = 4000.0;

  // Levels are read 3 ns after a reset change, which is made 1 ns after a falling fabric_clk edge, so no rising
  // fabric_clk edge falls between the change and the check.
  localparam realtime SETTLE = 3.0;

  localparam logic [31:0] RESET_HEADER = {RPT_RESET, 24'h0};
  localparam logic [15:0] SCRATCH = 16'h004;

  // ports
  logic dsp_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic dsp_rst_n = 1'b1;
  logic fabric_rst_n = 1'b1;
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
  logic test_mode = 1'b1;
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

  // run state
  int errors = 0;
  int checks = 0;
  bit clocks_on = 1'b1;
  bit watching = 1'b0;
  realtime dsp_period = 7.2727;

  // The BENCH FAIL line goes out ahead of $error, because some simulators stop at the first $error.
  task automatic check(input bit ok, input string message);
    checks++;
    if (!ok) begin
      errors++;
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
      $error("%s", message);
    end
  endtask

  // clocks at unrelated phases, stopped while clocks_on is low
  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period))
      dsp_period = period;
    #1.37;
    forever begin
      #(dsp_period / 2.0);
      if (clocks_on)
        dsp_clk = ~dsp_clk;
    end
  end

  initial begin
    #5.81;
    forever begin
      #(FABRIC_PERIOD / 2.0);
      if (clocks_on)
        fabric_clk = ~fabric_clk;
    end
  end

  // levels at every rising edge of either clock, judged at the end
  int edges_seen = 0;
  int ready_wrong = 0;
  int valid_wrong = 0;
  int scan_wrong = 0;
  realtime ready_first = 0.0;
  realtime valid_first = 0.0;
  realtime scan_first = 0.0;

  always @(posedge fabric_clk or posedge dsp_clk)
    if (watching) begin
      edges_seen++;
      if (cmd_ready !== (dsp_rst_n & fabric_rst_n)) begin
        if (ready_wrong == 0)
          ready_first = $realtime;
        ready_wrong++;
      end
      if (fabric_rst_n === 1'b0 && rpt_valid !== 1'b0) begin
        if (valid_wrong == 0)
          valid_first = $realtime;
        valid_wrong++;
      end
      if (scan_out !== 8'h00) begin
        if (scan_wrong == 0)
          scan_first = $realtime;
        scan_wrong++;
      end
    end

  // Reset levels are changed between fabric_clk edges, and the outputs read before the next edge.
  task automatic set_resets(input logic dsp_level, input logic fabric_level, input string step);
    if (clocks_on)
      @(negedge fabric_clk);
    #1.0;
    dsp_rst_n = dsp_level;
    fabric_rst_n = fabric_level;
    #SETTLE;
    check(cmd_ready === (dsp_level & fabric_level),
      $sformatf("%s: cmd_ready is %b, expected %b", step, cmd_ready, dsp_level & fabric_level));
    if (!fabric_level)
      check(rpt_valid === 1'b0, $sformatf("%s: rpt_valid is high", step));
  endtask

  // Wait for a report word, check it and, if asked, take it at the next rising edge.
  task automatic expect_report(input logic [31:0] expected, input bit take, input string what);
    int edges;
    edges = 0;
    @(negedge fabric_clk);
    while (rpt_valid !== 1'b1 && edges < REPORT_EDGES) begin
      @(negedge fabric_clk);
      edges++;
    end
    check(rpt_valid === 1'b1 && rpt_data === expected,
      $sformatf("%s: rpt_valid %b, rpt_data %h after %0d fabric_clk cycles, expected %h", what, rpt_valid,
        rpt_data, edges, expected));
    if (take) begin
      rpt_ready = 1'b1;
      @(negedge fabric_clk);
      rpt_ready = 1'b0;
    end
  endtask

  // watchdog
  initial begin
    #DEADLINE;
    $display("BENCH FAIL watchdog: the sequence did not end by %0.1f ns", DEADLINE);
    $error("watchdog at %0.1f ns", $realtime);
    $finish;
  end

  initial begin
    // both resets, held for some edges of both clocks
    #1.0;
    dsp_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    #SETTLE;
    check(cmd_ready === 1'b0, $sformatf("both resets low: cmd_ready is %b", cmd_ready));
    check(rpt_valid === 1'b0, $sformatf("both resets low: rpt_valid is %b", rpt_valid));
    watching = 1'b1;
    repeat (RESET_EDGES) @(posedge fabric_clk);

    // both released at once, then the RESET report held on the port
    set_resets(1'b1, 1'b1, "both resets released");
    expect_report(RESET_HEADER, 1'b0, "RESET report after both resets");

    // fabric reset alone drops the held word
    set_resets(1'b1, 1'b0, "fabric_rst_n low alone");
    repeat (RESET_EDGES) @(posedge fabric_clk);
    set_resets(1'b1, 1'b1, "fabric_rst_n released");

    // DSP reset alone, followed by a new RESET report
    set_resets(1'b0, 1'b1, "dsp_rst_n low alone");
    repeat (RESET_EDGES) @(posedge fabric_clk);
    set_resets(1'b1, 1'b1, "dsp_rst_n released");
    expect_report(RESET_HEADER, 1'b1, "RESET report after the DSP reset");

    // one READ_REG of SCRATCH through both FIFOs
    @(negedge fabric_clk);
    check(cmd_ready === 1'b1, "cmd_ready is low before the READ_REG word");
    cmd_valid = 1'b1;
    cmd_data = {OP_READ_REG, 8'd0, SCRATCH};
    @(negedge fabric_clk);
    cmd_valid = 1'b0;
    cmd_data = '0;
    expect_report({RPT_READ_DATA, 8'd1, SCRATCH}, 1'b1, "READ_DATA header of SCRATCH");
    expect_report(32'h0, 1'b1, "SCRATCH value after the DSP reset");

    // Both clocks stopped: the levels must follow the port resets with no edge at all.
    @(negedge fabric_clk);
    watching = 1'b0;
    clocks_on = 1'b0;
    #(2.0 * FABRIC_PERIOD);
    set_resets(1'b1, 1'b0, "clocks stopped, fabric_rst_n low");
    set_resets(1'b1, 1'b1, "clocks stopped, fabric_rst_n released");
    set_resets(1'b0, 1'b1, "clocks stopped, dsp_rst_n low");
    set_resets(1'b1, 1'b1, "clocks stopped, dsp_rst_n released");
    set_resets(1'b0, 1'b0, "clocks stopped, both resets low");
    set_resets(1'b1, 1'b1, "clocks stopped, both resets released");

    // edge tallies
    check(ready_wrong == 0,
      $sformatf("cmd_ready is not dsp_rst_n AND fabric_rst_n at %0d of %0d clock edges, first at %0.3f ns",
        ready_wrong, edges_seen, ready_first));
    check(valid_wrong == 0,
      $sformatf("rpt_valid is high in the fabric reset at %0d clock edges, first at %0.3f ns", valid_wrong,
        valid_first));
    check(scan_wrong == 0,
      $sformatf("scan_out is not 0 with scan_en low at %0d clock edges, first at %0.3f ns", scan_wrong,
        scan_first));

    $display("reset bypass: %0d checks, %0d failed", checks, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d of %0d checks failed", errors, checks);
    $finish;
  end

endmodule
