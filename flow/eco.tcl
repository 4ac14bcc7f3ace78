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

# Port margins
# Each port group keeps at least the margin of release 1.0 (run signoff-3) at its worst path. The functional SDC
# is read again with each group's input or output delay moved by that margin less the repair margin, so a port path
# that keeps less counts as a violation here and the rounds repair it; the layout's other paths keep their slack.
set port_margins {
  {if_valid if_data[*]}            {setup 3.185 hold 0.137}
  {bb_valid[*] bb_i[*] bb_q[*]}    {setup 1.611 hold 0.416}
  {cmd_valid cmd_data[*]}          {setup 5.373 hold 0.151}
  cmd_ready                        {setup 5.620 hold 0.241}
  {rpt_valid rpt_data[*]}          {setup 6.612 hold 0.198}
  rpt_ready                        {setup 4.848 hold 0.187}
}
set port_margin_guard 0.02

proc port_margin_sdc {} {
  set file [open [dict get $::modes func]]
  set lines [split [read $file] \n]
  close $file
  set changed 0
  set sdc {}
  foreach line $lines {
    if {[regexp {^(set_(?:input|output)_delay \{\*\}\$outside -(max|min) )(\S+)( \[get_ports (.*)\])$} $line -> head check value tail ports]} {
      set ports [string trim $ports "{}"]
      if {[dict exists $::port_margins $ports]} {
        set margins [dict get $::port_margins $ports]
        if {$check eq "max"} {
          set value [expr {$value + [dict get $margins setup] + $::port_margin_guard - $::setup_margin}]
        } else {
          set value [expr {$value - [dict get $margins hold] - $::port_margin_guard + $::hold_margin}]
        }
        set line "$head[format %.4f $value]$tail"
        incr changed
      }
    }
    lappend sdc $line
  }
  if {$changed != [llength $::port_margins]} { error "port margins: $changed delays moved for [dict size $::port_margins] groups" }
  set file [open $::pnr_dir/port_margins.sdc w]
  puts $file [join $sdc \n]
  close $file
  read_sdc -mode func $::pnr_dir/port_margins.sdc
  set_mode func
  set_propagated_clock [all_clocks]
}

puts "Violations on the routed database: [violations]"
port_margin_sdc
puts "With the port margins: [violations]"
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

read_modes
check_route_markers $markers
check_antennas -report_file $pnr_dir/9_eco_antenna.rpt
stage_report 9_eco "wires extracted, $round ECO rounds"
report_design_area

write_db $pnr_dir/9_eco.odb
