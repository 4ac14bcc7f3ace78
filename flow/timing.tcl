# Timing summaries and repair margins of the stages behind the clock tree

# Worst slack, total negative slack and endpoint count per scene, check and path group
proc slack_lines {scene delay} {
  set lines {}
  foreach group [sta::path_group_names] {
    if {$group eq "unconstrained"} continue
    set ends [find_timing_paths -scenes $scene -path_delay $delay -path_group [list $group] \
      -group_path_count 100000 -endpoint_path_count 1]
    if {![llength $ends]} continue
    set slacks [lmap end $ends { get_property $end slack }]
    set total 0.0
    foreach slack $slacks { if {$slack < 0} { set total [expr {$total + $slack}] } }
    lappend lines [format "%-10s %-6s %-14s %9.3f %10.3f %7d" $scene [expr {$delay eq "max" ? "setup" : "hold"}] \
      $group [tcl::mathfunc::min {*}$slacks] $total [llength $ends]]
  }
  return $lines
}

proc limit_count {kind} {
  with_output_to_variable text { report_check_types -$kind -violators }
  return [llength [regexp -all -inline -line {\(VIOLATED\)} $text]]
}

# Summary and worst paths of a stage, in both modes at both corners
proc stage_report {stage {note "wires estimated from the placement"}} {
  set summary [open $::pnr_dir/${stage}_timing.summary w]
  puts $summary "Timing after $stage, $note, 5% OCV"
  puts $summary [format "%-10s %-6s %-14s %9s %10s %7s" scene check group worst_ns total_ns ends]
  foreach {scene mode corner} [scenes] {
    foreach delay {max min} {
      foreach line [slack_lines $scene $delay] { puts $summary $line }
    }
  }
  foreach kind {max_slew max_capacitance max_fanout} {
    puts $summary [format "%-15s %d violations" $kind [limit_count $kind]]
  }
  set cells 0
  set buffers 0
  set area 0.0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] in $::fill_cells} continue
    incr cells
    if {[$master getName] in $::buffer_masters} { incr buffers }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  puts $summary [format "cells %d, of them %d buffers, %.0f um2 without the SRAMs and fillers" $cells $buffers $area]
  close $summary

  set report $::pnr_dir/${stage}_timing.rpt
  file copy -force $::pnr_dir/${stage}_timing.summary $report
  foreach {scene mode corner} [scenes] {
    foreach delay {max min} {
      report_checks -scenes $scene -path_delay $delay -group_path_count 1 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 >> $report
    }
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

  set file [open $::pnr_dir/${stage}_timing.summary]
  puts [read $file]
  close $file
}

