# Cells that the layout adds to the synthesized netlist, by the step that made them, and what the hold cells serve

source flow/settings.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}
set netlist_file [setting NETLIST $netlist]
set layout_def [setting LAYOUT_DEF $pnr_dir/final.def]
set report_dir [setting REPORT_DIR ""]
if {$report_dir eq ""} { error "REPORT_DIR must name the folder for the reports" }
file mkdir $report_dir

# Synthesized netlist
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }
read_liberty $cell_lib_slow
foreach lib $sram_libs_slow { read_liberty $lib }
read_verilog $netlist_file
link_design trk_core

set synthesized {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set synthesized [$inst getName] [[$inst getMaster] getName]
}

# Final layout, in a database of its own beside the netlist
set layout_db [odb::dbDatabase_create]
odb::read_lef $layout_db $tech_lef
odb::read_lef $layout_db $cell_lef
foreach lef $sram_lefs { odb::read_lef $layout_db $lef }
set chip [odb::read_def [$layout_db getTech] $layout_def]
if {$chip in {"" NULL}} { error "no layout read from $layout_def" }
set block [$chip getBlock]
set dbu [$block getDbUnitsPerMicron]

set placed {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $fill_cells} continue
  dict set placed [$inst getName] $master
}

# Cell areas from the LEF views, leakage from the slow Liberty views in nW
proc area {master} {
  set view [$::layout_db findMaster $master]
  if {$view eq "NULL"} { error "no LEF view of $master" }
  expr {double([$view getWidth]) * [$view getHeight] / $::dbu / $::dbu}
}

set leakage_by_master {}
set unit_scale {1pW 0.001 1nW 1.0 1uW 1000.0 1mW 1e6}
foreach file [concat [list $cell_lib_slow] $sram_libs_slow] {
  set channel [open $file]
  set scale 1.0
  set cell ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*leakage_power_unit\s*:\s*"?(\w+)"?} $line -> unit]} {
      if {![dict exists $unit_scale $unit]} { error "$file has the leakage unit $unit" }
      set scale [dict get $unit_scale $unit]
      continue
    }
    if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> cell]} continue
    if {$cell ne "" && [regexp {^\s*cell_leakage_power\s*:\s*([-+0-9.eE]+)} $line -> value]} {
      dict set leakage_by_master $cell [expr {$value * $scale}]
      set cell ""
    }
  }
  close $channel
}
set no_leakage {}
proc leakage {master} {
  if {[dict exists $::leakage_by_master $master]} { return [dict get $::leakage_by_master $master] }
  dict set ::no_leakage $master 1
  return 0.0
}

# Masters with a clock pin, which end a path
set clocked {}
foreach cell [get_lib_cells */*] {
  foreach pin [get_lib_pins -of_objects $cell] {
    if {[get_property $pin is_clock]} { dict set clocked [get_name $cell] 1 }
  }
}
proc is_buffer_or_inverter {master} {
  set cell [lindex [get_lib_cells -quiet */$master] 0]
  expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}
}

# Kinds of change
set categories {
  setup         "setup repair buffers"
  restructured  "restructured logic"
  removed       "buffers and inverters removed"
  design_rule   "design-rule buffers"
  resized       "resized cells"
  hold          "hold cells"
  port          "port buffers"
  reset_tree    "reset-tree buffers"
  clock_tree    "clock-tree buffers and gates"
  tie           "tie cells"
  antenna       "antenna diodes"
  scan          "scan additions"
  spare         "spare cells and their ties"
  other         "other"
}

proc leaf {name} {
  regsub {^.*[^\\]/} $name {} leaf
  return $leaf
}

# Added cells are known by their master or by the prefix that each repair gives its new instances.
# Delay cells count as hold cells whatever their name, as synthesis keeps them out and only hold repair wants
# their delay. A synthesis-style name that the netlist lacks comes from an edit of the netlist after synthesis.
proc added_category {name master} {
  # spare groups first, whatever their kinds (specification, section Spare cells)
  if {[regexp {^spare_\d+_} $name]} { return spare }
  switch -glob -- $master {
    sg13g2_antenna* { return antenna }
    sg13g2_tie* { return tie }
    sg13g2_dlygate* { return hold }
    sg13g2_slgcp* { return clock_tree }
  }
  set leaf [leaf $name]
  foreach {pattern category} {
    {^hold\d+$} hold
    {^scan_en_buffer_\d+_\d+$} scan
    {^clk(buf|load)_} clock_tree
    {^reset_tree\d*$} reset_tree
    {^(input|output)\d+$} port
    {^(rebuffer|split)\d+$} setup
    {^remap\d+$} restructured
    {^(fanout|max_cap|load_slew|wire|place)\d+$} design_rule
    {^_\d+_$} other
  } {
    if {[regexp $pattern $leaf]} { return $category }
  }
  return ""
}

