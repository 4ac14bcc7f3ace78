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
  input  logic                     test_enable,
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
  localparam int CORR_PART_W = CORR_W / 2;

  logic [PHASE_W-1:0] phase;
  logic [PHASE_W-1:0] freq;
  logic [NCO_W-1:0]   rate;
  logic [CORR_W-1:0]  correction;
  logic [PHASE_W-1:0] step;
  logic [PHASE_W-1:0] rate_wide;
  logic               rate_clk;
  logic [1:0]         correction_clk;

  logic [NCO_W-1:0]         previous;
  logic [NCO_W-1:0]         delta;
  logic [PHASE_COUNT_W-1:0] count;

  // phase of the next sample
  assign step = phase + freq + correction;
  assign rate_wide = {{NCO_FRAC_W{rate[NCO_W-1]}}, rate};

  always_ff @(posedge clk) begin
    next_phase <= step[PHASE_W-1 -: 20];
  end

  // phase and frequency
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      freq <= '0;
    end else if (load) begin
      phase <= {load_phase, NCO_FRAC_W'(0)};
      freq <= {load_freq, NCO_FRAC_W'(0)};
    end else if (clear) begin
      phase <= '0;
      freq <= '0;
    end else if (taken) begin
      phase <= step;
      freq <= freq + rate_wide;
    end
  end

  // rate
  clk_gate u_rate_gate (
    .clk_in(clk),
    .enable(load | clear | ~rst_n),
    .test_enable(test_enable),
    .clk_out(rate_clk)
  );

  always_ff @(posedge rate_clk or negedge rst_n) begin
    if (!rst_n) begin
      rate <= '0;
    end else if (load) begin
      rate <= load_rate;
    end else if (clear) begin
      rate <= '0;
    end
  end

  // loop correction, two halves with a gate each
  for (genvar part = 0; part < 2; part++) begin : gen_correction
    clk_gate u_correction_gate (
      .clk_in(clk),
      .enable(clear | corr_valid | ~rst_n),
      .test_enable(test_enable),
      .clk_out(correction_clk[part])
    );

    always_ff @(posedge correction_clk[part] or negedge rst_n) begin
      if (!rst_n) begin
        correction[part*CORR_PART_W +: CORR_PART_W] <= '0;
      end else if (clear) begin
        correction[part*CORR_PART_W +: CORR_PART_W] <= '0;
      end else if (corr_valid) begin
        correction[part*CORR_PART_W +: CORR_PART_W] <= corr[part*CORR_PART_W +: CORR_PART_W];
      end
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
