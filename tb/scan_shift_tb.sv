// Scan shift testbench of the placed trk_core netlist: a flush of every chain and the scan_out gates
`timescale 1ns/1ps

module scan_shift_tb;
  import trk_pkg::*;

  localparam int N = NUM_CHANNELS;
  localparam int CHAINS = 8;
  localparam int PATTERN = 96;
  localparam int MAX_SHIFTS = 8192;
  localparam realtime PERIOD = 40.0;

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

  // chains
  int length [CHAINS];
  string clock_name [CHAINS];
  logic [PATTERN-1:0] pattern [CHAINS];
  logic observed [CHAINS][MAX_SHIFTS];
  bit gate_failed [CHAINS];
  bit clock_failed [CHAINS];
  int shifts;

  // Bit that enters a chain before the given shift: the pattern, then zeros with a single one that ends in
  // the last flop, so the scan_out gate is seen holding back a one.
  function automatic logic stream_bit(input int chain, input int shift);
    if (shift < PATTERN)
      return pattern[chain][shift];
    return logic'(shift == shifts - length[chain]);
  endfunction

  task automatic check_gates(input string when);
    #1;
    for (int chain = 0; chain < CHAINS; chain++)
      if (scan_out[chain] !== 1'b0) begin
        gate_failed[chain] = 1'b1;
        $display("chain %0d: scan_out is %b with scan_en low, %s", chain, scan_out[chain], when);
      end
  endtask

  task automatic pulse(input bit dsp, input bit fabric);
    dsp_clk = dsp;
    fabric_clk = fabric;
    #(PERIOD / 2.0);
    dsp_clk = 1'b0;
    fabric_clk = 1'b0;
  endtask

  // Inputs change at the falling edge, and scan_out is read just before the rising edge.
  task automatic shift_once(input int shift);
    for (int chain = 0; chain < CHAINS; chain++)
      scan_in[chain] = stream_bit(chain, shift);
    #(PERIOD / 2.0 - 1.0);
    for (int chain = 0; chain < CHAINS; chain++)
      observed[chain][shift] = scan_out[chain];
    #1.0;
    pulse(1'b1, 1'b1);
  endtask

  // One edge of a single clock: its chains move on from the one to the zero behind it, the others stay.
  task automatic shift_domain(input string clock);
    logic [7:0] previous;
    scan_in = '0;
    #(PERIOD / 2.0);
    previous = scan_out;
    pulse(clock == "dsp_clk", clock == "fabric_clk");
    #1;
    for (int chain = 0; chain < CHAINS; chain++)
      if (clock_name[chain] == clock && scan_out[chain] !== 1'b0
          || clock_name[chain] != clock && scan_out[chain] !== previous[chain]) begin
        clock_failed[chain] = 1'b1;
        $display("chain %0d: scan_out went from %b to %b on one edge of %s alone", chain, previous[chain],
          scan_out[chain], clock);
      end
  endtask

  initial begin
    int passed;
    int failed;
    int longest;
    logic [31:0] lfsr;

    // chain lengths and clocks from the stitch report
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("chain_clock_%0d=%%s", chain), clock_name[chain]))
        $fatal(1, "no length or clock given for chain %0d", chain);
      if (length[chain] < 1 || length[chain] + PATTERN + 1 > MAX_SHIFTS)
        $fatal(1, "chain %0d: length %0d out of range", chain, length[chain]);
      if (length[chain] > longest)
        longest = length[chain];
      gate_failed[chain] = 1'b0;
      clock_failed[chain] = 1'b0;
    end
    shifts = longest + PATTERN;

    // a different pseudo-random pattern for each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 32'h9E37_79B9 ^ (32'(chain + 1) * 32'h0101_0101);
      for (int bit_index = 0; bit_index < PATTERN; bit_index++) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        pattern[chain][bit_index] = lfsr[0];
      end
    end

    // scan_out gates while every flop is unknown
    check_gates("flops unknown");

    // tester reset through the bypassed synchronizers
    #(PERIOD / 4.0);
    dsp_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    check_gates("in reset");
    #PERIOD;
    dsp_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    #(PERIOD / 4.0);

    // flush
    scan_en = 1'b1;
    for (int shift = 0; shift < shifts; shift++)
      shift_once(shift);
    #(PERIOD / 2.0 - 1.0);
    for (int chain = 0; chain < CHAINS; chain++)
      observed[chain][shifts] = scan_out[chain];

    // scan_out gates with a one in every last flop, then the ones back
    scan_en = 1'b0;
    check_gates("a one in the last flop");
    scan_en = 1'b1;
    #1;
    for (int chain = 0; chain < CHAINS; chain++)
      if (scan_out[chain] !== 1'b1) begin
        gate_failed[chain] = 1'b1;
        $display("chain %0d: scan_out is %b after scan_en came back, expected 1", chain, scan_out[chain]);
      end

    // each chain on its own clock alone
    #(PERIOD / 2.0 - 1.0);
    shift_domain("fabric_clk");
    shift_domain("dsp_clk");

    // Every bit seen from shift length on must be the stream delayed by exactly length shifts.
    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong;
      int first_wrong;
      int found_at;
      wrong = 0;
      first_wrong = -1;
      for (int shift = length[chain]; shift <= shifts; shift++)
        if (observed[chain][shift] !== stream_bit(chain, shift - length[chain])) begin
          if (first_wrong < 0)
            first_wrong = shift;
          wrong++;
        end

      // where the pattern came out, if anywhere
      found_at = -1;
      for (int start = 0; start + PATTERN <= shifts && found_at < 0; start++) begin
        bit match;
        match = 1'b1;
        for (int bit_index = 0; bit_index < PATTERN && match; bit_index++)
          match = observed[chain][start + bit_index] === pattern[chain][bit_index];
        if (match)
          found_at = start;
      end

      if (wrong == 0 && !gate_failed[chain] && !clock_failed[chain]) begin
        passed++;
        $display("chain %0d %s %0d flops: PASS, pattern out after %0d shifts", chain, clock_name[chain],
          length[chain], found_at);
      end else begin
        failed++;
        if (wrong > 0)
          $error("chain %0d %s %0d flops: FAIL, %0d of %0d bits wrong from shift %0d (got %b, expected %b), %s",
            chain, clock_name[chain], length[chain], wrong, shifts - length[chain] + 1, first_wrong,
            observed[chain][first_wrong], stream_bit(chain, first_wrong - length[chain]),
            found_at < 0 ? "pattern never out" : $sformatf("pattern out after %0d shifts", found_at));
        else if (gate_failed[chain])
          $error("chain %0d %s %0d flops: FAIL, scan_out not held low by scan_en", chain, clock_name[chain],
            length[chain]);
        else
          $error("chain %0d %s %0d flops: FAIL, does not shift on its own clock alone", chain, clock_name[chain],
            length[chain]);
      end
    end
    $display("scan shift: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