proc removed_category {master} {
  if {[string match sg13g2_tie* $master]} { return tie }
  if {[is_buffer_or_inverter $master]} { return removed }
  if {[dict exists $::clocked $master] || [[$::layout_db findMaster $master] isBlock]} { return "" }
  return restructured
}

# Tally
dict for {category label} $categories {
  foreach field {added removed changed area leakage} { dict set tally $category $field 0 }
}
proc count {category field {amount 1}} {
  dict set ::tally $category $field [expr {[dict get $::tally $category $field] + $amount}]
}
proc change {category before after} {
  count $category area [expr {($after eq "" ? 0 : [area $after]) - ($before eq "" ? 0 : [area $before])}]
  count $category leakage [expr {($after eq "" ? 0 : [leakage $after]) - ($before eq "" ? 0 : [leakage $before])}]
}

set unsorted {}
set added_kind {}
dict for {name master} $placed {
  if {[dict exists $synthesized $name]} {
    set before [dict get $synthesized $name]
    if {$before eq $master} continue
    # The scan swap's twin is counted as a scan addition, and any later resize of it as a resize
    if {[dict exists $scan_twins $before]} {
      set twin [dict get $scan_twins $before]
      count scan changed
      change scan $before $twin
      set before $twin
      if {$before eq $master} continue
    }
    count resized changed
    change resized $before $master
    continue
  }
  set category [added_category $name $master]
  if {$category eq ""} {
    lappend unsorted "added $name ($master)"
    continue
  }
  dict set added_kind $name $category
  count $category added
  change $category "" $master
}
dict for {name master} $synthesized {
  if {[dict exists $placed $name]} continue
  set category [removed_category $master]
  if {$category eq ""} {
    lappend unsorted "removed $name ($master)"
    continue
  }
  count $category removed
  change $category $master ""
}

# Totals of both netlists, standard cells only
proc totals {cells} {
  set count 0
  set total 0.0
  dict for {name master} $cells {
    if {[[$::layout_db findMaster $master] isBlock]} continue
    incr count
    set total [expr {$total + [area $master]}]
  }
  list $count $total
}
lassign [totals $synthesized] synthesized_count synthesized_area
lassign [totals $placed] placed_count placed_area

# Summary table
set lines {}
lappend lines [format "Cells of the layout against synthesis, %s" [file tail $layout_def]]
lappend lines [format "%-30s %7s %7s %7s %7s %11s %10s" category added removed changed net area_um2 leak_uW]
set sum_net 0
set sum_area 0.0
set sum_leakage 0.0
set csv [open $report_dir/cell_report.csv w]
puts $csv "category,added,removed,changed_master,net_cells,area_um2,leakage_uw"
dict for {category label} $categories {
  lassign [lmap field {added removed changed area leakage} { dict get $tally $category $field }] added removed changed cell_area cell_leakage
  set net [expr {$added - $removed}]
  lappend lines [format "%-30s %7d %7d %7d %+7d %+11.1f %+10.3f" $label $added $removed $changed $net $cell_area [expr {$cell_leakage / 1000}]]
  puts $csv [format "%s,%d,%d,%d,%d,%.3f,%.4f" $category $added $removed $changed $net $cell_area [expr {$cell_leakage / 1000}]]
  incr sum_net $net
  set sum_area [expr {$sum_area + $cell_area}]
  set sum_leakage [expr {$sum_leakage + $cell_leakage}]
}
lappend lines [format "%-30s %7s %7s %7s %+7d %+11.1f %+10.3f" total "" "" "" $sum_net $sum_area [expr {$sum_leakage / 1000}]]
lappend lines [format "synthesis %d cells %.1f um2, layout %d cells %.1f um2 (fill cells and SRAMs aside)" \
  $synthesized_count $synthesized_area $placed_count $placed_area]
puts $csv [format "total,,,,%d,%.3f,%.4f" $sum_net $sum_area [expr {$sum_leakage / 1000}]]
close $csv
if {[dict size $no_leakage]} { lappend lines "no leakage in the slow Liberty view of: [dict keys $no_leakage]" }

