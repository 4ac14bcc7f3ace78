# Worst paths of the routed layout with its extracted parasitics, and the port budgets they use

source flow/settings.tcl
source flow/timing.tcl
package require json

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}
set layout_def [setting LAYOUT_DEF $pnr_dir/final.def]
set parasitics [setting PARASITICS $pnr_dir/final]
set signoff_figures [setting SIGNOFF_FIGURES runs/signoff.csv]
set report_dir [setting REPORT_DIR ""]
if {$report_dir eq ""} { error "REPORT_DIR must name the folder for the reports" }
file mkdir $report_dir

# Sessions: setup of the functional mode at the slow corner, hold of both modes at the fast one.
# Each mode and corner is timed in a session of its own. With several corners in one session the fast scenes take
# slow delays, and the port-budget helper of the constraints refuses a second mode's reference pin on a port.
set sessions {
  func  slow max
  func  fast min
  shift fast min
}

set port_groups {
  "if_* in"        from {if_valid if_data[*]}
  "bb_* out"       to   {bb_valid[*] bb_i[*] bb_q[*]}
  "cmd_* in"       from {cmd_valid cmd_data[*]}
  "cmd_ready out"  to   {cmd_ready}
  "rpt_* out"      to   {rpt_valid rpt_data[*]}
  "rpt_ready in"   from {rpt_ready}
}

set fields {kind mode corner check group slack_ns start end depth launch_ns launch_cell net_ns net cell_ns skew_ns
  crpr_ns distance_um outside_ns used_ns limit_ns}

