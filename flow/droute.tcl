# Detailed route with antenna repair, and the timing on extracted wires

source flow/settings.tcl
source flow/timing.tcl
source flow/routing.tcl
set ::clock_tree_built 1
open_corners $pnr_dir/8_groute.odb

set_routing_layers -signal $routing_layers -clock $clock_routing_layers
lassign [split $routing_layers -] bottom_layer top_layer
set route_options [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1]
set markers $pnr_dir/9_droute_drc.rpt

detailed_route -output_drc $markers {*}$route_options

# Antennas left on the detailed routes: diodes and jumpers, then the router again
if {[check_antennas]} {
  lift_fences
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  join_fences
  detailed_route -output_drc $markers {*}$route_options
}

# Tie nets at SRAM pins that the router left marked, drawn anew after the last routing pass
mend_tie_markers $markers

check_route_markers $markers
check_antennas -report_file $pnr_dir/9_droute_antenna.rpt

extracted_parasitics $pnr_dir/9_droute
budgets_on_wires [list read_corner_spefs $pnr_dir/9_droute]
stage_report 9_droute "wires extracted"
report_design_area

write_db $pnr_dir/9_droute.odb
