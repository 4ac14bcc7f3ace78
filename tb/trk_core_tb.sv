// Self-checking top-level testbench of trk_core
`timescale 1ns/1ps

module trk_core_tb;
  import trk_pkg::*;

  localparam int N = NUM_CHANNELS;

  // dsp_clk edges from dsp_rst_n rising to the first cycle in which the time base reads 0 (the control
  // section's release timing)
  localparam int TIME_ALIGN = 2;

  localparam int IF_DEPTH = 1 << 17;
  localparam int CMD_DEPTH = 1 << 15;
  localparam int RPT_DEPTH = 1 << 16;
  localparam int BB_DEPTH = 1 << 17;
  localparam int MAX_EPOCHS = 8;
  localparam realtime FABRIC_PERIOD = 16.0;

  // script operations
  localparam logic [7:0] S_END = 8'h00;
  localparam logic [7:0] S_SEND = 8'h01;
  localparam logic [7:0] S_EXPECT = 8'h02;
  localparam logic [7:0] S_WAIT_ANSWERS = 8'h03;
  localparam logic [7:0] S_WAIT_DSP = 8'h04;
  localparam logic [7:0] S_WAIT_FABRIC = 8'h05;
  localparam logic [7:0] S_RPT_READY = 8'h06;
  localparam logic [7:0] S_CMD_GAPS = 8'h07;
  localparam logic [7:0] S_DSP_RESET = 8'h08;
  localparam logic [7:0] S_FABRIC_RESET = 8'h09;
  localparam logic [7:0] S_RPT_CUT = 8'h0A;
  localparam logic [7:0] S_SEND_TIME = 8'h0B;
  localparam logic [7:0] S_WAIT_COUNT = 8'h0C;
  localparam logic [7:0] S_TIMEOUT = 8'h0D;
  localparam logic [7:0] S_NOTE = 8'h0E;
  localparam logic [7:0] S_SNR_TARGET = 8'h0F;
  localparam logic [7:0] S_QUEUE = 8'h10;

  // answer check flags
  localparam int X_ANY = 1;
  localparam int X_FIGURE_LOOP = 2;
  localparam int X_FIGURE_ACQ = 4;
  localparam int X_TIME = 8;
  localparam int X_BOUND = 16;

  // rpt_ready modes
  localparam int R_LOW = 0;
  localparam int R_HIGH = 1;
  localparam int R_RANDOM = 2;
  localparam int R_CUT = 3;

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

  // vectors
  string test_name;
  string case_dir;
  logic [79:0] if_mem [0:IF_DEPTH-1];
  logic [63:0] cmd_mem [0:CMD_DEPTH-1];
  logic [31:0] rpt_mem [0:RPT_DEPTH-1];
  logic [79:0] bb_mem [0:BB_DEPTH-1];
  int if_epoch_start [0:MAX_EPOCHS-1];
  int bb_first [0:N-1][0:MAX_EPOCHS-1];
  int bb_count [0:N-1][0:MAX_EPOCHS-1];
  int record_at [longint];
  int last_seq [longint];

  // run state
  int errors = 0;
  bit started = 1'b0;
  realtime dsp_period = 7.2727;
  realtime deadline = 2.0e6;
  int dsp_epoch = -1;
  longint dsp_time = -1000;
  int resets_released = 0;
  bit trace = 1'b0;
  int script_position = 0;
  int gap_mode = 0;
  logic [31:0] gap_noise = 32'hBB67_AE85;

  task automatic fail(input string message);
    errors++;
    $error("%s", message);
  endtask

  task automatic missing(input string file);
    $error("%s/%s is missing or has no end mark", case_dir, file);
    $display("BENCH FAIL");
    $finish;
  endtask

  function automatic longint record_key(input int epoch, input int kind, input int channel, input int seq);
    return {16'h0, 8'(epoch), 8'(kind), 8'(channel), 24'(seq)};
  endfunction

  // clocks at unrelated phases
  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period))
      dsp_period = period;
    #1.37;
    forever #(dsp_period / 2.0) dsp_clk = ~dsp_clk;
  end

  initial begin
    #5.81;
    forever #(FABRIC_PERIOD / 2.0) fabric_clk = ~fabric_clk;
  end

  // load the case
  initial begin
    int position;
    int epoch;
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL no +test= given");
      $finish;
    end
    trace = $test$plusargs("trace");
    case_dir = {"tests/cases/", test_name};
    $readmemh({case_dir, "/if.hex"}, if_mem);
    $readmemh({case_dir, "/cmd.hex"}, cmd_mem);
    $readmemh({case_dir, "/rpt.hex"}, rpt_mem);
    $readmemh({case_dir, "/bb.hex"}, bb_mem);

    // IF epochs
    epoch = 0;
    if_epoch_start[0] = 0;
    for (int e = 1; e < MAX_EPOCHS; e++)
      if_epoch_start[e] = -1;
    position = 0;
    while (position < IF_DEPTH && if_mem[position][79:76] !== 4'h2) begin
      if (if_mem[position][79:76] === 4'h1 && epoch + 1 < MAX_EPOCHS) begin
        epoch++;
        if_epoch_start[epoch] = position + 1;
      end
      position++;
    end
    if (position == IF_DEPTH)
      missing("if.hex");

    // baseband by channel and epoch
    for (int c = 0; c < N; c++)
      for (int e = 0; e < MAX_EPOCHS; e++) begin
        bb_first[c][e] = 0;
        bb_count[c][e] = 0;
      end
    position = 0;
    while (position < BB_DEPTH && bb_mem[position] !== {80{1'b1}}) begin
      int c;
      int e;
      c = int'(bb_mem[position][75:72]);
      e = int'(bb_mem[position][71:64]);
      if (c < N && e < MAX_EPOCHS) begin
        if (bb_count[c][e] == 0)
          bb_first[c][e] = position;
        bb_count[c][e]++;
      end
      position++;
    end
    if (position == BB_DEPTH)
      missing("bb.hex");

    // expected reports
    position = 0;
    while (position < RPT_DEPTH && rpt_mem[position] !== 32'hFFFF_FFFF) begin
      logic [31:0] key;
      longint index;
      key = rpt_mem[position];
      index = record_key(int'(key[31:24]), int'(key[23:16]), int'(key[15:8]), int'(rpt_mem[position + 1]));
      if (key[7:0] == 8'd0)
        last_seq[record_key(int'(key[31:24]), int'(key[23:16]), int'(key[15:8]), 0)] = int'(rpt_mem[position + 1]);
      else
        record_at[index] = position + 2;
      position += 2 + int'(key[7:0]);
    end
    if (position >= RPT_DEPTH)
      missing("rpt.hex");
    if (cmd_mem[0][63:56] !== S_TIMEOUT)
      missing("cmd.hex");
    started = 1'b1;
  end

  // power-on reset
  // Releases fall on falling clock edges so that the first rising edge after them is never in doubt.
  initial begin
    #0.5;
    dsp_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    #96.8;
    @(negedge dsp_clk);
    dsp_rst_n = 1'b1;
    #41.9;
    @(negedge fabric_clk);
    fabric_rst_n = 1'b1;
  end

  // watchdog
  initial begin
    wait (started);
    forever begin
      #1000.0;
      if ($realtime > deadline) begin
        fail($sformatf("watchdog: script stalled at line %0d of cmd.hex", script_position));
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // IF driver and DSP time
  logic [31:0] if_noise = 32'h1F2E_3D4C;
  int if_position = 0;
  int if_repeat = 0;
  int dsp_edges = 0;
  bit dsp_in_reset = 1'b1;

  always @(posedge dsp_clk) begin
    if_noise <= {if_noise[30:0], if_noise[31] ^ if_noise[21] ^ if_noise[1] ^ if_noise[0]};
    if (!dsp_rst_n) begin
      // words that the port must ignore
      if_valid <= if_noise[3];
      if_data <= {if_noise[15:0], if_noise};
      dsp_in_reset <= 1'b1;
      dsp_edges <= 0;
      dsp_time <= -1000;
    end else begin
      int edges;
      int position;
      int repeat_count;
      edges = dsp_edges + 1;
      position = if_position;
      repeat_count = if_repeat;
      if (dsp_in_reset) begin
        dsp_in_reset <= 1'b0;
        dsp_epoch <= dsp_epoch + 1;
        resets_released <= resets_released + 1;
        if (dsp_epoch + 1 < MAX_EPOCHS && if_epoch_start[dsp_epoch + 1] >= 0)
          position = if_epoch_start[dsp_epoch + 1];
        else
          position = IF_DEPTH - 1;
        repeat_count = 0;
      end
      dsp_edges <= edges;
      dsp_time <= longint'(edges) - longint'(TIME_ALIGN);
      if (edges - TIME_ALIGN >= 0 && if_mem[position][79:76] == 4'h0) begin
        if_valid <= if_mem[position][48];
        if_data <= if_mem[position][47:0];
        if (repeat_count == int'(if_mem[position][75:64])) begin
          position++;
          repeat_count = 0;
        end else
          repeat_count++;
      end else
        if_valid <= 1'b0;
      if_position <= position;
      if_repeat <= repeat_count;
    end
  end

  // baseband monitor
  // Every valid sample is checked at its time, and the held output between samples from the first one on.
  int bb_seen [0:N-1];
  bit bb_armed [0:N-1];
  logic [31:0] bb_hold [0:N-1];
  int bb_total = 0;

  initial
    for (int c = 0; c < N; c++) begin
      bb_seen[c] = 0;
      bb_armed[c] = 1'b0;
    end

  always @(posedge dsp_clk) begin
    if (!dsp_rst_n) begin
      if (dsp_in_reset && bb_valid !== '0)
        fail($sformatf("bb_valid %b during DSP reset", bb_valid));
      for (int c = 0; c < N; c++) begin
        bb_seen[c] <= 0;
        bb_armed[c] <= 1'b0;
      end
    end else if (dsp_epoch >= 0 && dsp_epoch < MAX_EPOCHS) begin
      for (int c = 0; c < N; c++) begin
        logic [31:0] value;
        logic [79:0] line;
        int seen;
        seen = bb_seen[c];
        value = {bb_i[16*c +: 16], bb_q[16*c +: 16]};
        if (trace && (bb_valid[c] === 1'b1 || value !== bb_hold[c]))
          $display("%0t channel %0d baseband %h valid %b at time %0d", $realtime, c, value, bb_valid[c], dsp_time);

        // samples whose time has passed were never presented
        line = seen < bb_count[c][dsp_epoch] ? bb_mem[bb_first[c][dsp_epoch] + seen] : '1;
        if (seen < bb_count[c][dsp_epoch] && line[76] && dsp_time >= 0 && longint'(line[63:32]) < dsp_time) begin
          fail($sformatf("channel %0d: baseband sample %h due at time %0d was not presented", c, line[31:0],
            line[63:32]));
          seen++;
          line = seen < bb_count[c][dsp_epoch] ? bb_mem[bb_first[c][dsp_epoch] + seen] : '1;
        end

        // A change of the held value can follow a command, so only its value and order are known.
        if ($isunknown(bb_valid[c]))
          fail($sformatf("bb_valid[%0d] unknown", c));
        else if (bb_valid[c]) begin
          bb_total <= bb_total + 1;
          if (seen < bb_count[c][dsp_epoch] && !line[76]) begin
            fail($sformatf("channel %0d: held baseband %h was never presented", c, line[31:0]));
            seen++;
            line = seen < bb_count[c][dsp_epoch] ? bb_mem[bb_first[c][dsp_epoch] + seen] : '1;
          end
          if (seen >= bb_count[c][dsp_epoch])
            fail($sformatf("channel %0d: unexpected baseband sample %h at time %0d", c, value, dsp_time));
          else begin
            if (value !== line[31:0] || dsp_time[31:0] !== line[63:32])
              fail($sformatf("channel %0d baseband %0d: got %h at time %0d, expected %h at time %0d", c, seen,
                value, dsp_time, line[31:0], line[63:32]));
            seen++;
          end
          bb_hold[c] <= line[31:0];
          bb_armed[c] <= 1'b1;
        end else if (bb_armed[c] && value !== bb_hold[c]) begin
          if (seen < bb_count[c][dsp_epoch] && !line[76] && value === line[31:0]) begin
            seen++;
            bb_hold[c] <= line[31:0];
          end else
            fail($sformatf("channel %0d: baseband changed to %h at time %0d with bb_valid low, held %h", c, value,
              dsp_time, bb_hold[c]));
        end
        bb_seen[c] <= seen;
      end
    end
  end

  // expected answers
  logic [31:0] answer_word [$];
  int answer_flags [$];
  longint answer_since [$];

  // report monitor and rpt_ready
  int rpt_mode = R_LOW;
  int cut_position = 0;
  int cut_kind = 0;
  logic [31:0] packet [0:272];
  int packet_position = 0;
  int packet_length = 0;
  bit packet_cut = 1'b0;
  bit cut_next = 1'b0;
  int rpt_epoch = -1;
  int resets_seen = 0;
  int peaks_seen [0:MAX_EPOCHS-1];
  int delivered [0:255];
  int previous_seq [longint];
  bit relaxed [longint];
  int latency_seen [0:N-1];
  int figure_loop = -1;
  int figure_acq = -1;
  real snr_target = 0.0;
  real snr_tolerance = 0.0;
  logic [31:0] rpt_noise = 32'h6A09_E667;

  initial begin
    for (int e = 0; e < MAX_EPOCHS; e++)
      peaks_seen[e] = 0;
    for (int k = 0; k < 256; k++)
      delivered[k] = 0;
    for (int c = 0; c < N; c++)
      latency_seen[c] = 0;
  end

  function automatic bit is_fill(input logic [31:0] word);
    return word === 32'hFF00_0000;
  endfunction

  task automatic drop_answer();
    if (answer_word.size() > 0) begin
      void'(answer_word.pop_front());
      void'(answer_flags.pop_front());
      void'(answer_since.pop_front());
    end
  endtask

  task automatic check_answer(input logic [31:0] word);
    logic [31:0] expected;
    int flags;
    longint since;
    if (answer_word.size() == 0) begin
      fail($sformatf("unexpected answer word %h", word));
      return;
    end
    expected = answer_word.pop_front();
    flags = answer_flags.pop_front();
    since = answer_since.pop_front();
    if ((flags & X_TIME) != 0) begin
      if (longint'(word) < (since & 64'hFFFF_FFFF) || longint'(word) > (dsp_time & 64'hFFFF_FFFF))
        fail($sformatf("time register read %0d outside %0d to %0d", word, since, dsp_time));
    end else if ((flags & X_ANY) == 0 && word !== expected)
      fail($sformatf("answer word %h, expected %h", word, expected));
    if ((flags & X_FIGURE_LOOP) != 0) begin
      int channel;
      channel = (flags >> 8) & 255;
      if (channel < N && int'(word) < latency_seen[channel])
        fail($sformatf("LATENCY_MAX %0d below the largest delivered loop report latency %0d", word,
          latency_seen[channel]));
      if (channel < N)
        latency_seen[channel] = 0;
      if (int'(word) > figure_loop)
        figure_loop = int'(word);
    end
    if ((flags & X_FIGURE_ACQ) != 0 && int'(word) > figure_acq)
      figure_acq = int'(word);
    if ((flags & X_BOUND) != 0 && word > 32'd16)
      fail($sformatf("loop update latency %0d over 16 cycles", word));
  endtask

  task automatic check_periodic(input int count);
    logic [7:0] kind;
    int channel;
    int seq;
    int dropped;
    longint key;
    longint stream;
    int gap;
    kind = packet[0][31:24];
    seq = int'(packet[0][15:0]);
    channel = int'(packet[1][31:24]);
    dropped = int'(packet[1][23:16]);
    if (packet[0][23:16] != 8'd5) begin
      fail($sformatf("periodic report %h with length %0d", kind, packet[0][23:16]));
      return;
    end
    key = record_key(rpt_epoch, int'(kind), channel, seq);
    if (!record_at.exists(key)) begin
      fail($sformatf("report %h channel %0d sequence %0d is not in the model's list (epoch %0d)", kind, channel,
        seq, rpt_epoch));
      return;
    end
    for (int k = 0; k < count; k++) begin
      logic [31:0] expected;
      logic [31:0] got;
      expected = rpt_mem[record_at[key] + k];
      got = packet[k];
      if (k == 1) begin
        expected[23:16] = 8'd0;
        got[23:16] = 8'd0;
      end
      if (packet_cut && is_fill(packet[k]))
        break;
      if (got !== expected)
        fail($sformatf("report %h sequence %0d word %0d: got %h, expected %h", kind, seq, k, packet[k],
          rpt_mem[record_at[key] + k]));
    end

    // sequence and dropped count
    stream = record_key(rpt_epoch, int'(kind), channel, 0);
    if (!previous_seq.exists(stream))
      previous_seq[stream] = -1;
    gap = seq - previous_seq[stream] - 1;
    if (gap < 0)
      fail($sformatf("report %h sequence %0d after %0d", kind, seq, previous_seq[stream]));
    else if (relaxed.exists(stream) && relaxed[stream]) begin
      if (dropped > gap)
        fail($sformatf("report %h sequence %0d counts %0d dropped, at most %0d possible", kind, seq, dropped, gap));
    end else if (dropped != (gap > 255 ? 255 : gap))
      fail($sformatf("report %h sequence %0d counts %0d dropped, expected %0d", kind, seq, dropped, gap));
    relaxed[stream] = 1'b0;
    previous_seq[stream] = seq;
    if (kind == RPT_LOOP && channel < N && int'(packet[1][7:0]) > latency_seen[channel])
      latency_seen[channel] = int'(packet[1][7:0]);
    if (kind == RPT_LOOP && !packet_cut && packet[1][7:0] > 8'd16)
      fail($sformatf("loop report %0d: latency %0d over 16 cycles", seq, packet[1][7:0]));

    // split-symbol estimate against the signal's known symbol SNR
    if (kind == RPT_SNR && snr_target > 0.0 && !packet_cut) begin
      real sum_sq;
      real diff_sq;
      real estimate;
      sum_sq = real'({packet[3], packet[2]});
      diff_sq = real'({packet[5], packet[4]});
      estimate = diff_sq > 0.0 ? (sum_sq - diff_sq) / diff_sq : 1.0e30;
      $display("SNR report %0d: estimate %0.3f, signal %0.3f", seq, estimate, snr_target);
      if (estimate < snr_target * (1.0 - snr_tolerance) || estimate > snr_target * (1.0 + snr_tolerance))
        fail($sformatf("SNR estimate %0.3f outside %0.0f%% of %0.3f", estimate, 100.0 * snr_tolerance,
          snr_target));
    end
  endtask

  task automatic finish_packet();
    logic [7:0] kind;
    int count;
    bit filling;
    kind = packet[0][31:24];
    count = packet_length + 1;
    delivered[kind] = delivered[kind] + 1;

    // a cut report may end in fill words, and only in them
    filling = 1'b0;
    for (int k = 1; k < count; k++) begin
      if (is_fill(packet[k]))
        filling = 1'b1;
      else if (filling)
        fail($sformatf("report %h word %0d after fill words", kind, k));
    end
    if (filling && !packet_cut)
      fail($sformatf("fill words in report %h that no reset cut", kind));

    if (kind == RPT_ACK || kind == RPT_READ_DATA || kind == RPT_ERROR) begin
      for (int k = 0; k < count; k++)
        if (packet_cut && is_fill(packet[k]))
          drop_answer();
        else
          check_answer(packet[k]);
    end else if (kind == RPT_RESET) begin
      if (packet[0] !== {RPT_RESET, 24'h0})
        fail($sformatf("RESET report header %h", packet[0]));
      resets_seen++;
      rpt_epoch++;
      if (resets_seen > resets_released)
        fail("RESET report without a DSP reset");
    end else if (kind == RPT_LOOP || kind == RPT_SNR)
      check_periodic(count);
    else if (kind == RPT_PEAKS) begin
      longint key;
      int channel;
      channel = int'(packet[0][15:8]);
      key = record_key(rpt_epoch, int'(RPT_PEAKS), channel, peaks_seen[rpt_epoch < 0 ? 0 : rpt_epoch]);
      if (!record_at.exists(key))
        fail($sformatf("PEAKS report %0d of channel %0d is not in the model's list", peaks_seen[rpt_epoch], channel));
      else
        for (int k = 0; k < count; k++)
          if (packet[k] !== rpt_mem[record_at[key] + k] && !(packet_cut && is_fill(packet[k])))
            fail($sformatf("PEAKS word %0d: got %h, expected %h", k, packet[k], rpt_mem[record_at[key] + k]));
      if (rpt_epoch >= 0)
        peaks_seen[rpt_epoch]++;
    end else
      fail($sformatf("report header %h of unknown type", packet[0]));
    packet_position = 0;
    packet_cut = 1'b0;
  endtask

  int dsp_reset_edges = 0;

  // fabric_clk edges since dsp_rst_n last fell, counted up to 4
  int dsp_fall_edges = 4;

  always @(negedge dsp_rst_n)
    dsp_fall_edges = 0;

  always @(posedge fabric_clk) begin
    rpt_noise <= {rpt_noise[30:0], rpt_noise[31] ^ rpt_noise[21] ^ rpt_noise[1] ^ rpt_noise[0]};
    scan_in <= rpt_noise[7:0];

    // port levels
    // cmd_ready changes only at fabric_clk edges, so a DSP reset reaches it through the fabric side's synchronizer
    // and it may still be high at the first two edges after dsp_rst_n falls
    if (started && (!fabric_rst_n || (!dsp_rst_n && dsp_reset_edges >= 2)) && cmd_ready !== 1'b0)
      fail($sformatf("cmd_ready %b while a domain is in reset", cmd_ready));
    dsp_reset_edges = dsp_rst_n ? 0 : dsp_reset_edges + 1;

    // The report framer may still take a header from the FIFO at the first two edges after dsp_rst_n falls, and
    // the reset can then cut that packet, so a header on the port at the first three edges may be padded
    if (dsp_fall_edges < 4)
      dsp_fall_edges = dsp_fall_edges + 1;
    if (started && dsp_fall_edges <= 3 && dsp_fall_edges >= 1 && rpt_valid === 1'b1 && packet_position == 0
        && fabric_rst_n)
      cut_next = 1'b1;
    if (started && !fabric_rst_n && rpt_valid !== 1'b0)
      fail($sformatf("rpt_valid %b during fabric reset", rpt_valid));
    if (started && scan_out !== 8'h00)
      fail($sformatf("scan_out %h with scan_en low", scan_out));
    if (resets_released > 0 && fabric_rst_n && dsp_rst_n) begin
      if ($isunknown(cmd_ready))
        fail("cmd_ready unknown");
      if ($isunknown(rpt_valid))
        fail("rpt_valid unknown");
      else if (rpt_valid && $isunknown(rpt_data))
        fail("rpt_data unknown with rpt_valid high");
    end

    // take a word
    if (fabric_rst_n && rpt_valid === 1'b1 && rpt_ready) begin
      if (trace)
        $display("%0t report word %h", $realtime, rpt_data);
      packet[packet_position] = rpt_data;
      if (packet_position == 0) begin
        packet_length = int'(rpt_data[23:16]);
        packet_cut = cut_next;
        cut_next = 1'b0;
      end
      packet_position++;
      if (rpt_mode == R_CUT && packet_position == cut_position && packet_length >= cut_position
          && (cut_kind == 0 || int'(packet[0][31:24]) == cut_kind)) begin
        rpt_mode = R_LOW;
      end
      if (packet_position == packet_length + 1)
        finish_packet();
    end

    case (rpt_mode)
      R_LOW: rpt_ready <= 1'b0;
      R_HIGH: rpt_ready <= 1'b1;
      R_RANDOM: rpt_ready <= rpt_noise[5] | rpt_noise[9];
      default: rpt_ready <= 1'b1;
    endcase
  end

  // command driver
  // The script hands its words to this block. A task that resumes on a clock edge can run after that edge's
  // register updates, so it must not drive the port itself.
  logic [31:0] cmd_queue [$];
  int cmd_taken = 0;
  int cmd_gap = 0;
  bit cmd_busy = 1'b0;
  bit cmd_ready_before = 1'b0;
  bit first_after_reset = 1'b0;

  always @(posedge fabric_clk) begin
    gap_noise <= {gap_noise[30:0], gap_noise[31] ^ gap_noise[21] ^ gap_noise[1] ^ gap_noise[0]};
    if (!fabric_rst_n) begin
      cmd_valid <= 1'b0;
      cmd_busy = 1'b0;
    end else begin
      if (cmd_busy && cmd_ready === 1'b1) begin
        if (first_after_reset && cmd_ready_before)
          fail("the first command word after a reset was not taken in the first cycle of cmd_ready");
        first_after_reset = 1'b0;
        void'(cmd_queue.pop_front());
        cmd_taken = cmd_taken + 1;
        cmd_busy = 1'b0;
        cmd_gap = gap_mode > 0 ? int'(gap_noise[7:0]) % (gap_mode + 1) : 0;
      end
      if (!cmd_busy && cmd_queue.size() > 0 && cmd_gap == 0) begin
        cmd_valid <= 1'b1;
        cmd_data <= cmd_queue[0];
        cmd_busy = 1'b1;
      end else if (!cmd_busy) begin
        cmd_valid <= 1'b0;
        cmd_data <= gap_noise;
        if (cmd_gap > 0)
          cmd_gap = cmd_gap - 1;
      end
    end
    cmd_ready_before = cmd_ready === 1'b1;
  end

  task automatic send_word(input logic [31:0] word);
    int target;
    if (trace)
      $display("%0t command word %h", $realtime, word);
    target = cmd_taken + cmd_queue.size() + 1;
    cmd_queue.push_back(word);
    wait (cmd_taken >= target);
  endtask

  task automatic wait_answers();
    while (answer_word.size() > 0)
      @(posedge fabric_clk);
  endtask

  // command script
  initial begin : script
    logic [7:0] op;
    logic [23:0] argument;
    logic [31:0] data;
    wait (started);
    wait (dsp_rst_n && fabric_rst_n);
    @(posedge fabric_clk);
    rpt_mode = R_HIGH;
    forever begin
      op = cmd_mem[script_position][63:56];
      argument = cmd_mem[script_position][55:32];
      data = cmd_mem[script_position][31:0];
      script_position++;
      case (op)
        S_END:
          break;
        S_SEND:
          send_word(data);
        S_QUEUE:
          cmd_queue.push_back(data);
        S_EXPECT: begin
          answer_word.push_back(data);
          answer_flags.push_back(int'(argument));
          answer_since.push_back(dsp_time);
        end
        S_WAIT_ANSWERS:
          wait_answers();
        S_WAIT_DSP: begin
          if (argument[0] && dsp_time > longint'(data))
            fail($sformatf("script behind its schedule: time %0d at a step planned for %0d", dsp_time, data));
          while (dsp_time < longint'(data))
            @(posedge fabric_clk);
        end
        S_WAIT_FABRIC:
          repeat (data) @(posedge fabric_clk);
        S_RPT_READY:
          rpt_mode = int'(data);
        S_CMD_GAPS:
          gap_mode = int'(data);
        S_DSP_RESET: begin
          if (answer_word.size() > 0)
            fail("DSP reset with answers outstanding");
          #3.1;
          dsp_rst_n = 1'b0;

          // a header already on the port belongs to a packet that the framer may pad
          if (packet_position > 0)
            packet_cut = 1'b1;
          else if (rpt_valid === 1'b1)
            cut_next = 1'b1;

          // A word taken at the first two fabric_clk edges after the fall is lost with the FIFO, so the script
          // goes on after those edges even when the reset is shorter
          fork
            begin
              #(dsp_period * data);
              @(negedge dsp_clk);
              dsp_rst_n = 1'b1;
            end
            repeat (2) @(posedge fabric_clk);
          join
          first_after_reset = 1'b1;
          @(posedge fabric_clk);
        end
        S_FABRIC_RESET: begin
          longint stream;
          if (answer_word.size() > 0)
            fail("fabric reset with answers outstanding");
          #4.3;
          fabric_rst_n = 1'b0;
          packet_position = 0;
          packet_cut = 1'b0;
          cut_next = 1'b0;
          for (int c = 0; c < N; c++) begin
            relaxed[record_key(rpt_epoch, int'(RPT_LOOP), c, 0)] = 1'b1;
            relaxed[record_key(rpt_epoch, int'(RPT_SNR), c, 0)] = 1'b1;
          end
          #(FABRIC_PERIOD * data);
          @(negedge fabric_clk);
          fabric_rst_n = 1'b1;
          first_after_reset = 1'b1;
        end
        S_RPT_CUT: begin
          cut_kind = int'(argument);
          cut_position = int'(data);
          rpt_mode = R_CUT;
          while (rpt_mode == R_CUT)
            @(posedge fabric_clk);
        end
        S_SEND_TIME: begin
          longint tag;
          tag = dsp_time + longint'(signed'(data));
          send_word(argument[0] ? {16'h0, tag[47:32]} : tag[31:0]);
        end
        S_WAIT_COUNT:
          while (delivered[argument[7:0]] < int'(data))
            @(posedge fabric_clk);
        S_TIMEOUT:
          deadline = $realtime + 1000.0 * data;
        S_NOTE:
          $display("%0t step %0d: DSP time %0d", $realtime, data, dsp_time);
        S_SNR_TARGET: begin
          snr_target = real'(data) / 1000.0;
          snr_tolerance = real'(argument) / 100.0;
        end
        default: begin
          fail($sformatf("unknown script operation %h at line %0d", op, script_position - 1));
          break;
        end
      endcase
    end

    // drain and final checks
    rpt_mode = R_HIGH;
    wait_answers();
    while (if_mem[if_position][79:76] == 4'h0)
      @(posedge fabric_clk);
    repeat (400) @(posedge fabric_clk);
    while (rpt_valid === 1'b1 || packet_position != 0)
      repeat (50) @(posedge fabric_clk);
    final_checks();
  end

  task automatic final_checks();
    int epoch;
    epoch = dsp_epoch;
    if (resets_seen != resets_released)
      fail($sformatf("%0d RESET reports for %0d DSP reset releases", resets_seen, resets_released));
    if (answer_word.size() != 0)
      fail($sformatf("%0d answer words never arrived", answer_word.size()));
    for (int c = 0; c < N; c++) begin
      if (epoch >= 0 && epoch < MAX_EPOCHS && bb_seen[c] != bb_count[c][epoch])
        fail($sformatf("channel %0d: %0d of %0d baseband samples", c, bb_seen[c], bb_count[c][epoch]));
      foreach (last_seq[key]) begin
        int kind;
        int key_epoch;
        key_epoch = int'(key[47:40]);
        kind = int'(key[39:32]);
        if (int'(key[31:24]) == c && key_epoch == epoch) begin
          if (kind == int'(RPT_PEAKS)) begin
            if (peaks_seen[epoch] != (last_seq[key] & 32'hFFFF))
              fail($sformatf("%0d PEAKS reports, expected %0d", peaks_seen[epoch], last_seq[key] & 32'hFFFF));
          end else begin
            int last;
            int least;
            int seen;

            // The last reports of a dense stream can be dropped, so only a floor is known.
            last = last_seq[key] & 32'hFFFF;
            least = last_seq[key] >>> 16;
            seen = previous_seq.exists(key) ? previous_seq[key] : -1;
            if (seen < least || seen > last)
              fail($sformatf("report %h channel %0d: last sequence %0d, expected %0d to %0d", kind, c, seen, least,
                last));
          end
        end
      end
    end
    if (figure_loop >= 0)
      $display("FIGURE loop_update_cycles %0d", figure_loop);
    if (figure_acq >= 0)
      $display("FIGURE acq_block_cycles %0d", figure_acq);
    $display("%0d baseband samples, %0d answers, %0d LOOP, %0d SNR and %0d PEAKS reports checked", bb_total,
      delivered[RPT_ACK] + delivered[RPT_READ_DATA] + delivered[RPT_ERROR], delivered[RPT_LOOP], delivered[RPT_SNR],
      delivered[RPT_PEAKS]);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

endmodule
