// Release of the link resets of trk_core after fabric and DSP resets of any length
`timescale 1ns/1ps

module link_reset_tb;
  import trk_pkg::*;

  localparam int N = NUM_CHANNELS;
  localparam realtime DEADLINE = 40000.0;
  localparam realtime SETTLE = 0.5;
  localparam int ANSWER_EDGES = 400;
  localparam int RELEASE_EDGES = 40;
  localparam int POWER_ON_EDGES = 6;

  // Reset edges keep this far from every rising edge of either clock, so no release lands within a recovery time.
  localparam realtime EDGE_MARGIN = 1.0;

  // A cleared flag that rises this close to a fabric_clk edge may be taken at that edge or the next one.
  localparam realtime TIE = 0.1;

  localparam logic [15:0] ID = 16'h000;
  localparam logic [15:0] SCRATCH = 16'h004;
  localparam logic [31:0] ID_VALUE = 32'h54524B31;
  localparam logic [31:0] RESET_HEADER = {RPT_RESET, 24'h0};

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
  logic rpt_ready = 1'b1;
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

  // run state
  string test_name = "rated";
  bit rated = 1'b1;
  realtime dsp_period = 7.2727;
  realtime fabric_period = 16.0;
  int errors = 0;
  int checks = 0;
  bit watching = 1'b0;
  int words_checked = 0;
  int commands_sent = 0;
  int command_words = 0;
  int report_words = 0;
  logic [31:0] scratch_value = '0;

  // The BENCH FAIL line goes out ahead of $error, because some simulators stop at the first $error.
  task automatic check(input bit ok, input string message);
    checks++;
    if (!ok) begin
      errors++;
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
      $error("%s", message);
    end
  endtask

  // slow_dsp keeps fabric_clk at its rated 16 ns, the shortest period the core is timed for, and slows dsp_clk.
  initial begin
    if ($value$plusargs("test=%s", test_name)) begin
      if (test_name == "slow_dsp") begin
        rated = 1'b0;
        dsp_period = 40.0;
        fabric_period = 16.0;
      end else if (test_name != "rated") begin
        $display("BENCH FAIL unknown test %s", test_name);
        $error("unknown test %s", test_name);
        $finish;
      end
    end
  end

  // clocks at unrelated phases
  initial begin
    #1.37;
    forever begin
      #(dsp_period / 2.0);
      dsp_clk = ~dsp_clk;
    end
  end

  initial begin
    #5.81;
    forever begin
      #(fabric_period / 2.0);
      fabric_clk = ~fabric_clk;
    end
  end

  // Edge logs. ready_seen holds cmd_ready as each fabric_clk edge takes it, before the edge's own updates.
  realtime dsp_last = 0.0;
  realtime fabric_last = 0.0;
  realtime dsp_edges[$];
  realtime fabric_edges[$];
  logic ready_seen[$];

  always @(posedge dsp_clk) begin
    dsp_last = $realtime;
    dsp_edges.push_back($realtime);
  end

  always @(posedge fabric_clk) begin
    fabric_last = $realtime;
    fabric_edges.push_back($realtime);
    ready_seen.push_back(cmd_ready);
  end

  task automatic clear_logs();
    dsp_edges.delete();
    fabric_edges.delete();
    ready_seen.delete();
  endtask

  // Time of the n-th edge of a clock after time t, or -1 if the log does not reach it
  function automatic realtime edge_after(input bit dsp_side, input realtime t, input int n);
    int seen = 0;
    if (dsp_side) begin
      foreach (dsp_edges[i])
        if (dsp_edges[i] > t) begin
          seen++;
          if (seen == n)
            return dsp_edges[i];
        end
    end else begin
      foreach (fabric_edges[i])
        if (fabric_edges[i] > t) begin
          seen++;
          if (seen == n)
            return fabric_edges[i];
        end
    end
    return -1.0;
  endfunction

  // Number of the fabric_clk edge at time at, counted from the first edge after time t
  function automatic int fabric_number(input realtime t, input realtime at);
    int number = 0;
    if (at < 0.0)
      return 0;
    foreach (fabric_edges[i])
      if (fabric_edges[i] > t && fabric_edges[i] <= at)
        number++;
    return number;
  endfunction

  // Number of the fabric_clk edge after time t at which cmd_ready changes to level, or 0 if it does not
  function automatic int ready_change(input realtime t, input logic level);
    int number = 0;
    for (int i = 0; i + 1 < fabric_edges.size(); i++)
      if (fabric_edges[i] > t) begin
        number++;
        if (ready_seen[i] === ~level && ready_seen[i+1] === level)
          return number;
      end
    return 0;
  endfunction

  // time from the last rising edge of a clock before time t
  function automatic realtime since_edge(input realtime t, input realtime last, input realtime period);
    realtime offset;
    offset = t - last;
    while (offset >= period)
      offset -= period;
    while (offset < 0.0)
      offset += period;
    return offset;
  endfunction

  function automatic realtime edge_distance(input realtime t, input realtime last, input realtime period);
    realtime offset;
    offset = since_edge(t, last, period);
    return (offset < period - offset) ? offset : period - offset;
  endfunction

  function automatic bit clear_of_edges(input realtime t);
    return edge_distance(t, dsp_last, dsp_period) >= EDGE_MARGIN
      && edge_distance(t, fabric_last, fabric_period) >= EDGE_MARGIN;
  endfunction

  // report scoreboard
  logic [31:0] expected[$];

  always @(posedge fabric_clk) begin : take_reports
    logic [31:0] want;
    if (watching && rpt_valid === 1'b1 && rpt_ready === 1'b1) begin
      words_checked++;
      report_words++;
      if (expected.size() == 0)
        check(1'b0, $sformatf("report word %h arrived with none expected", rpt_data));
      else begin
        want = expected.pop_front();
        check(rpt_data === want, $sformatf("report word %h, expected %h", rpt_data, want));
      end
    end
  end

  task automatic wait_answers(input string what);
    int edges;
    edges = 0;
    while (expected.size() != 0 && edges < ANSWER_EDGES) begin
      @(negedge fabric_clk);
      edges++;
    end
    check(expected.size() == 0,
      $sformatf("%s: %0d report words missing after %0d fabric_clk cycles, first %h", what, expected.size(), edges,
        expected.size() != 0 ? expected[0] : 32'h0));
    expected.delete();
  endtask

  // Command words. A word is held until an edge takes it, and the next one goes out at the falling edge after.
  task automatic send_word(input logic [31:0] word, output realtime taken);
    cmd_valid = 1'b1;
    cmd_data = word;
    forever begin
      @(posedge fabric_clk);
      if (cmd_ready === 1'b1)
        break;
    end
    taken = $realtime;
    command_words++;
    @(negedge fabric_clk);
    cmd_valid = 1'b0;
    cmd_data = '0;
  endtask

  task automatic read_id(output realtime taken);
    expected.push_back({RPT_READ_DATA, 8'd1, ID});
    expected.push_back(ID_VALUE);
    send_word({OP_READ_REG, 8'd0, ID}, taken);
  endtask

  task automatic write_scratch(input logic [31:0] value);
    realtime taken;
    expected.push_back({RPT_ACK, 8'd0, 8'd0, OP_WRITE_REG});
    send_word({OP_WRITE_REG, 8'd1, SCRATCH}, taken);
    send_word(value, taken);
    scratch_value = value;
  endtask

  task automatic read_scratch();
    realtime taken;
    expected.push_back({RPT_READ_DATA, 8'd1, SCRATCH});
    expected.push_back(scratch_value);
    send_word({OP_READ_REG, 8'd0, SCRATCH}, taken);
  endtask

  // The mix goes on from one exchange to the next, so that the FIFO pointers stop at a different place each time.
  task automatic next_command();
    realtime taken;
    case (commands_sent % 3)
      0: write_scratch(32'hC0DE0000 + 32'(commands_sent));
      1: read_scratch();
      default: read_id(taken);
    endcase
    commands_sent++;
  endtask

  task automatic exchange(input int count, input string what);
    @(negedge fabric_clk);
    repeat (count)
      next_command();
    wait_answers(what);
  endtask

  // Waits for the phase after a rising fabric_clk edge, then moves on until both reset edges are clear of the
  // clocks. Returns the fall and the release time. With late set, the fall comes just after a dsp_clk edge and the
  // release just before a fabric_clk edge, which puts the DSP side's flag as far after the release as it can be.
  task automatic place_reset(input realtime length, input realtime phase, input bit late, output realtime fall,
                             output realtime release_at);
    realtime start;
    @(posedge fabric_clk);
    #(phase);
    start = $realtime;
    while (!(clear_of_edges(start) && clear_of_edges(start + length)
             && (!late || (since_edge(start, dsp_last, dsp_period) <= 2.0
                           && fabric_period - since_edge(start + length, fabric_last, fabric_period) <= 4.0))))
      start += 0.1;
    #(start - $realtime);
    fall = $realtime;
    release_at = fall + length;
  endtask

  // fabric reset
  task automatic fabric_reset(input realtime length, input realtime phase, input bit late, input int traffic);
    realtime fall;
    realtime release_at;
    realtime flag;
    realtime earliest;
    realtime taken;
    realtime rise_time;
    string what;
    int rise;
    int expected_rise;
    int late_rise;

    exchange(traffic, "commands before a fabric reset");

    clear_logs();
    place_reset(length, phase, late, fall, release_at);
    what = $sformatf("fabric reset of %0.1f ns at %0.3f ns", length, fall);
    $display("%s, after %0d command and %0d report words", what, command_words, report_words);
    command_words = 0;
    report_words = 0;
    fabric_rst_n = 1'b0;
    #(SETTLE);
    check(cmd_ready === 1'b0, $sformatf("%s: cmd_ready is %b %0.1f ns into the reset", what, cmd_ready, SETTLE));
    check(rpt_valid === 1'b0, $sformatf("%s: rpt_valid is %b %0.1f ns into the reset", what, rpt_valid, SETTLE));
    #(release_at - $realtime);
    fabric_rst_n = 1'b1;

    // The first word waits on the port before cmd_ready rises.
    read_id(taken);
    if (!rated)
      repeat (2)
        next_command();
    wait_answers($sformatf("%s: commands after the release", what));
    repeat (2) @(posedge fabric_clk);

    // The DSP side's link level falls at the second dsp_clk edge after the fall. Its flag rises two edges later,
    // but never before the second dsp_clk edge after the release.
    flag = edge_after(1'b1, fall, 4);
    if (edge_after(1'b1, release_at, 2) > flag)
      flag = edge_after(1'b1, release_at, 2);
    expected_rise = fabric_number(release_at, edge_after(1'b0, flag - TIE, 3));
    late_rise = fabric_number(release_at, edge_after(1'b0, flag + TIE, 3));
    rise = ready_change(release_at, 1'b1);
    rise_time = edge_after(1'b0, release_at, rise);
    $display("%s: cmd_ready rose at fabric_clk edge %0d after the release (%0.3f ns), flag expected at %0.3f ns",
      what, rise, rise_time, flag);

    check(rise != 0, $sformatf("%s: cmd_ready did not rise", what));
    earliest = edge_after(1'b1, release_at, 2);
    check(rise_time >= edge_after(1'b0, earliest, 3),
      $sformatf("%s: cmd_ready rose at %0.3f ns, ahead of the DSP side's flag, which cannot rise before %0.3f ns",
        what, rise_time, earliest));
    check(rise == expected_rise || rise == late_rise,
      $sformatf("%s: cmd_ready rose at fabric_clk edge %0d after the release, expected edge %0d", what, rise,
        expected_rise));
    if (rated) begin
      check(rise >= 3,
        $sformatf("%s: cmd_ready rose at fabric_clk edge %0d after the release, before the third", what, rise));
      check(rise <= 5, $sformatf("%s: cmd_ready still low after the fifth fabric_clk edge after the release", what));
    end
    check(fabric_number(release_at, taken) == rise + 1,
      $sformatf("%s: the waiting READ_REG word was taken at edge %0d after the release, expected %0d", what,
        fabric_number(release_at, taken), rise + 1));
  endtask

  // DSP reset
  task automatic dsp_reset(input realtime length, input realtime phase, input int traffic);
    realtime fall;
    realtime release_at;
    realtime taken;
    string what;
    int drop;
    int rise;

    exchange(traffic, "commands before a DSP reset");

    clear_logs();
    place_reset(length, phase, 1'b0, fall, release_at);
    what = $sformatf("DSP reset of %0.1f ns at %0.3f ns", length, fall);
    $display("%s, after %0d command and %0d report words", what, command_words, report_words);
    command_words = 0;
    report_words = 0;
    dsp_rst_n = 1'b0;
    expected.push_back(RESET_HEADER);
    scratch_value = '0;
    #(release_at - $realtime);
    dsp_rst_n = 1'b1;

    // cmd_ready stays high up to the second fabric_clk edge after the fall, and a word taken there is lost with
    // the FIFO, so the waiting word goes out only after that edge.
    while (edge_after(1'b0, fall, 2) < 0.0)
      @(posedge fabric_clk);
    @(negedge fabric_clk);
    read_id(taken);
    wait_answers($sformatf("%s: RESET report and READ_REG after the release", what));
    repeat (2) @(posedge fabric_clk);

    drop = ready_change(fall, 1'b0);
    rise = ready_change(release_at, 1'b1);
    $display("%s: cmd_ready fell at fabric_clk edge %0d after the fall and rose at edge %0d after the release", what,
      drop, rise);
    check(drop == 2, $sformatf("%s: cmd_ready fell at fabric_clk edge %0d after dsp_rst_n fell, expected 2", what,
      drop));
    check(rise == 3, $sformatf("%s: cmd_ready rose at fabric_clk edge %0d after dsp_rst_n rose, expected 3", what,
      rise));
    check(fabric_number(release_at, taken) == rise + 1,
      $sformatf("%s: the waiting READ_REG word was taken at edge %0d after the release, expected %0d", what,
        fabric_number(release_at, taken), rise + 1));
  endtask

  // watchdog
  initial begin
    #(DEADLINE);
    $display("BENCH FAIL watchdog: the sequence did not end by %0.1f ns", DEADLINE);
    $error("watchdog at %0.1f ns", $realtime);
    $finish;
  end

  initial begin
    realtime taken;
    int edges;

    // power-on, with both resets
    #1.0;
    dsp_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    #(SETTLE);
    watching = 1'b1;
    expected.push_back(RESET_HEADER);
    repeat (POWER_ON_EDGES) @(posedge fabric_clk);
    #3.0;
    fabric_rst_n = 1'b1;
    #2.0;
    dsp_rst_n = 1'b1;
    edges = 0;
    while (cmd_ready !== 1'b1 && edges < RELEASE_EDGES) begin
      @(negedge fabric_clk);
      edges++;
    end
    check(cmd_ready === 1'b1, "cmd_ready is still low after the power-on reset");
    read_id(taken);
    wait_answers("RESET report and READ_REG after power-on");

    if (rated) begin
      fabric_reset(2.5, 1.5, 1'b0, 2);
      fabric_reset(4.0, 9.0, 1'b0, 3);
      fabric_reset(6.0, 5.2, 1'b0, 2);
      fabric_reset(11.0, 12.5, 1'b0, 4);
      fabric_reset(23.0, 3.3, 1'b0, 2);
      fabric_reset(50.0, 7.7, 1'b0, 3);
      fabric_reset(97.0, 14.1, 1'b0, 2);
      fabric_reset(3.0, 6.4, 1'b1, 3);
      fabric_reset(5.0, 13.3, 1'b1, 2);
      dsp_reset(3.0, 2.0, 2);
      dsp_reset(9.5, 10.4, 3);
      dsp_reset(37.0, 6.6, 2);
      dsp_reset(130.0, 13.0, 4);
    end else begin
      fabric_reset(3.0, 2.0, 1'b0, 3);
      fabric_reset(4.5, 11.0, 1'b1, 4);
      fabric_reset(29.0, 8.5, 1'b0, 2);
      fabric_reset(170.0, 12.0, 1'b0, 3);
    end

    // a last exchange, then time for any stray word
    exchange(2, "commands at the end");
    repeat (64) @(posedge fabric_clk);

    $display("link reset %s: %0d report words by %0.1f ns, %0d checks, %0d failed", test_name, words_checked,
      $realtime, checks, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d of %0d checks failed", errors, checks);
    $finish;
  end

endmodule
