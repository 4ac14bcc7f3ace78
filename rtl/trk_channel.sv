// Tracking channel with carrier oscillator, mixer, CIC decimator, phase detector, phase count and
// SNR estimator. The enable bit arms the channel and opens its clock gate, and the first predict
// applied after that starts it. While it is not running its state is held clear, and the
// start-time fields are taken from the configuration at the start.
module trk_channel
  import trk_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_enable,
  input  chan_cfg_t                  cfg,
  input  predict_t                   predict,
  input  logic [TIME_W-1:0]          time_now,
  input  logic                       sample_valid,
  input  logic signed [SAMPLE_W-1:0] sample_i,
  input  logic signed [SAMPLE_W-1:0] sample_q,
  input  logic                       corr_valid,
  input  logic [CORR_W-1:0]          corr,
  input  logic                       latency_clear,
  output logic                       err_valid,
  output logic [ERR_W-1:0]           err,
  output logic                       stopped,
  output logic                       bb_valid,
  output logic [SAMPLE_W-1:0]        bb_i,
  output logic [SAMPLE_W-1:0]        bb_q,
  output logic                       bb_clip,
  output chan_status_t               status,
  output loop_event_t                loop_event,
  output snr_event_t                 snr_event,
  output predict_event_t             predict_event
);

  logic              enable_q;
  logic              gate_open;
  logic              running;
  logic              chan_clk;
  logic              clear;
  logic              apply;
  logic              load;
  logic              start;
  logic              taken;
  logic              saturated;
  logic              clip_sample;

  logic [NCO_W-1:0]  shadow_phase;
  logic [NCO_W-1:0]  shadow_freq;
  logic [NCO_W-1:0]  shadow_rate;

  logic [9:0]        ratio;
  logic [5:0]        shift;
  logic [15:0]       interval;
  logic [15:0]       half;
  logic [15:0]       symbols;

  logic [19:0]       next_phase;
  logic signed [15:0] sine;
  logic signed [15:0] cosine;
  logic              mix_valid;
  logic signed [15:0] mix_i;
  logic signed [15:0] mix_q;
  logic              out_due;
  logic signed [ERR_W-1:0] amplitude;
  logic [7:0]        start_time;

  // arming, start and stop, on the free clock
  // The gate stays open for two edges after the enable bit falls, so the stop clears the state.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      gate_open <= 1'b1;
      running <= 1'b0;
    end else begin
      enable_q <= cfg.enable;
      gate_open <= cfg.enable | enable_q | running;
      running <= enable_q & (running | apply);
    end
  end

  // Saturation of each load of the baseband register, on the free clock. bb_clip is high with bb_valid for an
  // output that clipped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clip_sample <= 1'b0;
    end else begin
      clip_sample <= saturated;
    end
  end

  assign bb_clip = bb_valid & clip_sample;

  assign load = apply & enable_q;
  assign start = load & ~running;
  assign clear = ~running;
  assign taken = sample_valid & running;
  assign stopped = ~running;

  clk_gate u_gate (
    .clk_in(clk),
    .enable(gate_open),
    .test_enable(test_enable),
    .clk_out(chan_clk)
  );

  predict_control u_predict (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .predict(predict),
    .time_now(time_now),
    .enabled(enable_q),
    .apply(apply),
    .phase(shadow_phase),
    .freq(shadow_freq),
    .rate(shadow_rate),
    .pending(status.predict_pending),
    .predict_event(predict_event)
  );

  // start-time fields
  always_ff @(posedge chan_clk or negedge rst_n) begin
    if (!rst_n) begin
      ratio <= '0;
      shift <= '0;
      interval <= '0;
      half <= '0;
      symbols <= '0;
    end else if (start) begin
      ratio <= cfg.cic_ratio;
      shift <= cfg.cic_shift;
      interval <= cfg.pd_interval;
      half <= cfg.snr_half;
      symbols <= cfg.snr_symbols;
    end else if (clear) begin
      ratio <= '0;
      shift <= '0;
      interval <= '0;
      half <= '0;
      symbols <= '0;
    end
  end

  nco u_nco (
    .clk(chan_clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .clear(clear),
    .running(running),
    .taken(taken),
    .load(load),
    .load_phase(shadow_phase),
    .load_freq(shadow_freq),
    .load_rate(shadow_rate),
    .corr_valid(corr_valid),
    .corr(corr),
    .next_phase(next_phase),
    .freq_word(status.freq),
    .phase_count(status.phase_count)
  );

  phase_to_amplitude u_converter (
    .clk(chan_clk),
    .phase(next_phase),
    .sine(sine),
    .cosine(cosine)
  );

  complex_mixer u_mixer (
    .clk(chan_clk),
    .rst_n(rst_n),
    .clear(clear),
    .in_valid(taken),
    .in_i(sample_i),
    .in_q(sample_q),
    .sine(sine),
    .cosine(cosine),
    .out_valid(mix_valid),
    .out_i(mix_i),
    .out_q(mix_q)
  );

  cic_decimator u_cic (
    .clk(chan_clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .clear(clear),
    .ratio(ratio),
    .shift(shift),
    .in_valid(mix_valid),
    .in_i(mix_i),
    .in_q(mix_q),
    .out_due(out_due),
    .out_valid(bb_valid),
    .out_i(bb_i),
    .out_q(bb_q),
    .out_saturated(saturated)
  );

  phase_detector u_detector (
    .clk(chan_clk),
    .rst_n(rst_n),
    .clear(clear),
    .interval(interval),
    .in_due(out_due),
    .in_valid(bb_valid),
    .in_i(bb_i),
    .in_q(bb_q),
    .time_low(time_now[7:0]),
    .err_valid(err_valid),
    .err(err),
    .amplitude(amplitude),
    .start_time(start_time)
  );

  update_monitor u_monitor (
    .clk(chan_clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .clear(clear),
    .err_valid(err_valid),
    .err(err),
    .amplitude(amplitude),
    .start_time(start_time),
    .corr_valid(corr_valid),
    .time_now(time_now),
    .latency_clear(latency_clear),
    .loop_event(loop_event),
    .latency_max(status.latency_max),
    .update_count(status.update_count)
  );

  snr_estimator u_snr (
    .clk(chan_clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .clear(clear),
    .half(half),
    .symbols(symbols),
    .in_due(out_due),
    .in_valid(bb_valid),
    .in_q(bb_q),
    .snr_event(snr_event)
  );

endmodule
