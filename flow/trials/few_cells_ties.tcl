# SRAM test pins share tie cells, eight to a cell within 20 um
set sram_tie_group 8
set setup_guard_band {func 0.25 shift 0.50}
set global_route_setup_slack 0.25