# Hold cells: the register, macro and port pins that each one reaches, through combinational cells
proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
  }
  return $nets
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# Endpoints as {group pin}, at most a few thousand nets away
proc endpoints {inst} {
  set found {}
  set seen {}
  set queue [output_nets $inst]
  while {[llength $queue] && [dict size $seen] < 5000} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "OUTPUT"} { lappend found [list port [$port getName]] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set sink [$iterm getInst]
      set master [$sink getMaster]
      if {[$master isBlock] || [dict exists $::clocked [$master getName]]} {
        lappend found [list [end_group $sink [[$iterm getMTerm] getName]] "[$sink getName]/[[$iterm getMTerm] getName]"]
      } else {
        lappend queue {*}[output_nets $sink]
      }
    }
  }
  return $found
}

set crossing_patterns {u_cmd_fifo/* u_rpt_fifo/* u_*_rst/* */u_*_sync/*}
proc end_group {inst pin} {
  if {[[$inst getMaster] isBlock]} { return sram }
  if {$pin eq $::scan_data_pin} { return scan }
  foreach pattern $::crossing_patterns {
    if {[string match $pattern [$inst getName]]} { return crossing }
  }
  return other
}

# Input port behind a chain of single-input cells, as input buffers and hold cells form
proc port_behind {inst} {
  for {set step 0} {$step < 50} {incr step} {
    set inputs [lmap iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set iterm
    }]
    if {[llength $inputs] != 1 || [set net [[lindex $inputs 0] getNet]] eq "NULL"} { return "" }
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} { return [$port getName] }
    }
    set inst [driver $net]
    if {$inst eq ""} { return "" }
  }
  return ""
}

# A cell belongs to the first group it serves in this order. It counts as a scan cell only when every pin it
# reaches is a scan data pin, because functional and scan paths share the flops' outputs.
set groups {
  port     "port paths"
  sram     "SRAM inputs"
  crossing "FIFO and synchronizer crossings"
  other    "other registers"
  scan     "scan paths"
  none     "no endpoint found"
}
dict for {group label} $groups { dict set hold_tally $group {cells 0 delay_cells 0 area 0.0 pins 0} }
proc tally_hold {group field amount} {
  dict set ::hold_tally $group $field [expr {[dict get $::hold_tally $group $field] + $amount}]
}
set hold_csv [open $report_dir/hold_cells.csv w]
puts $hold_csv "instance,master,group,input_port,port_pins,sram_pins,crossing_pins,other_pins,scan_pins,example_pin"
dict for {name category} $added_kind {
  if {$category ne "hold"} continue
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  set ends [lsort -unique [endpoints $inst]]
  set source [port_behind $inst]
  set reached {port 0 sram 0 crossing 0 other 0 scan 0}
  foreach end $ends { dict incr reached [lindex $end 0] }
  set group none
  if {$source ne ""} {
    set group port
  } else {
    foreach candidate [dict keys $reached] {
      if {[dict get $reached $candidate]} {
        set group $candidate
        break
      }
    }
  }
  tally_hold $group cells 1
  tally_hold $group delay_cells [string match sg13g2_dlygate* $master]
  tally_hold $group area [area $master]
  tally_hold $group pins [llength $ends]
  puts $hold_csv [join [list $name $master $group $source {*}[dict values $reached] [lindex $ends 0 1]] ,]
}
close $hold_csv

lappend lines ""
lappend lines "Hold cells by the endpoints they serve"
lappend lines [format "%-34s %6s %6s %8s %9s" group cells delay pins area_um2]
dict for {group label} $groups {
  lappend lines [format "%-34s %6d %6d %8d %9.1f" $label {*}[lmap field {cells delay_cells pins area} { dict get $hold_tally $group $field }]]
}

set report [open $report_dir/cell_report.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

# Every changed cell must fall into a category, and the categories must add up to the difference
set failures {}
if {[llength $unsorted]} {
  lappend failures "[llength $unsorted] cells fall into no category, first: [join [lrange $unsorted 0 4] {; }]"
}
if {$sum_net != $placed_count - $synthesized_count} {
  lappend failures "categories add up to $sum_net cells, the layout has [expr {$placed_count - $synthesized_count}] more"
}
if {abs($sum_area - ($placed_area - $synthesized_area)) > 0.01} {
  lappend failures [format "categories add up to %.2f um2, the layout has %.2f um2 more" $sum_area [expr {$placed_area - $synthesized_area}]]
}
foreach failure $failures { puts "FAIL $failure" }
if {[llength $failures]} { exit 1 }
puts "cell report in $report_dir/cell_report.txt, .csv and hold_cells.csv"
