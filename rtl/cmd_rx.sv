// Command decoder: reads the command FIFO word by word and runs one command at a time.
// The header is checked for length, opcode and the per-opcode length and argument rules. A bad packet is drained
// and answered with an error, and a good one is handed to the registers one payload word at a time as an
// operation, with the register or table address already counted up. After the last operation the decoder holds the answer until the report side has sent it. A fabric
// reset drops a command that was only partly received.
module cmd_rx
  import trk_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_active,

  input  logic        in_valid,
  input  logic [31:0] in_data,
  output logic        in_ready,

  output logic        op_valid,
  output logic [7:0]  op_opcode,
  output logic [15:0] op_argument,
  output logic [15:0] op_address,
  output logic [3:0]  op_index,
  output logic [31:0] op_data,
  input  logic        op_done,
  input  logic [7:0]  op_error,
  input  logic [31:0] op_rdata,

  output logic        answer_valid,
  output logic [7:0]  answer_type,
  output logic [15:0] answer_argument,
  output logic        answer_long,
  output logic [31:0] answer_data,
  input  logic        answer_done,
  output logic        error_issued
);

  typedef enum logic [2:0] {
    HEADER,
    PAYLOAD,
    OPERATE,
    DRAIN,
    ANSWER
  } state_t;

  localparam logic [15:0] CHANNEL_BASE = 16'h0100;
  localparam logic [15:0] CHANNEL_END = CHANNEL_BASE + 16'(64 * NUM_CHANNELS);

  state_t      state;
  logic [7:0]  remaining;
  logic [7:0]  error_code;
  logic        link_lost;

  logic [7:0]  header_opcode;
  logic [7:0]  header_length;
  logic [15:0] header_argument;
  logic [7:0]  header_error;
  logic        is_read;
  logic        last_word;

  assign header_opcode = in_data[31:24];
  assign header_length = in_data[23:16];
  assign header_argument = in_data[15:0];

  // WRITE_REG must name writable registers only, SCRATCH alone or a run of channel registers
  function automatic logic write_range_ok(input logic [15:0] first, input logic [7:0] count);
    logic [7:0] last_offset;
    last_offset = 8'(first[5:0]) + count - 8'd1;
    if (first == 16'h0004) begin
      return count == 8'd1;
    end
    return first >= CHANNEL_BASE && first < CHANNEL_END && last_offset <= 8'h0A;
  endfunction

  function automatic logic read_address_ok(input logic [15:0] address);
    if (address <= 16'h000C) begin
      return 1'b1;
    end
    if (address >= CHANNEL_BASE && address < CHANNEL_END) begin
      return address[5:0] <= 6'h0A || (address[5:0] >= 6'h10 && address[5:0] <= 6'h16) || address[5:0] == 6'h18;
    end
    return 1'b0;
  endfunction

  // header checks, length first, then opcode, then arguments
  always_comb begin
    header_error = 8'd0;
    if (header_length > 8'(MAX_PAYLOAD)) begin
      header_error = ERR_LENGTH;
    end else begin
      case (header_opcode)
        OP_WRITE_REG: begin
          if (header_length == 8'd0 || !write_range_ok(header_argument, header_length)) begin
            header_error = ERR_ARGUMENT;
          end
        end
        OP_READ_REG: begin
          if (header_length != 8'd0 || !read_address_ok(header_argument)) begin
            header_error = ERR_ARGUMENT;
          end
        end
        OP_PREDICT: begin
          if (header_length != 8'd8 || header_argument >= 16'(NUM_CHANNELS)) begin
            header_error = ERR_ARGUMENT;
          end
        end
        OP_TWIDDLE_WRITE: begin
          if (header_length == 8'd0 || header_length > 8'd8 || header_argument > 16'd255
              || header_argument + 16'(header_length) > 16'd256) begin
            header_error = ERR_ARGUMENT;
          end
        end
        OP_TWIDDLE_READ: begin
          if (header_length != 8'd0 || header_argument > 16'd255) begin
            header_error = ERR_ARGUMENT;
          end
        end
        OP_ACQ_START: begin
          if (header_length != 8'd1 || header_argument >= 16'(NUM_CHANNELS)) begin
            header_error = ERR_ARGUMENT;
          end
        end
        OP_SPECTRUM_READ: begin
          if (header_length != 8'd0 || header_argument > 16'd1023) begin
            header_error = ERR_ARGUMENT;
          end
        end
        default: begin
          header_error = ERR_OPCODE;
        end
      endcase
    end
  end

  // FIFO side
  always_comb begin
    case (state)
      HEADER: in_ready = 1'b1;
      PAYLOAD: in_ready = ~link_lost;
      DRAIN: in_ready = ~link_lost;
      default: in_ready = 1'b0;
    endcase
  end

  assign last_word = remaining <= 8'd1;
  assign op_valid = state == OPERATE;

  // sequencing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= HEADER;
      remaining <= '0;
      error_code <= '0;
      link_lost <= 1'b0;
      op_opcode <= '0;
      op_argument <= '0;
      op_address <= '0;
      op_index <= '0;
      op_data <= '0;
    end else begin
      if (!link_active) begin
        link_lost <= 1'b1;
      end

      case (state)
        HEADER: begin
          link_lost <= ~link_active;
          if (in_valid) begin
            op_opcode <= header_opcode;
            op_argument <= header_argument;
            op_address <= header_argument;
            op_index <= '0;
            remaining <= header_length;
            error_code <= header_error;
            if (header_error != 8'd0) begin
              state <= header_length == 8'd0 ? ANSWER : DRAIN;
            end else if (header_length == 8'd0) begin
              state <= OPERATE;
            end else begin
              state <= PAYLOAD;
            end
          end
        end

        PAYLOAD: begin
          if (link_lost) begin
            state <= HEADER;
          end else if (in_valid) begin
            op_data <= in_data;
            state <= OPERATE;
          end
        end

        OPERATE: begin
          if (op_done) begin
            if (error_code == 8'd0) begin
              error_code <= op_error;
            end
            if (is_read) begin
              op_data <= op_rdata;
            end
            op_index <= op_index + 4'd1;
            op_address <= op_address + 16'd1;
            remaining <= last_word ? 8'd0 : remaining - 8'd1;
            state <= last_word ? ANSWER : PAYLOAD;
          end
        end

        DRAIN: begin
          if (link_lost) begin
            state <= HEADER;
          end else if (in_valid) begin
            remaining <= remaining - 8'd1;
            if (last_word) begin
              state <= ANSWER;
            end
          end
        end

        ANSWER: begin
          if (answer_done) begin
            state <= HEADER;
          end
        end

        default: begin
          state <= HEADER;
        end
      endcase
    end
  end

  // answer
  assign is_read = op_opcode == OP_READ_REG || op_opcode == OP_TWIDDLE_READ || op_opcode == OP_SPECTRUM_READ;

  always_comb begin
    answer_valid = state == ANSWER;
    if (error_code != 8'd0) begin
      answer_type = RPT_ERROR;
      answer_argument = {8'h00, op_opcode};
      answer_long = 1'b1;
      answer_data = {24'h000000, error_code};
    end else if (is_read) begin
      answer_type = RPT_READ_DATA;
      answer_argument = op_argument;
      answer_long = 1'b1;
      answer_data = op_data;
    end else begin
      answer_type = RPT_ACK;
      answer_argument = {8'h00, op_opcode};
      answer_long = 1'b0;
      answer_data = op_data;
    end
  end

  assign error_issued = answer_valid & answer_done & (error_code != 8'd0);

endmodule
