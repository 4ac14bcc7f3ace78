# Global routes of the final netlist, for detailed routing and the usage report
# They are made in a session of their own, from the repaired netlist alone. Made in the repair's session, the router
# went on from the repair's routes: on the netlist of trial gates-22, that route left one Metal2 edge a track over
# its adjusted capacity beside a TopMetal1 strap's via stacks, and a route of the same netlist in a new session left
# none, with each of ten sets of layer adjustments and router options tried.

source flow/settings.tcl
source flow/timing.tcl
set ::clock_tree_built 1
open_corners $pnr_dir/8_groute_repair.odb

set_routing_layers -signal $routing_layers -clock $clock_routing_layers
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The router writes its congestion markers only where a gcell was over, so an empty file stands for none.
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
