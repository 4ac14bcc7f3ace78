# Cells that the layout adds to the synthesized netlist, by the step that made them, by unit and by the synthesized
# net they sit on, and what the hold cells serve.
# Two steps. With CELL_REPORT_STEP=slack the layout tool opens the placement database (the placed stage, before the
# clock tree and the repairs behind it) as the placement stage times it, and writes the worst setup slack through
# every cell output and input port to PLACE_SLACK. Without it, openroad reads the synthesized netlist, the final DEF
# and that slack file, and writes the report.

source flow/settings.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}
proc fail {message} {
  puts "FAIL $message"
  exit 1
}
set netlist_file [setting NETLIST $netlist]
set layout_def [setting LAYOUT_DEF $pnr_dir/final.def]
set place_db [setting PLACE_DB $pnr_dir/6_place.odb]
set report_dir [setting REPORT_DIR ""]
if {$report_dir eq ""} { fail "REPORT_DIR must name the folder for the reports" }
file mkdir $report_dir
set slack_file [setting PLACE_SLACK $report_dir/place_slack.txt]

# The placement database as the slack file names it: path, size and modification time
proc database_stamp {path} {
  if {![file isfile $path]} { fail "no placement database $path" }
  list $path [file size $path] [file mtime $path]
}

if {[setting CELL_REPORT_STEP ""] eq "slack"} {
  set stamp [database_stamp $place_db]
  set_thread_count 4
  open_stage $place_db
  estimate_parasitics -placement
  set lines [list "# worst setup slack before repair, slow corner, functional mode, ideal clocks, wires estimated from the placement" \
    "# database $stamp" "# constraints $func_sdc"]
  foreach group [sta::path_group_names] {
    if {$group eq "unconstrained"} continue
    set ends [find_timing_paths -path_delay max -path_group [list $group] -group_path_count 100000 -endpoint_path_count 1]
    if {![llength $ends]} continue
    set worst [tcl::mathfunc::min {*}[lmap end $ends { get_property $end slack }]]
    lappend lines [format "# group %s %.3f %d" [string map {" " _} $group] $worst [llength $ends]]
  }
  # A pin of a clock network carries no data path, and its slack figure means nothing: it is written as clock
  proc pin_slack {name} {
    set pin [sta::find_pin $name]
    if {$pin in {"" NULL}} { fail "the timer has no pin $name" }
    if {[sta::is_clock $pin]} { return clock }
    get_property $pin slack_max
  }
  set count 0
  set inst_count 0
  foreach inst [[ord::get_db_block] getInsts] {
    lappend lines "inst\t[$inst getName]\t[[$inst getMaster] getName]"
    incr inst_count
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      lappend lines "cell\t[$inst getName]\t[[$iterm getMTerm] getName]\t[pin_slack [$iterm getName /]]"
      incr count
    }
  }
  foreach port [[ord::get_db_block] getBTerms] {
    if {[$port getIoType] ne "INPUT"} continue
    lappend lines "port\t[$port getName]\t\t[pin_slack [$port getName]]"
    incr count
  }
  if {$count == 0} { fail "no cell output in $place_db" }
  lappend lines "end $count $inst_count"
  set channel [open $slack_file w]
  puts $channel [join $lines \n]
  close $channel
  puts "slack of $count pins of $place_db in $slack_file"
  exit 0
}