# One session
if {[info exists ::env(PATH_SESSION)]} {
  lassign $::env(PATH_SESSION) mode corner delay
  set ::clock_tree_built 1
  foreach lib [corner_libs $corner] { read_liberty $lib }
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $sram_lefs { read_lef $lef }
  read_def $layout_def

  # The router's SPEF divides its names with '/', which also stands inside the flat names of a DEF design.
  # A copy that declares '|' as the divider keeps those names whole.
  set spef ${parasitics}_$corner.spef
  set source [open $spef]
  set header {}
  while {[gets $source line] >= 0 && ![regexp {^\*DIVIDER\s+(\S)} $line -> divider]} { lappend header $line }
  if {![info exists divider]} { error "$spef has no divider line" }
  if {$divider eq "/"} {
    set copy $report_dir/parasitics_${mode}_$corner.spef
    set target [open $copy w]
    puts $target [join $header \n]
    puts $target "*DIVIDER |"
    fcopy $source $target
    close $target
    set spef $copy
    set divider |
  }
  close $source
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /
  if {[info exists copy]} { file delete $copy }
  report_parasitic_annotation

  # Constraints after the parasitics, so that the port budgets follow the extracted clock arrival
  read_sdc [dict get $modes $mode]
  set_propagated_clock [all_clocks]

  proc captured {args} {
    sta::redirect_string_begin
    set failed [catch { report_checks {*}$args } message]
    set text [sta::redirect_string_end]
    if {$failed} { error $message }
    return $text
  }

  proc json_paths {args} {
    set text [captured {*}$args -format json]
    set start [string first "\{" $text]
    if {$start < 0} { return {} }
    dict get [json::json2dict [string range $text $start end]] checks
  }

  proc ns {seconds} { expr {$seconds * 1e9} }

  proc point_instance {point} {
    expr {[dict exists $point instance] ? [dict get $point instance] : ""}
  }

  # Figures of one path: depth, launch delay, largest net and cell delays, skew and distance
  proc describe {path} {
    set points [dict get $path source_path]
    set start [lindex $points 0]
    set end [lindex $points end]
    set depth 0
    foreach instance [lsort -unique [lmap point $points { point_instance $point }]] {
      if {$instance ni [list "" [point_instance $start] [point_instance $end]]} { incr depth }
    }

    # The data path starts at the launching cell's output, so its delay is counted from the clock pin
    set clock_points [expr {[dict exists $path source_clock_path] ? [dict get $path source_clock_path] : {}}]
    set launch 0.0
    set launch_cell ""
    if {[point_instance $start] ne "" && [llength $clock_points]} {
      set launch [expr {[dict get $start arrival] - [dict get [lindex $clock_points end] arrival]}]
      set launch_cell [dict get $start cell]
    }
    set net_delay 0.0
    set net_name ""
    set cell_delay 0.0
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
      set delay [expr {[dict get $to arrival] - [dict get $from arrival]}]
      if {[point_instance $from] ne "" && [point_instance $from] eq [point_instance $to]} {
        if {$delay > $cell_delay} { set cell_delay $delay }
      } elseif {$delay > $net_delay} {
        set net_delay $delay
        set net_name [expr {[dict exists $to net] ? [dict get $to net] : ""}]
      }
    }

    set latency {}
    foreach side {source_clock_path target_clock_path} {
      if {[dict exists $path $side] && [llength [dict get $path $side]]} {
        set clock [dict get $path $side]
        lappend latency [expr {[dict get [lindex $clock end] arrival] - [dict get [lindex $clock 0] arrival]}]
      } else {
        lappend latency 0.0
      }
    }
    set distance [expr {(abs([dict get $end x] - [dict get $start x]) + abs([dict get $end y] - [dict get $start y])) * 1e6}]
    set crpr [expr {[dict exists $path crpr] ? [dict get $path crpr] : 0.0}]

    list slack_ns [ns [dict get $path slack]] start [dict get $path startpoint] end [dict get $path endpoint] \
      depth $depth launch_ns [ns $launch] launch_cell $launch_cell net_ns [ns $net_delay] net $net_name \
      cell_ns [ns $cell_delay] skew_ns [ns [expr {[lindex $latency 1] - [lindex $latency 0]}]] crpr_ns [ns $crpr] \
      distance_um $distance
  }

  # Time spent inside the block and the time it may take, from the input port's arrival or from the launching
  # clock edge to an output port. The outside delay is the constraint's, read from the text report of the same
  # path, as the JSON one leaves out the clock path of an input delay's reference pin.
  proc budget {path direction delay} {
    set points [dict get $path source_path]
    if {$direction eq "from"} {
      set port [dict get [lindex $points 0] pin]
      set origin [dict get [lindex $points 0] arrival]
    } else {
      set port [dict get [lindex $points end] pin]
      set clock_points [expr {[dict exists $path source_clock_path] ? [dict get $path source_clock_path] : {}}]
      set origin [expr {[llength $clock_points] ? [dict get [lindex $clock_points 0] arrival] : 0.0}]
    }
    set text [captured -$direction [get_ports $port] -path_delay $delay -format full -digits 4]
    if {![regexp -line {^\s*(-?[\d.]+)\s+-?[\d.]+\s+\S*\s*(input|output) external delay} $text -> outside kind]} {
      error "no external delay on the path $direction $port"
    }
    if {$outside == 0} {
      set outside 0.0
    } elseif {$kind eq "output"} {
      set outside [expr {-$outside}]
    }
    list outside_ns $outside used_ns [ns [expr {[dict get $path data_arrival_time] - $origin}]] \
      limit_ns [ns [expr {[dict get $path required_time] - $origin}]]
  }

  set rows {}
  set check [expr {$delay eq "max" ? "setup" : "hold"}]

  # Five worst endpoints over all path groups
  set found [json_paths -path_delay $delay -group_path_count 5 -endpoint_path_count 1]
  set found [lsort -real -index 1 [lmap path $found { list $path [dict get $path slack] }]]
  set ends {}
  foreach entry $found {
    set path [lindex $entry 0]
    if {[dict get $path endpoint] in $ends} continue
    lappend ends [dict get $path endpoint]
    lappend rows [dict merge [list kind worst mode $mode corner $corner check $check group [dict get $path path_group]] \
      [describe $path]]
    if {[llength $ends] == 5} break
  }

  # Worst path of each port group, in the functional mode
  if {$mode eq "func"} {
    foreach {label direction ports} $port_groups {
      set found [json_paths -$direction [get_ports $ports] -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
      if {![llength $found]} { error "no $check path $direction the $label ports" }
      set path [lindex [lsort -real -index 1 [lmap path $found { list $path [dict get $path slack] }]] 0 0]
      lappend rows [dict merge [list kind port mode $mode corner $corner check $check group $label] [describe $path] \
        [budget $path $direction $delay]]
    }
  }

  # Worst enable path into the clock gates' latches, which sit earlier in the tree than the registers they gate
  set enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ sg13g2_slgcp*"] -filter "name == GATE"]
  if {![llength $enables]} { error "no clock gate enable pins" }
  set found [json_paths -to $enables -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  if {![llength $found]} { error "no $check path to the [llength $enables] clock gate enables" }
  set path [lindex [lsort -real -index 1 [lmap path $found { list $path [dict get $path slack] }]] 0 0]
  lappend rows [dict merge [list kind gate mode $mode corner $corner check $check \
    group "[llength $enables] gates, [dict get $path path_group]"] [describe $path]]

  set file [open $report_dir/paths_${mode}_$corner.tsv w]
  puts $file [join $fields \t]
  foreach row $rows {
    puts $file [join [lmap field $fields {
      set value [expr {[dict exists $row $field] ? [dict get $row $field] : ""}]
      if {[string is double -strict $value] && ![string is integer -strict $value]} { set value [format %.4f $value] }
      set value
    }] \t]
  }
  close $file
  exit
}

# Driver: the sessions side by side, one thread each, then the report
set pipes {}
foreach {mode corner delay} $sessions {
  set log $report_dir/paths_${mode}_$corner.log
  set ::env(PATH_SESSION) [list $mode $corner $delay]
  lappend pipes [open |[list [info nameofexecutable] -exit -no_init -no_splash -threads 1 [info script] >& $log] w] $log
}
unset ::env(PATH_SESSION)
set failed {}
foreach {pipe log} $pipes {
  if {[catch {close $pipe}]} { lappend failed $log }
}
if {[llength $failed]} {
  puts "FAIL path sessions stopped, see [join $failed {, }]"
  exit 1
}

set rows {}
foreach {mode corner delay} $sessions {
  set file [open $report_dir/paths_${mode}_$corner.tsv]
  set header [split [gets $file] \t]
  while {[gets $file line] >= 0} {
    set row {}
    foreach field $header value [split $line \t] { dict set row $field $value }
    lappend rows $row
  }
  close $file
}

set lines {}
proc title {text} {
  lappend ::lines "" $text
}

foreach {mode corner delay} $sessions {
  set check [expr {$delay eq "max" ? "setup" : "hold"}]
  title "Five worst $check endpoints, $mode mode, $corner corner"
  lappend ::lines [format "%3s %8s %5s %9s %8s %8s %8s %8s  %s" "" slack_ns depth launch_ns net_ns cell_ns skew_ns dist_um "group: start -> end"]
  set index 0
  foreach row $rows {
    if {[dict get $row kind] ne "worst" || [dict get $row mode] ne $mode || [dict get $row corner] ne $corner} continue
    dict with row {
      set launch_label [format "%9.3f" $launch_ns]
      if {[string match RM_* $launch_cell]} { set launch_label [format "%8.3fM" $launch_ns] }
      lappend lines [format "%3d %8.3f %5d %9s %8.3f %8.3f %+8.3f %8.0f  %s: %s -> %s" [incr index] $slack_ns $depth \
        $launch_label $net_ns $cell_ns $skew_ns $distance_um $group $start $end]
    }
  }
}

title "Worst path of each port group, func mode (setup at slow, hold at fast)"
lappend lines [format "%-14s %-5s %10s %8s %8s %8s %5s %8s %8s  %s" group check outside_ns used_ns limit_ns slack_ns depth net_ns dist_um "start -> end"]
foreach row $rows {
  if {[dict get $row kind] ne "port"} continue
  dict with row {
    lappend lines [format "%-14s %-5s %10.3f %8.3f %8.3f %8.3f %5d %8.3f %8.0f  %s -> %s" $group $check $outside_ns $used_ns \
      $limit_ns $slack_ns $depth $net_ns $distance_um $start $end]
  }
}

title "Worst enable path into the clock gates, each mode and corner of the sessions"
lappend lines [format "%-5s %-6s %-5s %8s %5s %8s %8s  %s" mode corner check slack_ns depth skew_ns dist_um "gates: start -> end"]
foreach row $rows {
  if {[dict get $row kind] ne "gate"} continue
  dict with row {
    lappend lines [format "%-5s %-6s %-5s %8.3f %5d %+8.3f %8.0f  %s: %s -> %s" $mode $corner $check $slack_ns $depth \
      $skew_ns $distance_um $group $start $end]
  }
}

# Against the sign-off figures
set figures {}
set file [open $signoff_figures]
while {[gets $file line] >= 0} {
  lassign [split $line ,] name figure value
  dict set figures $figure $value
}
close $file
proc worst {check modes} {
  set slacks {}
  foreach row $::rows {
    if {[dict get $row kind] eq "worst" && [dict get $row check] eq $check && [dict get $row mode] in $modes} {
      lappend slacks [dict get $row slack_ns]
    }
  }
  tcl::mathfunc::min {*}$slacks
}
title "Worst slacks against the sign-off run (its own extraction)"
lappend lines [format "%-30s %10s %10s %10s" "" here_ns signoff_ns diff_ps]
foreach {label check modes figure} {
  "setup, func, slow"      setup func        setup_slack_ns
  "hold, func+shift, fast" hold  {func shift} hold_slack_ns
} {
  if {![dict exists $figures $figure]} { error "$signoff_figures has no $figure" }
  set here [worst $check $modes]
  set there [dict get $figures $figure]
  lappend lines [format "%-30s %10.3f %10.3f %+10.1f" $label $here $there [expr {($here - $there) * 1000}]]
}

lappend lines "" {*}{
  "launch_ns is the start cell's clock-to-output delay (M marks an SRAM), and net_ns and cell_ns are the largest"
  "single wire and cell delays after it. skew_ns is the capture clock latency less the launch one, and dist_um the"
  "Manhattan distance from the start pin to the end pin. outside_ns is the input or output delay of the constraints."
  "used_ns and limit_ns are the data arrival and required times inside the block, counted from the input port's"
  "arrival or from the launching clock edge."
}

set report [open $report_dir/path_report.txt w]
puts $report [join [lrange $lines 1 end] \n]
close $report
puts [join $lines \n]
