# Synthesis of trk_core with gatesyn: gatesyn tools/synth.tcl [-I DIR].. RTL_FILES..

source flow/settings.tcl
file mkdir $synth_dir
set_thread_count 8

# Libraries, slow corner, cells first for the units
read_liberty $cell_lib_slow
foreach lib $sram_libs_slow { read_liberty $lib }
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }

# Instantiated clock gates stay although the kit bars the cell
set_dont_use $synth_dont_use

# Registers as written, each storing its own value
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Modules kept only to name their cells, optimised across their borders
set_keep_hierarchy -all -across

# Sources, with -I DIR for include folders
set sources {}
set includes {}
for {set index 0} {$index < [llength $argv]} {incr index} {
  if {[lindex $argv $index] eq "-I"} {
    lappend includes -include [lindex $argv [incr index]]
  } else {
    lappend sources [lindex $argv $index]
  }
}
read_rtl -top trk_core {*}$includes {*}$sources
read_sdc -read_dir /opt/signoff $func_sdc

synthesize

# Reports
report_results > $synth_dir/trk_core.results.rpt
report_checks -path_count 20 > $synth_dir/trk_core.timing.rpt
report_cell_usage > $synth_dir/trk_core.cells.rpt
report_check_types > $synth_dir/trk_core.limits.rpt
report_self_check > $synth_dir/trk_core.self_check.rpt

# Cells unit by unit, a unit being an instance of the top
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set unit "(top level)"
  if {[string first / $name] > 0} { set unit [lindex [split $name /] 0] }
  foreach key {cells registers area} {
    if {![info exists count($unit,$key)]} { set count($unit,$key) 0 }
  }
  incr count($unit,cells)
  if {[string match *df* [get_property $cell ref_name]]} { incr count($unit,registers) }
  set count($unit,area) [expr {$count($unit,area) + [get_property $cell area]}]
}
set report [open $synth_dir/trk_core.units.rpt w]
puts $report [format "%-24s %8s %10s %12s" unit cells registers area_um2]
set total {0 0 0.0}
foreach key [lsort [array names count *,cells]] {
  set unit [string range $key 0 end-6]
  puts $report [format "%-24s %8d %10d %12.1f" $unit $count($unit,cells) $count($unit,registers) $count($unit,area)]
  lassign $total cells registers area
  set total [list [expr {$cells + $count($unit,cells)}] [expr {$registers + $count($unit,registers)}] [expr {$area + $count($unit,area)}]]
}
puts $report [format "%-24s %8d %10d %12.1f" total {*}$total]
close $report

write_netlist $synth_dir/trk_core.v