# Inputs: each one missing or broken gives a FAIL line of its own, and the report stops after them all. The slack
# file must be complete and made from the placement database as it stands.
set input_failures {}
foreach {label path} [list "synthesized netlist" $netlist_file "final DEF" $layout_def "placement database" $place_db] {
  if {![file isfile $path]} { lappend input_failures "no $label $path" }
}
proc read_slack_file {path} {
  global place_slack place_masters place_groups place_db
  if {![file isfile $path]} { return [list "no placement slack file $path: run this script with CELL_REPORT_STEP=slack first"] }
  set channel [open $path]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  if {![regexp {^end (\d+) (\d+)$} [lindex $lines end] -> pin_count inst_count]} { return [list "$path ends before its end line"] }
  set stamp ""
  foreach line [lrange $lines 0 end-1] {
    if {[regexp {^# database (.*)$} $line -> stamp]} continue
    if {[regexp {^# group (\S+) (\S+) (\d+)$} $line -> group worst ends]} {
      lappend place_groups [string map {_ " "} $group] $worst $ends
      continue
    }
    if {[string match "#*" $line]} continue
    set fields [split $line \t]
    if {[llength $fields] == 3 && [lindex $fields 0] eq "inst"} {
      dict set place_masters [lindex $fields 1] [lindex $fields 2]
      continue
    }
    set slack [lindex $fields 3]
    if {[llength $fields] != 4 || [lindex $fields 0] ni {cell port} || !([string is double -strict $slack] || $slack in {INF clock})} {
      return [list "$path has a line that is neither a cell nor a pin slack: $line"]
    }
    dict set place_slack [lrange $fields 0 2] $slack
  }
  set failures {}
  if {[dict size $place_slack] != $pin_count || [dict size $place_masters] != $inst_count} {
    lappend failures "$path holds [dict size $place_slack] pins and [dict size $place_masters] cells, its end line says $pin_count and $inst_count"
  }
  if {[file isfile $place_db] && $stamp ne [database_stamp $place_db]} {
    lappend failures "$path was made from {$stamp}, not from the placement database {[database_stamp $place_db]}"
  }
  if {![llength $place_groups]} {
    lappend failures "$path has no path group"
  } else {
    # No pin can be worse than the worst path group
    set worst_group [tcl::mathfunc::min {*}[lmap {group worst ends} $place_groups { set worst }]]
    dict for {key slack} $place_slack {
      if {[string is double -strict $slack] && $slack < $worst_group - 0.001} {
        lappend failures "$path gives [join $key] a slack of $slack, under its worst path group's $worst_group"
        break
      }
    }
  }
  return $failures
}
set place_slack {}
set place_masters {}
set place_groups {}
lappend input_failures {*}[read_slack_file $slack_file]
foreach failure $input_failures { puts "FAIL $failure" }
if {[llength $input_failures]} { exit 1 }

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
if {$chip in {"" NULL}} { fail "no layout read from $layout_def" }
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
  if {$view eq "NULL"} { fail "no LEF view of $master" }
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
      if {![dict exists $unit_scale $unit]} { fail "$file has the leakage unit $unit" }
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
    {^enable_tree\d*$} scan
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
  foreach field {added at_place removed changed area leakage} { dict set tally $category $field 0 }
}
# Figures by category, and by unit and category when a unit is given
set unit_tally {}
proc count {category field {amount 1} {unit ""}} {
  if {$unit eq ""} {
    dict set ::tally $category $field [expr {[dict get $::tally $category $field] + $amount}]
    return
  }
  set key [list $unit $category]
  if {![dict exists $::unit_tally $key]} { dict set ::unit_tally $key {added 0 removed 0 changed 0 area 0.0} }
  dict set ::unit_tally $key $field [expr {[dict get $::unit_tally $key $field] + $amount}]
}
proc change {category before after {unit ""}} {
  count $category area [expr {($after eq "" ? 0 : [area $after]) - ($before eq "" ? 0 : [area $before])}]
  count $category leakage [expr {($after eq "" ? 0 : [leakage $after]) - ($before eq "" ? 0 : [leakage $before])}]
  if {$unit ne ""} {
    count $category area [expr {($after eq "" ? 0 : [area $after]) - ($before eq "" ? 0 : [area $before])}] $unit
  }
}

# Unit of a synthesized cell: the top-level hierarchy instance that holds it
proc unit_of_name {name} {
  if {[regexp {^(.*?[^\\])/} $name -> unit]} { return [string map {"\\" ""} $unit] }
  return "(top level)"
}

set unsorted {}
set added_kind {}
dict for {name master} $placed {
  if {[dict exists $synthesized $name]} {
    set before [dict get $synthesized $name]
    if {$before eq $master} continue
    set unit [unit_of_name $name]
    # The scan swap's twin is counted as a scan addition, and any later resize of it as a resize
    if {[dict exists $scan_twins $before]} {
      set twin [dict get $scan_twins $before]
      count scan changed
      count scan changed 1 $unit
      change scan $before $twin $unit
      set before $twin
      if {$before eq $master} continue
    }
    count resized changed
    count resized changed 1 $unit
    change resized $before $master $unit
    continue
  }
  set category [added_category $name $master]
  if {$category eq ""} {
    lappend unsorted "added $name ($master)"
    continue
  }
  dict set added_kind $name $category
  if {[dict exists $place_masters $name]} { count $category at_place }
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
  set unit [unit_of_name $name]
  count $category removed
  count $category removed 1 $unit
  change $category $master "" $unit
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

# Category table
set lines {}
lappend lines "By category: cells added and removed, masters changed, and the net change of cells, area and leakage"
lappend lines "(at_place: added cells that the placement database [file tail $place_db] holds already, made before the clock tree)"
lappend lines [format "%-30s %7s %8s %7s %7s %7s %11s %10s" category added at_place removed changed net area_um2 leak_uW]
set sum_net 0
set sum_area 0.0
set sum_leakage 0.0
set csv [open $report_dir/cell_report.csv w]
puts $csv "category,added,added_at_place,removed,changed_master,net_cells,area_um2,leakage_uw"
dict for {category label} $categories {
  lassign [lmap field {added at_place removed changed area leakage} { dict get $tally $category $field }] added at_place removed changed cell_area cell_leakage
  set net [expr {$added - $removed}]
  lappend lines [format "%-30s %7d %8d %7d %7d %+7d %+11.1f %+10.3f" $label $added $at_place $removed $changed $net $cell_area [expr {$cell_leakage / 1000}]]
  puts $csv [format "%s,%d,%d,%d,%d,%d,%.3f,%.4f" $category $added $at_place $removed $changed $net $cell_area [expr {$cell_leakage / 1000}]]
  incr sum_net $net
  set sum_area [expr {$sum_area + $cell_area}]
  set sum_leakage [expr {$sum_leakage + $cell_leakage}]
}
lappend lines [format "%-30s %7s %8s %7s %7s %+7d %+11.1f %+10.3f" total "" "" "" "" $sum_net $sum_area [expr {$sum_leakage / 1000}]]
lappend lines [format "synthesis %d cells %.1f um2, layout %d cells %.1f um2 (fill cells and SRAMs aside)" \
  $synthesized_count $synthesized_area $placed_count $placed_area]
puts $csv [format "total,,,,%d,%.3f,%.4f" $sum_net $sum_area [expr {$sum_leakage / 1000}]]
close $csv
if {[dict size $no_leakage]} { lappend lines "no leakage in the slow Liberty view of: [dict keys $no_leakage]" }

# Added cells by unit and by the synthesized net they sit on
set unit_rule "Unit and net of an added cell: the cell is followed upstream, input pin to net to driver, through added\
cells to a driver of the synthesized netlist or an input port; that driver's output is the synthesized net the cell\
sits on and the driver's top-level instance its unit ((ports) for a port). A cell of several inputs follows its first\
input in the cell's pin order, a clock-tree cell its clock pin. Clock-tree cells belong to their clock port, reset-tree\
buffers to the reset net they sit on, spare cells and their ties to (spares), other tie cells to the unit of most of\
the synthesized cells they feed. Removed and resized cells belong to their own top-level instance."
set synth_block [ord::get_db_block]

proc first_input {inst category} {
  if {$category eq "clock_tree"} {
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL" && [$clock getNet] ne "NULL"} { return $clock }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
  }
  return ""
}

# Driver of a net of the final layout as {cell instance pin} or {port name ""}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [list cell [[$iterm getInst] getName] [[$iterm getMTerm] getName]] }
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "INPUT"} { return [list port [$port getName] ""] }
  }
  return ""
}

# The driver that an added cell's walk ends at. Spare and tie cells end a walk too, as they drive no synthesized net.
set source_of {}
proc source_of {name} {
  set path {}
  set key ""
  while {![dict exists $::source_of $name]} {
    if {[llength $path] > 1000 || $name in $path} { fail "the walk upstream from [lindex $path 0] loops or runs past 1000 added cells" }
    lappend path $name
    set iterm [first_input [$::block findInst $name] [dict get $::added_kind $name]]
    if {$iterm eq ""} { fail "the added cell $name has no connected input" }
    set key [net_driver [$iterm getNet]]
    if {$key eq ""} { fail "the net [[$iterm getNet] getName] at [$iterm getName /] has no driver" }
    lassign $key kind driver
    if {$kind eq "port" || [dict exists $::synthesized $driver]} break
    if {![dict exists $::added_kind $driver]} { fail "the added cell $name hangs from $driver, which is neither synthesized nor sorted" }
    if {[dict get $::added_kind $driver] in {spare tie}} break
    set name $driver
    set key ""
  }
  if {$key eq ""} { set key [dict get $::source_of $name] }
  foreach step $path { dict set ::source_of $step $key }
  return $key
}

proc synth_net {key} {
  lassign $key kind name pin
  if {$kind eq "port"} {
    set port [$::synth_block findBTerm $name]
    if {$port eq "NULL"} { fail "the synthesized netlist has no port $name" }
    set net [$port getNet]
  } else {
    set inst [$::synth_block findInst $name]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin]}]
    if {$iterm eq "NULL"} { fail "the synthesized netlist has no pin $name/$pin" }
    set net [$iterm getNet]
  }
  if {$net eq "NULL"} { fail "the synthesized pin $name $pin drives no net" }
  return $net
}

