# Margins for the layout's repairs
# The ECO holds the routed layout's port groups and hold to the margins of release 1.0 (run signoff-3) and every
# internal setup path to the guard band, and the global-route repair holds the port groups of fabric_clk to theirs (port_margins,
# below). Each mode's SDC is read again with these changes:
# - func: each port group's input or output delay moved by its margin at its worst path, less the repair margin,
#   so that a port path that keeps less counts as a violation here and the rounds repair it;
# - func: the setup guard band of the specification (settings.tcl) kept on every dsp_clk path, by a dsp_clk setup
#   uncertainty that much higher; the delays of the two port groups that dsp_clk captures (if_ in, bb_ out) are
#   moved back by the same amount, so that their own margins stay as above. fabric_clk's internal paths keep over
#   5 ns in this mode;
# - shift: the guard band kept on every path, by a setup uncertainty that much higher on the clocked paths and a
#   set_max_delay that much lower on the bounded ones, which no clock uncertainty reaches;
# - both: the hold uncertainty raised by a guard, since sign-off read the worst fast-corner hold path 12 ps below
#   the repair's margin in run signoff-5 (+0.075 against +0.086 ns in release 1.0). The port groups' minimum
#   delays take that guard back, since their own guard stands for it: with both, hold repair padded the port paths
#   past their margins and took the setup margin of the same paths (trials gates-10 to gates-15).
# The layout's other paths keep their slack.
set port_margins {
  {if_valid if_data[*]}            {setup 3.185 hold 0.137}
  {bb_valid[*] bb_i[*] bb_q[*]}    {setup 1.611 hold 0.416}
  {cmd_valid cmd_data[*]}          {setup 5.373 hold 0.151}
  cmd_ready                        {setup 5.620 hold 0.241}
  {rpt_valid rpt_data[*]}          {setup 6.612 hold 0.198}
  rpt_ready                        {setup 4.848 hold 0.187}
}
set port_margin_guard 0.02
set func_setup_slack [dict get $::setup_guard_band func]
set func_margin_guard 0.02
set func_setup_clock dsp_clk
set func_setup_ports {{if_valid if_data[*]} {bb_valid[*] bb_i[*] bb_q[*]}}
set shift_setup_slack [dict get $::setup_guard_band shift]
set shift_margin_guard 0.02
set hold_guard 0.04

# Port budgets as sign-off reads them. Sign-off times each corner in a session of its own, so that its reference
# register is the one nearest the mean clock arrival at that corner; the flow's sessions hold both corners and pick
# one register for both. Each port group's -max delay is therefore moved by the mean less that register's arrival
# (midway between early and late) at the slow corner, where setup binds, and its -min delay likewise at the fast
# corner, where hold binds (an output's the other way).
# Outputs differ further. Sign-off's timer takes the reference register's late arrival for an output's setup and its
# early arrival for hold, with no common-path credit, as it does for an input's launch; the layout tool times that
# register as a capturing one, early plus credit for setup and late less credit for hold. On release 1.4's layout
# it read the rpt_* outputs' setup 51 ps and their hold 21 ps below the path report's per-corner sessions, so the
# ECO took margins for met that were not and cells for short that were not (run record ports-1). So in the ECO an
# output group is timed against its clock's edge alone, its -max delay moved back by the reference register's late
# arrival at the slow corner and its -min delay by its early arrival at the fast one, each with the same move to the
# mean. This reads an output's setup at the fast corner and its hold at the slow one too high by the difference of
# the two corners' arrivals (about 0.6 ns for fabric_clk and 1.5 ns for dsp_clk); no repair binds there, and
# sign-off times them at their own corners. The tree and global-route repairs keep the reference register for the
# outputs: with the change there too, two setup margins came out short (trial outputs_all).
set corner_offsets {}
set port_latency {}
proc read_corner_offsets {} {
  set ::corner_offsets {}
  set ::port_latency {}
  set file [open [dict get $::modes func]]
  set clocks [lsort -unique [regexp -all -inline -line {at_mean_arrival \S+\]} [read $file]]]
  close $file
  foreach clock [lsort -unique [lmap words $clocks { string trimright [lindex $words 1] \] }]] {
    set pin [lindex [at_mean_arrival $clock] end]
    foreach {scene side edge} {slow max late fast min early} {
      set arrival [clock_arrival $scene $pin]
      set reading [clock_arrival_edge $scene $pin $edge]
      if {$arrival eq "" || $reading eq ""} { error "no $scene arrival at the reference register of $clock" }
      set offset [expr {[mean_clock_arrival $clock $scene] - $arrival}]
      dict set ::corner_offsets $clock $side $offset
      dict set ::port_latency $clock $side [expr {$reading + $offset}]
    }
    puts [format "Port budgets of %s: reference %s, %+.4f ns at the slow corner, %+.4f ns at the fast one;\
      outputs from %.4f ns (late, slow) and %.4f ns (early, fast)" $clock [get_full_name $pin] \
      [dict get $::corner_offsets $clock max] [dict get $::corner_offsets $clock min] \
      [dict get $::port_latency $clock max] [dict get $::port_latency $clock min]]
  }
  if {![dict size $::corner_offsets]} { error "no port budget clock in [dict get $::modes func]" }
}

