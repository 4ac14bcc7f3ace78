# Global route, timing repair on the routes and antenna diodes; the final netlist's routes follow in a session of
# their own (flow/groute_final.tcl)

source flow/settings.tcl
source flow/timing.tcl
source flow/margins.tcl
set ::clock_tree_built 1
open_corners $pnr_dir/7_cts.odb

set_routing_layers -signal $routing_layers -clock $clock_routing_layers
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose
estimate_parasitics -global_routing
budgets_on_wires {estimate_parasitics -global_routing}
stage_report 8_groute_first "wires estimated from the first global routes"

# Repair on the routed wires, rerouting what it touches; port paths to the margins of release 1.0
port_margins {estimate_parasitics -global_routing}
# The repairs' price of period as in the ECO: at the default price this repair left 258 endpoints of the command
# FIFO under the cmd_* group's margin, and gave up with the message that further steps gained less than they cost
# (trial gates-23)
eco_repair_config
global_route -start_incremental
lift_fences
repair_design
repair_timing -setup -setup_margin $setup_margin {*}[repair_options]
sram_hold_margin
repair_timing -hold -hold_margin $hold_margin
sram_hold_margin 0
join_fences
detailed_placement
check_placement
global_route -end_incremental

# Antenna diodes, from the global routes
lift_fences
repair_antennas $antenna_cell -ratio_margin $antenna_margin
join_fences
check_placement

write_db $pnr_dir/8_groute_repair.odb