proc plain {name} { string map {"\\" ""} $name }

# Tie cells take the unit of most of the synthesized cells they feed
proc tie_unit {name} {
  set units {}
  foreach net [output_nets [$::block findInst $name]] {
    foreach iterm [$net getITerms] {
      set load [[$iterm getInst] getName]
      if {[$iterm isInputSignal] && [dict exists $::synthesized $load]} { dict incr units [unit_of_name $load] }
    }
  }
  if {![dict size $units]} { return "(ties of added cells)" }
  lindex [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 $units]] 0
}

proc key_unit {key} {
  lassign $key kind name
  if {$kind eq "port"} { return "(ports)" }
  if {[dict exists $::synthesized $name]} { return [unit_of_name $name] }
  if {[dict get $::added_kind $name] eq "spare"} { return "(spares)" }
  return [tie_unit $name]
}

proc added_unit {name} {
  switch [dict get $::added_kind $name] {
    spare { return "(spares)" }
    tie { return [tie_unit $name] }
    clock_tree {
      set iterm [first_input [$::block findInst $name] clock_tree]
      if {$iterm eq "" || [catch {clock_port $iterm} port]} { fail "the clock-tree cell $name comes from no clock port" }
      return "(clock [plain $port])"
    }
    reset_tree {
      set key [source_of $name]
      set master [expr {[lindex $key 0] eq "port" ? "port" : [dict get $::placed [lindex $key 1]]}]
      return "(reset [plain [[synth_net $key] getName]] $master)"
    }
  }
  key_unit [source_of $name]
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
  }
  return $nets
}

