# Global route on Metal1 to Metal5, timing repair on the routes and antenna diodes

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

# Routes of the final netlist, for detailed routing and the usage report. The router writes its congestion
# markers only where a gcell was over, so an empty file stands for none.
set markers $pnr_dir/8_groute_congestion.rpt
file delete $markers
global_route -congestion_report_file $markers -congestion_iterations $groute_congestion_iterations -verbose
if {![file exists $markers]} { close [open $markers w] }

estimate_parasitics -global_routing
budgets_on_wires {estimate_parasitics -global_routing}
stage_report 8_groute "wires estimated from the global routes"
report_design_area

write_global_route_segments $pnr_dir/8_groute.segments
write_db $pnr_dir/8_groute.odb
