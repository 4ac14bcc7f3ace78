// Carrier oscillator and 64-bit phase count.
// Phase and frequency carry 24 fraction bits below their 48-bit registers, and the rate and the
// loop correction are added there. The phase of the next sample is formed in every cycle, so a
// new correction reaches the converter whether or not a sample arrives. The phase count adds the
// signed change of the phase register's 48 bits, a sample step or a predict's jump alike, two
// edges after the phase takes it.
module nco
  import trk_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     clear,
  input  logic                     running,
  input  logic                     taken,
  input  logic                     load,
  input  logic [NCO_W-1:0]         load_phase,
  input  logic [NCO_W-1:0]         load_freq,
  input  logic [NCO_W-1:0]         load_rate,
  input  logic                     corr_valid,
  input  logic [CORR_W-1:0]        corr,
  output logic [19:0]              next_phase,
  output logic [NCO_W-1:0]         freq_word,
  output logic [PHASE_COUNT_W-1:0] phase_count
);

  localparam int PHASE_W = NCO_W + NCO_FRAC_W;

  logic [PHASE_W-1:0] phase;
  logic [PHASE_W-1:0] freq;
  logic [NCO_W-1:0]   rate;
  logic [CORR_W-1:0]  correction;
  logic [PHASE_W-1:0] step;
  logic [PHASE_W-1:0] rate_wide;

  logic [NCO_W-1:0]         previous;
  logic [NCO_W-1:0]         delta;
  logic [PHASE_COUNT_W-1:0] count;

  // phase of the next sample
  assign step = phase + freq + correction;
  assign rate_wide = {{NCO_FRAC_W{rate[NCO_W-1]}}, rate};

  always_ff @(posedge clk) begin
    next_phase <= step[PHASE_W-1 -: 20];
  end

  // phase, frequency and rate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      freq <= '0;
      rate <= '0;
    end else if (load) begin
      phase <= {load_phase, NCO_FRAC_W'(0)};
      freq <= {load_freq, NCO_FRAC_W'(0)};
      rate <= load_rate;
    end else if (clear) begin
      phase <= '0;
      freq <= '0;
      rate <= '0;
    end else if (taken) begin
      phase <= step;
      freq <= freq + rate_wide;
    end
  end

  // loop correction
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      correction <= '0;
    end else if (clear) begin
      correction <= '0;
    end else if (corr_valid) begin
      correction <= corr;
    end
  end

  // phase count
  // At the start the previous phase is the loaded one, so the count begins at zero.
  always_ff @(posedge clk) begin
    previous <= (load && !running) ? load_phase : phase[PHASE_W-1 -: NCO_W];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delta <= '0;
      count <= '0;
    end else if (clear) begin
      delta <= '0;
      count <= '0;
    end else begin
      delta <= phase[PHASE_W-1 -: NCO_W] - previous;
      count <= count + {{(PHASE_COUNT_W - NCO_W){delta[NCO_W-1]}}, delta};
    end
  end

  assign freq_word = freq[PHASE_W-1 -: NCO_W];
  assign phase_count = count;

endmodule