set added_unit {}
dict for {name category} $added_kind {
  set unit [added_unit $name]
  dict set added_unit $name $unit
  count $category added 1 $unit
  count $category area [area [dict get $placed $name]] $unit
}

# By unit, the categories must add up to the totals
set unit_sums {}
dict for {key figures} $unit_tally {
  set category [lindex $key 1]
  foreach field {added removed changed area} { dict set unit_sums $category $field [expr {([dict exists $unit_sums $category $field] ? [dict get $unit_sums $category $field] : 0) + [dict get $figures $field]}] }
}
dict for {category label} $categories {
  foreach field {added removed changed area} {
    set by_unit [expr {[dict exists $unit_sums $category $field] ? [dict get $unit_sums $category $field] : 0}]
    if {abs($by_unit - [dict get $tally $category $field]) > 0.01} {
      fail "the units' $field of $label add up to $by_unit, the category has [dict get $tally $category $field]"
    }
  }
}

set short_names {
  setup setup restructured restr removed bufinv design_rule drc resized resize hold hold port port reset_tree reset
  clock_tree clock tie tie antenna ant scan scan spare spare other other
}
proc unit_figure {unit category field} {
  if {[dict exists $::unit_tally [list $unit $category]]} { return [dict get $::unit_tally [list $unit $category] $field] }
  return 0
}
set unit_totals {}
foreach key [dict keys $unit_tally] {
  set unit [lindex $key 0]
  dict set unit_totals $unit [expr {([dict exists $unit_totals $unit] ? [dict get $unit_totals $unit] : 0) + [unit_figure $unit [lindex $key 1] added]}]
}
set units [dict keys [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 $unit_totals]]]
set unit_width [tcl::mathfunc::max 24 {*}[lmap unit $units { string length $unit }]]

set unit_lines [list "Cells by unit and category" $unit_rule \
  "Figures: cells added, but -bufinv and -restr (synthesized cells removed), resize (masters changed) and swap (flip-flops changed to scan flip-flops)."]
