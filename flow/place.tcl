# Placement: timing-driven global placement, design repair, legal placement and the placed timing

source flow/settings.tcl
open_stage $pnr_dir/5_scan_stitch.odb

# SRAM read registers held at their pins, as in the first placement
set read_registers [hold_read_registers]

# Starts from the stitched placement, so that the chains keep their order
place_repair_config
global_placement -timing_driven -skip_initial_place -density $place_density \
  -keep_resize_below_overflow $place_keep_resize_below_overflow
foreach inst $read_registers { $inst setPlacementStatus PLACED }
estimate_parasitics -placement
lift_fences
repair_design

# SRAM test pins tied in groups
# Design repair gives every tied input of a macro a tie cell of its own: 1,538 cells on the SRAMs' test pins in
# trial base, each with one load. Pins of one macro that take the same tie cell kind are shared out by place, at
# most sram_tie_group pins within sram_tie_span um along its edge to each tie cell, and the groups are kept from
# later repairs.
if {$sram_tie_group > 1} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set merged 0
  set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
  foreach macro $macros {
    set tied {}
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] != 2} continue
      foreach other [$net getITerms] {
        set tie [$other getInst]
        if {$tie eq $macro || ![string match sg13g2_tie* [[$tie getMaster] getName]]} continue
        set box [$iterm getBBox]
        dict lappend tied [[$tie getMaster] getName] [list [expr {[$box xMin] + [$box yMin]}] $iterm $tie]
      }
    }
    dict for {kind pins} $tied {
      set group {}
      foreach pin [concat [lsort -integer -index 0 $pins] {{}}] {
        if {[llength $group] && ([llength $pin] == 0 || [llength $group] == $sram_tie_group ||
            [lindex $pin 0] - [lindex $group 0 0] > $sram_tie_span * $dbu)} {
          set keep [lindex $group 0 2]
          set keep_net [[lindex $group 0 1] getNet]
          foreach member [lrange $group 1 end] {
            lassign $member position iterm tie
            set net [$iterm getNet]
            $iterm disconnect
            $iterm connect $keep_net
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $net
            incr merged
          }
          $keep setDoNotTouch 1
          $keep_net setDoNotTouch 1
          set group {}
        }
        if {[llength $pin]} { lappend group $pin }
      }
    }
  }
  puts "SRAM test pins tied in groups: $merged tie cells taken out"
}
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