# One mode's SDC, each line passed through a command that returns it changed or as it was; count tells how many
# lines the command changed, and a different count stops the stage
proc margin_sdc {mode command count} {
  set file [open [dict get $::modes $mode]]
  set lines [split [read $file] \n]
  close $file
  set changed 0
  set sdc {}
  foreach line $lines {
    set new [{*}$command $line]
    if {$new ne $line} { incr changed }
    lappend sdc $new
  }
  if {$changed != $count} { error "$mode margins: $changed lines changed, $count expected" }
  set file [open $::pnr_dir/${mode}_margins.sdc w]
  puts $file [join $sdc \n]
  close $file
  read_sdc -mode $mode $::pnr_dir/${mode}_margins.sdc
  set_mode $mode
  set_propagated_clock [all_clocks]
}

proc hold_guard_line {line} {
  if {[regexp {^(set_clock_uncertainty -hold )(\S+)( .*)$} $line -> head value tail]} {
    return "$head[format %.4f [expr {$value + $::hold_guard}]]$tail"
  }
  return $line
}

proc func_margin_line {line} {
  set extra [expr {$::margins_ports_only ? 0.0 : $::func_setup_slack + $::func_margin_guard - $::setup_margin}]
  if {[regexp {^(set_clock_uncertainty -setup )(\S+)( \[get_clocks (\S+)\])$} $line -> head value tail clock]} {
    if {$clock eq $::func_setup_clock && !$::margins_ports_only} { return "$head[format %.4f [expr {$value + $extra}]]$tail" }
    if {$clock eq $::func_setup_clock && $::margins_ports_only} {
      return "$head[format %.4f [expr {$value + $::global_route_setup_slack - $::setup_margin}]]$tail"
    }
  }
  if {[regexp {^set outside \[at_mean_arrival (\S+)\]$} $line -> clock]} { set ::margin_clock $clock }
  if {[regexp {^(set_(?:input|output)_delay \{\*\}\$outside -(max|min) )(\S+)( \[get_ports (.*)\])$} $line -> head check value tail ports]} {
    set ports [string trim $ports "{}"]
    if {[dict exists $::port_margins $ports]} {
      set margins [dict get $::port_margins $ports]
      # an input's delay counts on from the reference's arrival; an output's back from the arrival that sign-off
      # reads, against the clock's edge alone
      set offset [dict get $::corner_offsets $::margin_clock $check]
      if {[string match set_output_delay* $head]} {
        if {$::margins_ports_only} {
          set offset [expr {-$offset}]
        } else {
          set offset [expr {-[dict get $::port_latency $::margin_clock $check]}]
          set head "set_output_delay -clock $::margin_clock -$check "
        }
      }
      if {$check eq "max"} {
        set value [expr {$value + [dict get $margins setup] + $::port_margin_guard - $::setup_margin + $offset}]
        if {$ports in $::func_setup_ports} { set value [expr {$value - $extra}] }
      } else {
        # the port's own guard stands for the hold guard that the full margins add to every path
        set guard [expr {$::margins_ports_only ? 0.0 : $::hold_guard}]
        set value [expr {$value - [dict get $margins hold] - $::port_margin_guard + $::hold_margin + $offset + $guard}]
      }
      return "$head[format %.4f $value]$tail"
    }
  }
  if {$::margins_ports_only} { return $line }
  return [hold_guard_line $line]
}