set header [format "%-*s" $unit_width unit]
foreach {category short} $short_names {
  if {$category eq "removed"} continue
  append header [format " %6s" $short]
  if {$category eq "restructured"} { append header [format " %6s %6s" -restr -bufinv] }
  if {$category eq "scan"} { append header [format " %6s" swap] }
}
append header [format " %7s %7s %10s" added net area_um2]
lappend unit_lines $header
set unit_csv [open $report_dir/cell_units.csv w]
puts $unit_csv "unit,category,added,removed,changed_master,net_cells,area_um2"
set column_sums {}
foreach unit $units {
  set line [format "%-*s" $unit_width $unit]
  set added 0
  set net 0
  set unit_area 0.0
  foreach {category short} $short_names {
    lassign [lmap field {added removed changed area} { unit_figure $unit $category $field }] a r c cell_area
    incr added $a
    incr net [expr {$a - $r}]
    set unit_area [expr {$unit_area + $cell_area}]
    if {$a || $r || $c} { puts $unit_csv [format "\"%s\",%s,%d,%d,%d,%d,%.3f" $unit $category $a $r $c [expr {$a - $r}] $cell_area] }
    if {$category eq "removed"} continue
    append line [format " %6d" [expr {$category eq "resized" ? $c : $a}]]
    if {$category eq "restructured"} { append line [format " %6d %6d" [expr {-$r}] [expr {-[unit_figure $unit removed removed]}]] }
    if {$category eq "scan"} { append line [format " %6d" $c] }
  }
  append line [format " %7d %+7d %+10.1f" $added $net $unit_area]
  lappend unit_lines $line
}
close $unit_csv

# Nets that carry added cells: every added cell but the spares and the tie cells, by the synthesized net it sits on
set net_categories {setup restructured design_rule hold port reset_tree clock_tree antenna scan other}
set net_cells {}
set off_net {}
dict for {name category} $added_kind {
  if {$category in {spare tie}} {
    dict incr off_net $category
    continue
  }
  set key [source_of $name]
  lassign $key kind driver
  if {$kind eq "cell" && ![dict exists $synthesized $driver]} {
    dict incr off_net "hanging from spare or tie cells"
    continue
  }
  dict incr net_cells $key
  dict incr net_cells [list $key $category]
}

# Routed length of a wire in database units: the centre lines of its paths, vias aside, as the router counts it.
# One decoder serves every wire, as deleting decoders corrupted the heap.
set wire_decoder [odb::dbWireDecoder]
proc wire_length {wire} {
  set decoder $::wire_decoder
  $decoder begin $wire
  set length 0
  set points {}
  set previous ""
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      if {$previous ne ""} { incr length [expr {abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}] }
      set previous [list $x $y]
      dict set points [$decoder getJunctionId] $previous
    } elseif {$op == $::odb::dbWireDecoder_JUNCTION} {
      set junction [$decoder getJunctionValue]
      set previous [expr {[dict exists $points $junction] ? [dict get $points $junction] : ""}]
    } elseif {$op == $::odb::dbWireDecoder_VIA || $op == $::odb::dbWireDecoder_TECH_VIA} {
      if {$previous ne ""} { dict set points [$decoder getJunctionId] $previous }
    } elseif {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set previous ""
    }
  }
  return $length
}

# Routed length in um of the driver's net in the final layout and of every net behind the added cells that hang from
# it, with the count of those nets and of those without wires
proc tree_length {key} {
  lassign $key kind name pin
  if {$kind eq "port"} {
    set net [[$::block findBTerm $name] getNet]
  } else {
    set net [[[$::block findInst $name] findITerm $pin] getNet]
  }
  set queue [list $net]
  set seen {}
  set length 0
  set unrouted 0
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set wire [$net getWire]
    if {$wire eq "NULL"} { incr unrouted } else { incr length [wire_length $wire] }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [[$iterm getInst] getName]
      if {![dict exists $::source_of $load] || [dict get $::source_of $load] ne $key} continue
      set followed [first_input [$iterm getInst] [dict get $::added_kind $load]]
      if {$followed eq "" || [$followed getNet] ne $net} continue
      lappend queue {*}[output_nets [$iterm getInst]]
    }
  }
  list [expr {double($length) / $::dbu}] [dict size $seen] $unrouted
}

