# Placement: timing-driven global placement, design repair, legal placement and the placed timing

source flow/settings.tcl
open_stage $pnr_dir/5_scan_stitch.odb

# SRAM read registers held at their pins, as in the first placement
set read_registers [hold_read_registers]

# Starts from the stitched placement, so that the chains keep their order
global_placement -timing_driven -skip_initial_place -density $place_density
foreach inst $read_registers { $inst setPlacementStatus PLACED }
estimate_parasitics -placement
lift_fences
repair_design
join_fences
detailed_placement
check_placement

# Timing at the slow corner, with the derates of the constraints
estimate_parasitics -placement

proc slack_summary {delay} {
  set lines {}
  foreach group [sta::path_group_names] {
    if {$group eq "unconstrained"} continue
    set ends [find_timing_paths -path_delay $delay -path_group [list $group] -group_path_count 100000 -endpoint_path_count 1]
    if {![llength $ends]} continue
    set slacks [lmap end $ends { get_property $end slack }]
    set worst [tcl::mathfunc::min {*}$slacks]
    set total 0.0
    foreach slack $slacks { if {$slack < 0} { set total [expr {$total + $slack}] } }
    lappend lines [format "%-6s %-14s %9.3f %10.3f %7d" [expr {$delay eq "max" ? "setup" : "hold"}] $group $worst $total [llength $ends]]
  }
  return $lines
}

set summary [open $pnr_dir/6_place_timing.summary w]
puts $summary "Placed timing at the slow corner with 5% OCV, wires estimated from the placement"
puts $summary [format "%-6s %-14s %9s %10s %7s" check group worst_ns total_ns ends]
foreach line [concat [slack_summary max] [slack_summary min]] { puts $summary $line }
close $summary
file copy -force $pnr_dir/6_place_timing.summary $pnr_dir/6_place_timing.rpt
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $pnr_dir/6_place_timing.rpt
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -digits 3 >> $pnr_dir/6_place_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $pnr_dir/6_place_timing.rpt
report_design_area

write_db $pnr_dir/6_place.odb
write_def $pnr_dir/6_place.def
