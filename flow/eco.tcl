# ECO on the routed database: the last timing and limit violations, mended in place and routed again

source flow/settings.tcl
source flow/timing.tcl
source flow/routing.tcl
set ::clock_tree_built 1
open_corners $pnr_dir/9_droute.odb
read_corner_spefs $pnr_dir/9_droute

set_routing_layers -signal $routing_layers -clock $clock_routing_layers
lassign [split $routing_layers -] bottom_layer top_layer
set route_options [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1]
set markers $pnr_dir/9_eco_drc.rpt

# Violations on the extracted routes, with SRAM inputs that keep less than the SRAM hold margin
proc violations {} {
  set count 0
  set sram_inputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] -filter "direction == input"]
  foreach {scene mode corner} [scenes] {
    foreach delay {max min} {
      set paths [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
      incr count [llength $paths]
    }
    set paths [find_timing_paths -scenes $scene -path_delay min -to $sram_inputs -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max [expr {$::sram_hold_margin - 1e-4}]]
    incr count [llength $paths]
  }
  foreach kind {max_slew max_capacitance max_fanout} { incr count [limit_count $kind] }
  return $count
}

puts "Violations on the routed database: [violations]"
file copy -force $pnr_dir/9_droute_timing.summary $pnr_dir/9_eco_before_timing.summary

# Each round repairs on the extracted wires, legalizes the new and moved cells only, and routes what changed
set round 0
while {[violations] && $round < $eco_rounds} {
  incr round
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  }
  global_route -start_incremental
  lift_fences
  repair_design
  repair_timing -setup -setup_margin $setup_margin {*}[repair_options]
  sram_hold_margin
  repair_timing -hold -hold_margin $hold_margin
  sram_hold_margin 0
  join_fences
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }
  global_route -end_incremental
  detailed_route -output_drc $markers {*}$route_options
  if {[check_antennas]} {
    lift_fences
    repair_antennas $antenna_cell -ratio_margin $antenna_margin
    join_fences
    detailed_route -output_drc $markers {*}$route_options
  }
  mend_tie_markers $markers
  extracted_parasitics $pnr_dir/9_eco
  puts "ECO round $round: [violations] violations"
}

check_route_markers $markers
check_antennas -report_file $pnr_dir/9_eco_antenna.rpt
stage_report 9_eco "wires extracted, $round ECO rounds"
report_design_area

write_db $pnr_dir/9_eco.odb