# Extra hold uncertainty at the SRAM clock pins while hold is repaired, so that their inputs keep the SRAM margin
# where the rest of the design keeps the general one. A pin's uncertainty replaces its clock's, so it starts from
# the constraints' own hold uncertainty; an extra of 0 takes the margin off again for the reports.
proc sram_clock_pins {} {
  set srams [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
  get_pins -of_objects $srams -filter "name =~ *_CLK && name !~ *BIST*"
}

proc sram_hold_margin {{extra default}} {
  if {$extra eq "default"} { set extra [expr {$::sram_hold_margin - $::hold_margin}] }
  set pins [sram_clock_pins]
  foreach {mode sdc} $::modes {
    set file [open $sdc]
    set text [read $file]
    close $file
    if {![regexp -line {^set_clock_uncertainty -hold (\S+)} $text -> uncertainty]} {
      error "no hold uncertainty in $sdc"
    }
    set_mode $mode
    set_clock_uncertainty -hold [expr {$uncertainty + $extra}] $pins
  }
  set_mode [lindex $::modes 0]
  return [llength $pins]
}

# Extracted parasitics for the timer, each corner's capacitance scaled from the nominal extraction rules by its
# spread, through the SPEF's capacitance unit, and read for every scene
proc extracted_parasitics {stem} {
  extract_parasitics -ext_model_file $::extraction_rules
  write_spef $stem.spef
  dict for {corner view} $::corners {
    set scale [lindex $view 2]
    set source [open $stem.spef]
    set target [open ${stem}_$corner.spef w]
    set replaced 0
    while {[gets $source line] >= 0} {
      if {[regexp {^\*C_UNIT\s+1\s+PF} $line]} {
        puts $target "*C_UNIT $scale PF"
        set replaced 1
        break
      }
      puts $target $line
    }
    fcopy $source $target
    close $source
    close $target
    if {!$replaced} { error "$stem.spef has no capacitance unit of 1 PF" }
  }
  read_corner_spefs $stem
}

proc read_corner_spefs {stem} {
  foreach {scene mode corner} [scenes] { read_spef -corner $scene ${stem}_$corner.spef }
}

# Clock arrival at the sinks of each clock, per corner: registers, SRAM clock pins and clock gates
proc clock_arrival {corner pin} {
  with_output_to_variable text { report_arrival -scene $corner $pin }
  if {[regexp {\^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} { return [expr {($early + $late) / 2}] }
  return ""
}

# The early or the late clock arrival at a pin, per corner
proc clock_arrival_edge {corner pin edge} {
  with_output_to_variable text { report_arrival -scene $corner $pin }
  if {[regexp {\^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} { return [set $edge] }
  return ""
}

proc clock_report {file} {
  set report [open $file w]
  puts $report "Clock arrival at the sinks, midway between early and late, ns"
  puts $report [format "%-11s %-5s %-9s %6s %7s %7s %7s" clock corner sinks count min mean max]
  foreach clock [get_clocks *] {
    set pins [all_registers -clock $clock -clock_pins -edge_triggered]
    foreach corner [dict keys $::corners] {
      set kinds {}
      foreach pin $pins {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match RM_IHPSG13_* $cell]} {
          set kind sram
        } else {
          set kind register
        }
        set arrival [clock_arrival $corner $pin]
        if {$arrival ne ""} { dict lappend kinds $kind $arrival }
      }
      set gates [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ sg13g2_slgcp*"] -filter "name == CLK"]
      foreach pin $gates {
        if {[get_name $clock] ni [lmap found [get_property $pin clocks] { get_name $found }]} continue
        set arrival [clock_arrival $corner $pin]
        if {$arrival ne ""} { dict lappend kinds gate $arrival }
      }
      dict for {kind values} $kinds {
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        puts $report [format "%-11s %-5s %-9s %6d %7.3f %7.3f %7.3f" [get_name $clock] $corner $kind [llength $values] \
          [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
      }
    }
  }
  close $report
}

# Bank gates moved up the tree
# The tree builder hangs a bank gate where a buffer of the same depth would hang, so the gate's own delay comes on
# top of its branch. In the first layout with the bank gates (trial run gates-1) their registers reached the
# flip-flops up to 0.18 ns after the mean of the clock's registers once routed, and the slow-corner skew was
# 0.274 ns. A gate whose registers' latest arrival at the slow corner lies more than gate_lift_late after the mean of
# its clock's registers is moved onto the input net of the buffer in front of it, if its registers' earliest arrival
# then stays at or after the clock's earliest and that net stays within the fanout limit. A buffer left without
# loads goes. Only buffers are passed, never another gate, so each register keeps the gates it had. The arrivals
# come from the parasitics loaded at the call; the caller routes and extracts the changed nets.
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# The nearest gate in front of a clock pin, through buffers, or "" for the clock's root
proc gate_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL" && [set driver [clock_driver $net]] ne ""} {
    set inst [$driver getInst]
    if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} { return [$inst getName] }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc net_loads {net} {
  llength [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
}

proc lift_gates {late_limit fanout_limit} {
  set block [ord::get_db_block]
  set moved {}
  set plans {}
  foreach clock [get_clocks *] {
    set sums {}
    set all {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
      set arrival [clock_arrival slow $pin]
      if {$arrival eq ""} continue
      lappend all $arrival
      set gate [gate_of [sta::sta_to_db_pin $pin]]
      if {$gate ne ""} { dict lappend sums $gate $arrival }
    }
    if {![llength $all]} continue
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    set earliest [tcl::mathfunc::min {*}$all]
    dict for {gate arrivals} $sums {
      set late [expr {[tcl::mathfunc::max {*}$arrivals] - $mean}]
      if {$late <= $late_limit} continue
      set clock_pin [[$block findInst $gate] findITerm CLK]
      set driver [clock_driver [$clock_pin getNet]]
      if {$driver eq ""} continue
      set buffer [$driver getInst]
      if {[[$buffer getMaster] getName] ni $::buffer_masters} continue
      set delay [expr {[clock_arrival slow [sta::db_to_sta_pin $clock_pin]] - \
        [clock_arrival slow [sta::db_to_sta_pin [$buffer findITerm A]]]}]
      if {[tcl::mathfunc::min {*}$arrivals] - $delay < $earliest} continue
      lappend plans [list $gate $buffer $late $delay [llength $arrivals]]
    }
  }
  # The moves after all arrivals are read, so that none reads a half-changed tree
  foreach plan $plans {
    lassign $plan gate buffer late delay count
    set clock_pin [[$block findInst $gate] findITerm CLK]
    set net [$clock_pin getNet]
    set upper [[$buffer findITerm A] getNet]
    if {[net_loads $upper] >= $fanout_limit} continue
    $clock_pin disconnect
    $clock_pin connect $upper
    puts [format "Gate %s: %d registers, the latest %.3f ns after the mean, moved in front of %s (%.3f ns)" $gate \
      $count $late [$buffer getName] $delay]
    if {[net_loads $net] == 0} {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
    }
    lappend moved $gate
  }
  return $moved
}

# Port budgets on the stage's wires
# The constraints pick the port budgets' reference register, the one nearest the mean clock arrival, when they are
# read, from the wires loaded at that moment; a session that opens a database reads them before any wires. And a
# load that they set is timed wrongly until the wires are loaded again ('signoff help timing'). So a stage reads
# the constraints once its wires are there, then loads the same wires again: load is the command that loads them.
proc budgets_on_wires {load} {
  read_modes
  {*}$load
}
