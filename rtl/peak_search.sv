// Strongest bins of the spectrum, kept as a sorted list of eight entries.
// Bins arrive one a cycle in increasing order, each read from its spectrum bank's read data register. A bin enters
// the list ahead of the first entry that is empty or weaker, so an equal power never passes an earlier, lower bin.
// Only the first count entries take bins. The clear at the start of a run zeroes all eight, so the entries beyond
// count read 0 at the end. Each entry sits behind a clock gate of its own that opens only for the edges that load it.
module peak_search
  import trk_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_enable,
  input  logic                          clear,
  input  logic [3:0]                    count,
  input  logic                          candidate_valid,
  input  logic [9:0]                    candidate_index,
  input  logic [1:0][63:0]              spec_data,
  output logic [MAX_PEAKS-1:0][9:0]     index,
  output logic [MAX_PEAKS-1:0][31:0]    power
);

  logic [MAX_PEAKS-1:0] filled;
  logic [MAX_PEAKS-1:0] used;
  logic [MAX_PEAKS-1:0] beaten;
  logic [MAX_PEAKS-1:0] moved;
  logic [MAX_PEAKS-1:0] load;
  logic [MAX_PEAKS-1:0][9:0]  index_above;
  logic [MAX_PEAKS-1:0][31:0] power_above;
  logic [63:0]          word;
  logic [31:0]          candidate_power;
  logic [9:0]           new_index;
  logic [31:0]          new_power;
  logic [MAX_PEAKS-1:0] entry_clk;

  // candidate from its bank and half
  assign word = spec_data[candidate_index[0]];
  assign candidate_power = candidate_index[9] ? word[63:32] : word[31:0];

  always_comb begin
    for (int e = 0; e < MAX_PEAKS; e++) begin
      used[e] = (4'(e) < count);
      beaten[e] = candidate_valid & used[e] & (~filled[e] | (candidate_power > power[e]));
    end
  end

  // occupancy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filled <= '0;
    end else if (clear) begin
      filled <= '0;
    end else if (candidate_valid) begin
      filled <= {filled[MAX_PEAKS-2:0], 1'b1} & used;
    end
  end

  // entries below the insertion point move down by one; a clear loads zeros everywhere
  assign moved = clear ? '0 : {beaten[MAX_PEAKS-2:0], 1'b0} & used;
  assign load = clear ? '1 : beaten;
  assign new_index = clear ? '0 : candidate_index;
  assign new_power = clear ? '0 : candidate_power;
  assign index_above = {index[MAX_PEAKS-2:0], 10'd0};
  assign power_above = {power[MAX_PEAKS-2:0], 32'd0};

  // entry registers, one gate each
  for (genvar e = 0; e < MAX_PEAKS; e++) begin : gen_entry
    clk_gate u_entry_gate (
      .clk_in(clk),
      .enable(moved[e] | load[e]),
      .test_enable(test_enable),
      .clk_out(entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      if (moved[e]) begin
        index[e] <= index_above[e];
        power[e] <= power_above[e];
      end else if (load[e]) begin
        index[e] <= new_index;
        power[e] <= new_power;
      end
    end
  end

endmodule
