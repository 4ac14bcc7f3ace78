// Command access to the twiddle table and the spectrum banks.
// A request is a level held until its one-cycle ack. It is issued in a cycle in which the engine leaves the memory
// free, loads the memory's input registers at that edge, and its read data is taken from the memory's read data
// register two edges later, together with the ack. A spectrum write has no effect but is acknowledged.
module acq_access
  import trk_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  mem_req_t         mem,
  input  logic             twiddle_free,
  input  logic [1:0]       spectrum_free,
  input  logic [31:0]      twiddle_data,
  input  logic [1:0][63:0] spec_data,
  output logic             issue_twiddle,
  output logic             issue_spectrum,
  output mem_rsp_t         mem_rsp
);

  logic        free;
  logic        issue;
  logic [1:0]  phase;
  logic        ack;
  logic [31:0] rdata;
  logic        space;
  logic        bank;
  logic        half;
  logic [63:0] spectrum_word;

  assign free = (mem.space == MEM_TWIDDLE) ? twiddle_free : spectrum_free[mem.addr[0]];
  assign issue = mem.req & ~ack & (phase == 2'd0) & free;
  assign issue_twiddle = issue & (mem.space == MEM_TWIDDLE);
  assign issue_spectrum = issue & (mem.space == MEM_SPECTRUM) & ~mem.write;

  // issue, memory edge, read data register, ack
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      ack <= 1'b0;
    end else begin
      ack <= (phase == 2'd3);
      if (issue) begin
        phase <= 2'd1;
      end else if (phase != 2'd0) begin
        phase <= phase + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      space <= mem.space;
      bank <= mem.addr[0];
      half <= mem.addr[9];
    end
  end

  // response
  assign spectrum_word = spec_data[bank];

  always_ff @(posedge clk) begin
    if (phase == 2'd3) begin
      if (space == MEM_TWIDDLE) begin
        rdata <= twiddle_data;
      end else if (half) begin
        rdata <= spectrum_word[63:32];
      end else begin
        rdata <= spectrum_word[31:0];
      end
    end
  end

  assign mem_rsp.ack = ack;
  assign mem_rsp.rdata = rdata;

endmodule