# Half perimeter of the synthesized net's pins as the final layout places them. A load that is a synthesized buffer or
# inverter which the layout removed hands on its own loads, which now hang from this net; the pins of other cells that
# the layout removed count as gone. Returns the half perimeter in um, the pins gone and the loads reached.
proc synth_net_box {net} {
  set xs {}
  set ys {}
  set gone 0
  set reached 0
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      set inst [$::block findInst $name]
      set placed_pin [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [[$iterm getMTerm] getName]]}]
      if {$placed_pin eq "NULL"} {
        if {[$iterm isInputSignal] && [is_buffer_or_inverter [dict get $::synthesized $name]]} {
          lappend queue {*}[output_nets [$iterm getInst]]
        } else {
          incr gone
        }
        continue
      }
      if {[$iterm isInputSignal]} { incr reached }
      lassign [$placed_pin getAvgXY] found x y
      if {!$found} {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      lappend xs $x
      lappend ys $y
    }
    foreach port [$net getBTerms] {
      set placed_port [$::block findBTerm [$port getName]]
      if {$placed_port eq "NULL"} {
        incr gone
        continue
      }
      if {[$port getIoType] eq "OUTPUT"} { incr reached }
      set box [$placed_port getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {[llength $xs] < 2} { return [list gone $gone $reached] }
  set hpwl [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  list [expr {double($hpwl) / $::dbu}] $gone $reached
}

set net_rows {}
set hpwl_gone 0
set slack_gone 0
set pins_gone 0
set unrouted_nets 0
dict for {key total} $net_cells {
  if {[llength $key] != 3} continue
  lassign $key kind name pin
  set net [synth_net $key]
  set loads 0
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
  foreach port [$net getBTerms] { if {[$port getIoType] eq "OUTPUT"} { incr loads } }
  lassign [synth_net_box $net] hpwl gone reached
  if {$gone} { incr pins_gone }
  if {$hpwl eq "gone"} { incr hpwl_gone }
  lassign [tree_length $key] routed tree_nets unrouted
  if {$unrouted} { incr unrouted_nets }
  if {$kind eq "port"} {
    set driver "port $name"
    set master_before "(port)"
    set master_after "(port)"
  } else {
    set driver "$name/$pin"
    set master_before [dict get $synthesized $name]
    set master_after [dict get $placed $name]
  }
  if {[dict exists $place_slack $key]} {
    set slack [dict get $place_slack $key]
  } else {
    set slack gone
    incr slack_gone
  }
  lappend net_rows [list $total [plain [$net getName]] [plain $driver] $master_before $master_after \
    [lmap category $net_categories { expr {[dict exists $net_cells [list $key $category]] ? [dict get $net_cells [list $key $category]] : 0} }] \
    $loads $reached $hpwl $gone $routed $tree_nets $unrouted $slack]
}
if {![llength $net_rows]} { fail "no added cell sits on a synthesized net" }
set net_rows [lsort -index 0 -integer -decreasing [lsort -index 1 $net_rows]]

set net_csv [open $report_dir/cell_nets.csv w]
puts $net_csv "net,driver,master_synthesized,master_final,added,[join $net_categories ,],fanout,loads_placed,hpwl_um,pins_gone,routed_um,routed_nets,unrouted_nets,slack_before_repair_ns"
foreach row $net_rows {
  lassign $row total net driver before after counts loads reached hpwl gone routed tree_nets unrouted slack
  puts $net_csv [format "\"%s\",\"%s\",%s,%s,%d,%s,%d,%d,%s,%d,%.1f,%d,%d,%s" $net $driver $before $after $total [join $counts ,] \
    $loads $reached [expr {$hpwl eq "gone" ? $hpwl : [format %.1f $hpwl]}] $gone $routed $tree_nets $unrouted $slack]
}
close $net_csv

set net_limit [setting NET_ROWS 40]
set slack_note [join [lmap {group worst ends} $place_groups { format "%s %.3f ns (%d ends)" $group $worst $ends }] ", "]
set net_lines [list [format "Nets that carry the most added cells, %d of %d (all in cell_nets.csv)" [tcl::mathfunc::min $net_limit [llength $net_rows]] [llength $net_rows]] \
  "added: cells sitting on the net by category (restr restructured, drc design-rule, reset/clock tree buffers, ant antenna diodes);\
fanout: loads of the net in the synthesized netlist; hpwl: half perimeter of its synthesized pins in the final placement,\
the loads of synthesized buffers and inverters that the layout removed in place of their inputs (gone: no load of the\
synthesized net is left, as restructuring replaced them all); routed: routed wire of the net and of every net behind its added cells in the final DEF; slack: worst setup slack through\
the driver's output before repair ([file tail $place_db], slow corner, functional mode, ideal clocks, wires estimated from the\
placement; none: no constrained path, clock: a clock net); master: the driver's in the synthesized netlist, * where the layout resized it" \
  "placement timing of the slack figures: worst setup $slack_note"]
set header [format "%4s %5s" # added]
foreach category $net_categories { append header [format " %5s" [dict get $short_names $category]] }
append header [format " %6s %7s %8s %8s  %-16s %s" fanout hpwl_um routed_um slack_ns master "net <- driver"]
lappend net_lines $header
set rank 0
foreach row [lrange $net_rows 0 [expr {$net_limit - 1}]] {
  lassign $row total net driver before after counts loads reached hpwl gone routed tree_nets unrouted slack
  set line [format "%4d %5d" [incr rank] $total]
  foreach figure $counts { append line [format " %5d" $figure] }
  set slack_text [expr {$slack eq "INF" ? "none" : ($slack in {gone clock} ? $slack : [format %.3f $slack])}]
  append line [format " %6d %7s %8.0f %8s  %-16s %s <- %s" $loads [expr {$hpwl eq "gone" ? $hpwl : [format %.0f $hpwl]}] $routed $slack_text \
    [expr {$before eq $after ? $before : "$before*"}] $net $driver]
  lappend net_lines $line
}
set multi_unit 0
dict for {name category} $added_kind {
  if {$category in {spare tie clock_tree}} continue
  set units_in {}
  foreach iterm [[$block findInst $name] getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set key [net_driver [$iterm getNet]]
    if {$key eq ""} continue
    lassign $key kind driver
    if {$kind eq "cell" && ![dict exists $synthesized $driver] && [dict get $added_kind $driver] ni {spare tie}} { set key [source_of $driver] }
    dict set units_in [key_unit $key] 1
  }
  if {[dict size $units_in] > 1} { incr multi_unit }
}
lappend net_lines "on no synthesized net: [join [lmap {what number} $off_net { string cat "$number " [dict get {spare "spare cells and their ties" tie "tie cells" "hanging from spare or tie cells" "cells hanging from spare or tie cells"} $what] }] {, }];\
 $multi_unit added cells have inputs from more than one unit and count under their first input's"
lappend net_lines "nets with synthesized pins of restructured cells that the final layout lacks (left out of hpwl): $pins_gone,\
 of them with no load left (hpwl gone): $hpwl_gone; with unrouted nets behind them: $unrouted_nets;\
 drivers absent from the placement database (slack gone): $slack_gone"

# Hold cells: the register, macro and port pins that each one reaches, through combinational cells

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
# The four groups of the summary: the scan ports (scan_in, scan_out) join the scan data pins, the crossings join the
# other registers, in the order ports, SRAM inputs, other, scan paths
set four_groups {
  port  "ports"
  sram  "SRAM inputs"
  other "other"
  scan  "scan paths (SCD pins, scan_in and scan_out ports)"
  none  "no endpoint found"
}
set scan_ports {scan_in* scan_out*}
dict for {group label} $groups { dict set hold_tally $group {cells 0 delay_cells 0 area 0.0 pins 0} }
dict for {group label} $four_groups { dict set hold_four $group {cells 0 delay_cells 0 area 0.0 pins 0} }
proc tally_hold {group field amount {table hold_tally}} {
  upvar #0 $table tally
  dict set tally $group $field [expr {[dict get $tally $group $field] + $amount}]
}
proc is_scan_port {name} {
  foreach pattern $::scan_ports { if {[string match $pattern [plain $name]]} { return 1 } }
  return 0
}
set hold_csv [open $report_dir/hold_cells.csv w]
puts $hold_csv "instance,master,group,input_port,port_pins,sram_pins,crossing_pins,other_pins,scan_pins,example_pin,four_group"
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
  set four {port 0 sram 0 other 0 scan 0}
  if {$source ne ""} { dict incr four [expr {[is_scan_port $source] ? "scan" : "port"}] }
  foreach end $ends {
    lassign $end kind pin
    switch $kind {
      port { dict incr four [expr {[is_scan_port $pin] ? "scan" : "port"}] }
      crossing - other { dict incr four other }
      default { dict incr four $kind }
    }
  }
  set four_group none
  foreach candidate [dict keys $four] {
    if {[dict get $four $candidate]} {
      set four_group $candidate
      break
    }
  }
  tally_hold $four_group cells 1 hold_four
  tally_hold $four_group delay_cells [string match sg13g2_dlygate* $master] hold_four
  tally_hold $four_group area [area $master] hold_four
  tally_hold $four_group pins [llength $ends] hold_four
  puts $hold_csv [join [list $name $master $group $source {*}[dict values $reached] [lindex $ends 0 1] $four_group] ,]
}
close $hold_csv

set hold_lines [list "Hold cells by the endpoints they serve: a cell counts in the first group it reaches, in this order,\
and as a scan cell only when all it reaches is a scan data pin or port" [format "%-52s %6s %6s %8s %9s" group cells delay pins area_um2]]
set hold_cells 0
dict for {group label} $four_groups {
  set figures [lmap field {cells delay_cells pins area} { dict get $hold_four $group $field }]
  incr hold_cells [lindex $figures 0]
  lappend hold_lines [format "%-52s %6d %6d %8d %9.1f" $label {*}$figures]
}
if {$hold_cells != [dict get $tally hold added]} { fail "the hold groups hold $hold_cells cells, the hold category [dict get $tally hold added]" }
lappend hold_lines "" "The same cells in finer groups (port paths include the scan ports)"
lappend hold_lines [format "%-52s %6s %6s %8s %9s" group cells delay pins area_um2]
dict for {group label} $groups {
  lappend hold_lines [format "%-52s %6d %6d %8d %9.1f" $label {*}[lmap field {cells delay_cells pins area} { dict get $hold_tally $group $field }]]
}

# Summary
set spare_ties 0
set spare_cells 0
dict for {name category} $added_kind {
  if {$category ne "spare"} continue
  if {[string match sg13g2_tie* [dict get $placed $name]]} { incr spare_ties } else { incr spare_cells }
}
set besides {}
dict for {category label} $categories {
  if {$category eq "spare"} continue
  set figure [expr {[dict get $tally $category added] - [dict get $tally $category removed]}]
  if {$figure || [dict get $tally $category added]} { lappend besides [list $label $figure [dict get $tally $category added] [dict get $tally $category removed]] }
}
set besides [lsort -index 1 -integer -decreasing $besides]
set summary_lines [list "Cells of the layout against synthesis, [file tail $layout_def] against [file tail $netlist_file]" "" "Summary" \
  [format "  %-52s %7d" "cells synthesized (SRAMs aside)" $synthesized_count] \
  [format "  %-52s %7d" "cells placed (fill cells and SRAMs aside, no taps)" $placed_count] \
  [format "  %-52s %7d   %d cells and %d tie cells, instances spare_*" "spare cells and their ties, added on purpose" [expr {$spare_cells + $spare_ties}] $spare_cells $spare_ties] \
  [format "  %-52s %+7d" "added besides the spares, net, by category:" [expr {$sum_net - [dict get $tally spare added]}]]]
foreach entry $besides {
  lassign $entry label figure added removed
  lappend summary_lines [string trimright [format "    %-50s %+7d   %s" $label $figure [expr {$added && $removed ? "$added added, $removed removed" : ""}]]]
}
set early [lmap {category label} $categories {
  if {$category eq "spare" || ![dict get $tally $category at_place]} continue
  string cat "$label [dict get $tally $category at_place]"
}]
if {[llength $early]} {
  lappend summary_lines "  made by the placement stage already (in [file tail $place_db], before the clock tree and before any setup or hold\
 repair): [join $early {, }]"
  if {[dict get $tally setup at_place]} {
    lappend summary_lines "  (the placement stage runs design repair alone, so its [dict get $tally setup at_place] setup repair buffers are design-repair\
 buffers that the prefix rebuffer* sorts as setup repair buffers)"
  }
}

set lines [concat $summary_lines {""} $lines {""} $unit_lines {""} $net_lines {""} $hold_lines]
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
puts "cell report in $report_dir/cell_report.txt, .csv, cell_units.csv, cell_nets.csv and hold_cells.csv"
