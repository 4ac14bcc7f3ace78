// Asynchronous FIFO of eight flop words between two clock domains.
// Each side keeps a binary and a Gray pointer, and the Gray pointer steps one code per word, so the other side
// samples it through a synchronizer and compares Gray codes for full and empty. The resets given here are the
// link resets of each side. Each follows its own domain's reset at once and the other domain's reset through a
// synchronizer on its own clock, so each side is cleared, and its ready or valid level falls, only at an edge of its
// own clock outside its own reset. Both sides are cleared for every reset of either domain, and no reset can make a
// stale word look new.
module cdc_fifo #(
  parameter int WIDTH = 32,
  parameter bit GATE_ON_PUSH = 1'b0
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             test_enable,
  input  logic             wr_valid,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_ready,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data,
  input  logic             rd_ready
);

  localparam int DEPTH = 8;

  function automatic logic [3:0] to_gray(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [3:0] from_gray(input logic [3:0] gray);
    logic [3:0] value;
    value[3] = gray[3];
    for (int i = 2; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  logic [DEPTH-1:0][WIDTH-1:0] store;

  logic [3:0] wr_bin;
  logic [3:0] wr_gray;
  logic [3:0] rd_bin;
  logic [3:0] rd_gray;

  logic [3:0] rd_gray_meta;
  logic [3:0] rd_gray_wr;
  logic [3:0] wr_gray_meta;
  logic [3:0] wr_gray_rd;

  logic full;
  logic empty;
  logic push;
  logic pop;
  logic [3:0] wr_bin_next;
  logic [3:0] rd_bin_next;

  // write side
  assign full = (wr_gray == {~rd_gray_wr[3:2], rd_gray_wr[1:0]});
  assign wr_ready = wr_rst_n & ~full;
  assign push = wr_valid & wr_ready;
  assign wr_bin_next = wr_bin + 4'd1;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin <= '0;
      wr_gray <= '0;
    end else if (push) begin
      wr_bin <= wr_bin_next;
      wr_gray <= to_gray(wr_bin_next);
    end
  end

  // One gate per word. The command FIFO's wr_valid comes straight from the cmd_valid port, so there the gate opens
  // on wr_ready at the word rather than on push, which keeps the port away from the gate latches. The word under
  // the write pointer then stays clocked while the FIFO is not full. A FIFO whose writer is a register opens on
  // push (GATE_ON_PUSH).
  for (genvar w = 0; w < DEPTH; w++) begin : gen_word
    logic store_open;
    logic store_clk;

    assign store_open = (GATE_ON_PUSH ? push : wr_ready) & (wr_bin[2:0] == 3'(w));

    clk_gate u_store_gate (
      .clk_in(wr_clk),
      .enable(store_open),
      .test_enable(test_enable),
      .clk_out(store_clk)
    );

    always_ff @(posedge store_clk) begin
      if (push && wr_bin[2:0] == 3'(w)) begin
        store[w] <= wr_data;
      end
    end
  end

  // read side
  assign empty = (rd_gray == wr_gray_rd);
  assign rd_valid = rd_rst_n & ~empty;
  assign rd_data = store[rd_bin[2:0]];
  assign pop = rd_valid & rd_ready;
  assign rd_bin_next = rd_bin + 4'd1;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin <= '0;
      rd_gray <= '0;
    end else if (pop) begin
      rd_bin <= rd_bin_next;
      rd_gray <= to_gray(rd_bin_next);
    end
  end

  // pointer synchronizers
  sync_2ff #(.WIDTH(4)) u_rd_gray_sync (
    .clk(wr_clk),
    .rst_n(wr_rst_n),
    .d(rd_gray),
    .q(rd_gray_meta)
  );

  sync_2ff #(.WIDTH(4)) u_wr_gray_sync (
    .clk(rd_clk),
    .rst_n(rd_rst_n),
    .d(wr_gray),
    .q(wr_gray_meta)
  );

  // A third flop makes each pointer arrive one edge after the link reset level in the other domain, so the level
  // always blocks the side before a pointer that a reset cleared can reach it.
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      rd_gray_wr <= '0;
    end else begin
      rd_gray_wr <= rd_gray_meta;
    end
  end

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      wr_gray_rd <= '0;
    end else begin
      wr_gray_rd <= wr_gray_meta;
    end
  end

  // Gray pointers step one bit per source edge
  always_ff @(posedge wr_clk) begin
    if (push) begin
      assert ($countones(wr_gray ^ to_gray(wr_bin_next)) == 1);
    end
  end

  always_ff @(posedge rd_clk) begin
    if (pop) begin
      assert ($countones(rd_gray ^ to_gray(rd_bin_next)) == 1);
    end
  end

  // no side ever sees more than eight words in flight
  always_ff @(posedge wr_clk) begin
    if (wr_rst_n) begin
      assert (4'(wr_bin - from_gray(rd_gray_wr)) <= 4'(DEPTH));
    end
  end

  always_ff @(posedge rd_clk) begin
    if (rd_rst_n) begin
      assert (4'(from_gray(wr_gray_rd) - rd_bin) <= 4'(DEPTH));
    end
  end

endmodule