proc shift_margin_line {line} {
  set extra [expr {$::shift_setup_slack + $::shift_margin_guard - $::setup_margin}]
  if {[regexp {^(set_clock_uncertainty -setup )(\S+)( .*)$} $line -> head value tail]} {
    return "$head[format %.4f [expr {$value + $extra}]]$tail"
  }
  if {[regexp {^(set_max_delay (?:-ignore_clock_latency )?)(\S+)( .*)$} $line -> head value tail]} {
    return "$head[format %.4f [expr {$value - $extra}]]$tail"
  }
  return [hold_guard_line $line]
}

proc release_margins {} {
  # func: two delays per port group, the dsp_clk setup uncertainty and one hold uncertainty; shift: one setup and
  # one hold uncertainty and seven bounded crossings
  margin_sdc shift shift_margin_line 9
  read_corner_offsets
  margin_sdc func func_margin_line [expr {2 * [dict size $::port_margins] + 2}]
  # the wires again, as for budgets_on_wires
  read_corner_spefs $::wires
}

# The global-route repair with the port groups of fabric_clk held to their margins, dsp_clk's setup slack to
# global_route_setup_slack and the shift mode's setup slack to release 1.0's; then the wires again. Without the ports' margins there, the command port group came out
# up to 0.44 ns short, which the ECO on the routed database did not mend (trials gates-10, gates-13). With them
# alone, that repair gave dsp_clk's slack away for area (+0.327 to +0.115 ns at global route, trials gates-13 and
# gates-15); it keeps +0.30 ns, which extraction has taken to about +0.6 ns (gates-13: +0.327 at global route,
# +0.629 after detailed routing). The dsp_clk port groups are left to the ECO. The tree stage's repair takes the
# same port margins (flow/cts.tcl), with dsp_clk there at the repair's own setup margin.
set margins_ports_only 0
set global_route_port_groups {{cmd_valid cmd_data[*]} cmd_ready {rpt_valid rpt_data[*]} rpt_ready}
# The shift mode's setup margin in the global-route repair as well, without the hold guard: with it in the ECO
# alone, the shift mode's setup slack ended at +1.913 ns against release 1.0's +2.090 (sign-off, trial gates-16),
# and at +2.926 ns with it here too (trial gates-20).
proc shift_setup_line {line} {
  if {[regexp {^set_clock_uncertainty -hold } $line]} { return $line }
  shift_margin_line $line
}

proc port_margins {load} {
  margin_sdc shift shift_setup_line 8
  set ::margins_ports_only 1
  set all $::port_margins
  set ::port_margins [dict filter $all script {ports margins} { expr {$ports in $::global_route_port_groups} }]
  read_corner_offsets
  # the dsp_clk setup uncertainty line changes unless its slack is the repair's own margin
  set dsp_line [expr {$::global_route_setup_slack != $::setup_margin}]
  margin_sdc func func_margin_line [expr {2 * [dict size $::port_margins] + $dsp_line}]
  set ::port_margins $all
  set ::margins_ports_only 0
  {*}$load
}

