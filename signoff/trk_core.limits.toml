# Residual-carrier tracking receiver core: limits from its specification.
kind = "block"
kit = "ihp-sg13g2"

# Ceiling on synthesized cells: twice the first estimate of about 34,000 cells.
cells = 68000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks, functional mode: dsp_clk 137.5 MHz, fabric_clk 62.5 MHz.
# Setup uncertainty 3% of the period, hold uncertainty 50 ps.
[[timing.clock]]
name = ["dsp_clk"]
modes = ["func"]
period_ns = 7.2727
uncertainty_ns = [0.05, 0.2182]

[[timing.clock]]
name = ["fabric_clk"]
modes = ["func"]
period_ns = 16.0
uncertainty_ns = [0.05, 0.48]

# Scan shift at 25 MHz on every clock port.
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# IF sample bus from the abutting ADC interface.
[[timing.port]]
name = ["if_*"]
modes = ["func"]
input_ns = [0.0, 2.6]

# Baseband streams to the telemetry demodulator.
[[timing.port]]
name = ["bb_*"]
modes = ["func"]
output_ns = [0.0, 2.9]

# Command and report streams on the fabric clock.
[[timing.port]]
name = ["cmd_*", "rpt_*"]
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# Every port during scan shift.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Drivers and loads of every port in every mode.
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 15.0

# Sustained workload: loop update latency and acquisition block time.
[[goal]]
figure = "bench_loop_update_cycles"
max = 16

[[goal]]
figure = "bench_acq_block_cycles"
max = 5400

# Outline fixed at RTL freeze: cells and SRAMs at 46% of the core less the keep-out, 1.5:1,
# die 2,260.80 x 1,508.22 um.
[[goal]]
figure = "die_area_um2"
max = 3410000
