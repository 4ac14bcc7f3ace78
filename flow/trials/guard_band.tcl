# The specification's setup guard band in place of release 1.0's worst slacks, also as dsp_clk's aim at global route
set setup_guard_band {func 0.25 shift 0.50}
set global_route_setup_slack 0.25
