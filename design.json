{
  "top": "trk_core",
  "files": [
    "rtl/trk_pkg.sv",
    "rtl/acq_access.sv",
    "rtl/acq_capture.sv",
    "rtl/cdc_fifo.sv",
    "rtl/cfg_regs.sv",
    "rtl/cic_decimator.sv",
    "rtl/clk_gate.sv",
    "rtl/cmd_framer.sv",
    "rtl/cmd_rx.sv",
    "rtl/complex_mixer.sv",
    "rtl/csa_tree.sv",
    "rtl/decim_branch.sv",
    "rtl/fft_address.sv",
    "rtl/fft_bank_map.sv",
    "rtl/fft_butterfly.sv",
    "rtl/fft_engine.sv",
    "rtl/if_rx.sv",
    "rtl/link_sync.sv",
    "rtl/loop_filter.sv",
    "rtl/loop_multiplier.sv",
    "rtl/nco.sv",
    "rtl/partial_register.sv",
    "rtl/peak_search.sv",
    "rtl/phase_detector.sv",
    "rtl/phase_to_amplitude.sv",
    "rtl/poly_decim.sv",
    "rtl/predict_control.sv",
    "rtl/rpt_framer.sv",
    "rtl/rpt_tx.sv",
    "rtl/rst_sync.sv",
    "rtl/scan_out_gate.sv",
    "rtl/sine_table.sv",
    "rtl/snr_estimator.sv",
    "rtl/spec_accum.sv",
    "rtl/sram_1p_256x32.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sync_2ff.sv",
    "rtl/time_base.sv",
    "rtl/trk_channel.sv",
    "rtl/trk_core.sv",
    "rtl/update_monitor.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "dsp_clk",
      "period_ns": 7.2727,
      "target_ns": 7.2727
    },
    {
      "port": "fabric_clk",
      "period_ns": 16.0,
      "target_ns": 16.0
    }
  ],
  "reset": {
    "port": "dsp_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "trk_core_tb",
    "files": [
      "tb/trk_core_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=commands",
      "+test=dsp_reset",
      "+test=fabric_reset",
      "+test=doppler_rate",
      "+test=loop_reports",
      "+test=if_gaps",
      "+test=twiddle_reset",
      "+test=cic_limits",
      "+test=snr",
      "+test=clip_status",
      "+test=report_count"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/trk_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/trk_core_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_loop_update_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
