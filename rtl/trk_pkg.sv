// Sizes, opcodes and unit interfaces of the tracking receiver core
package trk_pkg;

  // sizing
  localparam int NUM_CHANNELS = 1;

  // word widths
  localparam int SAMPLE_W = 16;
  localparam int TIME_W = 48;
  localparam int NCO_W = 48;
  localparam int NCO_FRAC_W = 24;
  localparam int CORR_W = NCO_W + NCO_FRAC_W;
  localparam int ERR_W = 24;
  localparam int GAIN_W = 24;
  localparam int SCALE_W = 6;
  localparam int CIC_W = 52;
  localparam int PHASE_COUNT_W = 64;
  localparam int SNR_W = 64;
  localparam int MAX_PEAKS = 8;

  // command opcodes
  localparam logic [7:0] OP_WRITE_REG = 8'h01;
  localparam logic [7:0] OP_READ_REG = 8'h02;
  localparam logic [7:0] OP_PREDICT = 8'h03;
  localparam logic [7:0] OP_TWIDDLE_WRITE = 8'h04;
  localparam logic [7:0] OP_TWIDDLE_READ = 8'h05;
  localparam logic [7:0] OP_ACQ_START = 8'h06;
  localparam logic [7:0] OP_SPECTRUM_READ = 8'h07;

  // report types
  localparam logic [7:0] RPT_ACK = 8'h81;
  localparam logic [7:0] RPT_READ_DATA = 8'h82;
  localparam logic [7:0] RPT_ERROR = 8'h83;
  localparam logic [7:0] RPT_RESET = 8'h84;
  localparam logic [7:0] RPT_LOOP = 8'h90;
  localparam logic [7:0] RPT_SNR = 8'h91;
  localparam logic [7:0] RPT_PEAKS = 8'hA0;
  localparam logic [7:0] RPT_FILL = 8'hFF;

  // error codes
  localparam logic [7:0] ERR_OPCODE = 8'h01;
  localparam logic [7:0] ERR_LENGTH = 8'h02;
  localparam logic [7:0] ERR_ARGUMENT = 8'h03;
  localparam logic [7:0] ERR_LATE = 8'h04;
  localparam logic [7:0] ERR_BUSY = 8'h05;

  localparam int MAX_PAYLOAD = 16;

  // channel configuration, held in cfg_regs
  typedef struct packed {
    logic                      enable;
    logic [9:0]                cic_ratio;
    logic [5:0]                cic_shift;
    logic [15:0]               pd_interval;
    logic signed [GAIN_W-1:0]  k1;
    logic signed [GAIN_W-1:0]  k2;
    logic signed [GAIN_W-1:0]  k3;
    logic [SCALE_W-1:0]        s1;
    logic [SCALE_W-1:0]        s2;
    logic [SCALE_W-1:0]        s3;
    logic                      loop_closed;
    logic [15:0]               report_every;
    logic [15:0]               snr_half;
    logic [15:0]               snr_symbols;
  } chan_cfg_t;

  // predict written by command into a channel's shadow registers
  typedef struct packed {
    logic              write;
    logic [NCO_W-1:0]  phase;
    logic [NCO_W-1:0]  freq;
    logic [NCO_W-1:0]  rate;
    logic [TIME_W-1:0] tag;
  } predict_t;

  // channel status, read through cfg_regs
  typedef struct packed {
    logic [PHASE_COUNT_W-1:0] phase_count;
    logic [NCO_W-1:0]         freq;
    logic [7:0]               latency_max;
    logic [31:0]              update_count;
    logic                     predict_pending;
  } chan_status_t;

  // one loop update, signalled when its correction reaches the mixer
  typedef struct packed {
    logic                     valid;
    logic [7:0]               latency;
    logic signed [ERR_W-1:0]  error;
    logic signed [ERR_W-1:0]  amplitude;
    logic [TIME_W-1:0]        tag_start;
    logic [TIME_W-1:0]        tag_end;
  } loop_event_t;

  // one SNR estimate
  typedef struct packed {
    logic             valid;
    logic [SNR_W-1:0] sum_sq;
    logic [SNR_W-1:0] diff_sq;
  } snr_event_t;

  // predict outcome strobes
  typedef struct packed {
    logic applied;
    logic late;
  } predict_event_t;

  // end of an acquisition run
  typedef struct packed {
    logic                         valid;
    logic [7:0]                   channel;
    logic [3:0]                   count;
    logic [15:0]                  blocks;
    logic [15:0]                  max_block_cycles;
    logic [TIME_W-1:0]            tag_captured;
    logic [TIME_W-1:0]            tag_written;
    logic [MAX_PEAKS-1:0][9:0]    index;
    logic [MAX_PEAKS-1:0][31:0]   power;
  } peak_event_t;

  // command access to the acquisition memories
  localparam logic MEM_TWIDDLE = 1'b0;
  localparam logic MEM_SPECTRUM = 1'b1;

  typedef struct packed {
    logic        req;
    logic        write;
    logic        space;
    logic [9:0]  addr;
    logic [31:0] wdata;
  } mem_req_t;

  typedef struct packed {
    logic        ack;
    logic [31:0] rdata;
  } mem_rsp_t;

endpackage
