# The registers behind each clock gate of the routed layout: each flip-flop's clock pin is walked back through the
# clock tree's buffers and inverters to the clock port, and every gate met on the way is counted. A gate's copies
# (the tree stage copies a bank gate per leaf) count as the gate they copy.

source flow/settings.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}
set layout_def [setting LAYOUT_DEF $pnr_dir/final.def]
set report_dir [setting REPORT_DIR ""]
if {$report_dir eq ""} { error "REPORT_DIR must name the folder for the reports" }
file mkdir $report_dir

# The five gates that stop a whole unit (specification, section Clock gates); every other gate is a bank gate
set unit_gates {
  u_acq/u_clock_gate/u_cell
  gen_channel[0].u_channel/u_gate/u_cell
  gen_channel[0].u_channel/u_cic/u_comb_gate/u_cell
  gen_channel[0].u_channel/u_snr/u_snr_gate/u_cell
  u_loop/u_gate/u_cell
}

set db [odb::dbDatabase_create]
odb::read_lef $db $tech_lef
odb::read_lef $db $cell_lef
foreach lef $sram_lefs { odb::read_lef $db $lef }
set chip [odb::read_def [$db getTech] $layout_def]
if {$chip in {"" NULL}} { error "no layout read from $layout_def" }
set block [$chip getBlock]

# The name without the DEF's escapes and without a copy's suffix
proc gate_name {inst} {
  return [regsub {_copy[0-9]+$} [string map {"\\" ""} [$inst getName]] ""]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# The input pin through which a tree cell passes the clock, or "" if the cell is not a tree cell
proc clock_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_slgcp_* $master]} { set pin CLK } \
  elseif {[regexp {^sg13g2_(buf|clkbuf|inv|clkinv)_} $master]} { set pin A } \
  else { return "" }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq $pin} { return $iterm }
  }
  return ""
}

set gates_by_name {}
set cells_of_gate {}
set flops 0
set unreached {}
set behind {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_slgcp_* $master]} {
    set name [gate_name $inst]
    dict incr cells_of_gate $name
    continue
  }
  if {![regexp {^sg13g2_s?df} $master]} { continue }
  incr flops
  set clock_pin ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} { set clock_pin $iterm }
  }
  if {$clock_pin eq "" || [$clock_pin getNet] in {"" NULL}} { lappend unreached [$inst getName]; continue }
  set net [$clock_pin getNet]
  set met {}
  set port ""
  for {set step 0} {$step < 200} {incr step} {
    if {[llength [$net getBTerms]] > 0} { set port [[lindex [$net getBTerms] 0] getName]; break }
    set driver [driver_of $net]
    if {$driver eq ""} { break }
    set cell [$driver getInst]
    set input [clock_input $cell]
    if {$input eq "" || [$input getNet] in {"" NULL}} { break }
    if {[string match sg13g2_slgcp_* [[$cell getMaster] getName]]} {
      lappend met [gate_name $cell]
    }
    set net [$input getNet]
  }
  if {$port eq ""} { lappend unreached [$inst getName]; continue }
  dict lappend behind $port $met
}

set out [open $report_dir/gate_report.txt w]
puts $out "Flip-flops behind the clock gates, [file tail $layout_def]"
puts $out [format "%-12s %9s %9s %9s %9s %9s" clock flops ungated "unit only" "bank only" both]
set total_gated 0
set total_bank 0
foreach port [lsort [dict keys $behind]] {
  set counts [dict create none 0 unit 0 bank 0 both 0]
  foreach met [dict get $behind $port] {
    set unit 0
    set bank 0
    foreach gate $met {
      if {$gate in $unit_gates} { set unit 1 } else { set bank 1 }
      dict incr gates_by_name $gate
    }
    if {$unit && $bank} { dict incr counts both } elseif {$unit} { dict incr counts unit } \
    elseif {$bank} { dict incr counts bank } else { dict incr counts none }
  }
  set n [llength [dict get $behind $port]]
  puts $out [format "%-12s %9d %9d %9d %9d %9d" $port $n [dict get $counts none] [dict get $counts unit] \
    [dict get $counts bank] [dict get $counts both]]
  incr total_gated [expr {$n - [dict get $counts none]}]
  incr total_bank [expr {[dict get $counts bank] + [dict get $counts both]}]
}
puts $out "flip-flops $flops, behind a gate $total_gated, behind a bank gate $total_bank, not traced to a clock port [llength $unreached]"

set unit_count 0
set bank_count 0
set copies 0
foreach gate [dict keys $cells_of_gate] {
  if {$gate in $unit_gates} { incr unit_count } else { incr bank_count }
  incr copies [expr {[dict get $cells_of_gate $gate] - 1}]
}
puts $out "gates: $unit_count unit, $bank_count bank; gate cells [expr {$unit_count + $bank_count + $copies}], of them $copies copies"
puts $out ""
puts $out [format "%-70s %5s %6s %6s" gate kind cells flops]
foreach gate [lsort [dict keys $cells_of_gate]] {
  set kind [expr {$gate in $unit_gates ? "unit" : "bank"}]
  set n [expr {[dict exists $gates_by_name $gate] ? [dict get $gates_by_name $gate] : 0}]
  puts $out [format "%-70s %5s %6d %6d" $gate $kind [dict get $cells_of_gate $gate] $n]
}
close $out
foreach name $unit_gates {
  if {![dict exists $cells_of_gate $name]} { error "unit gate $name is not in the layout" }
}
if {[llength $unreached] > 0} { error "[llength $unreached] flip-flops not traced to a clock port, first [lindex $unreached 0]" }
