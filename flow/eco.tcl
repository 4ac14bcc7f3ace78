# ECO on the routed database: the last timing and limit violations, mended in place and routed again

source flow/settings.tcl
source flow/timing.tcl
source flow/routing.tcl
source flow/margins.tcl
set ::clock_tree_built 1
open_corners $pnr_dir/9_droute.odb
read_corner_spefs $pnr_dir/9_droute
budgets_on_wires [list read_corner_spefs $pnr_dir/9_droute]
set wires $pnr_dir/9_droute

set_routing_layers -signal $routing_layers -clock $clock_routing_layers
lassign [split $routing_layers -] bottom_layer top_layer
set route_options [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1]
set markers $pnr_dir/9_eco_drc.rpt

# Violations on the extracted routes, with SRAM inputs that keep less than the SRAM hold margin
# The margins' SDCs put each setup margin, with its guard, at the repair's setup margin, so a setup path is under its
# margin once its slack there is below setup_margin less the guard. Counted below 0, as before, the rounds stopped
# with paths up to 30 ps under their margins (trial gates-22: the cmd_* group at 5.345 ns against 5.373).
if {$port_margin_guard != $func_margin_guard || $port_margin_guard != $shift_margin_guard} {
  error "the margin guards differ, and violations counts with one"
}
set setup_violation [expr {$setup_margin - $port_margin_guard}]
# Hold likewise: the margins' SDCs put each port group's hold margin, with its guard, at the hold repair's margin, and
# every other hold path's at the hold guard above it, so a hold path is under its margin once its slack there is
# below hold_margin less the guard. Counted below 0, the rounds and the port clock buffers took the rpt_* outputs to
# +0.190 ns at the fast corner against release 1.0's +0.198 (release 1.4's layout).
set hold_violation [expr {$hold_margin - $port_margin_guard}]
proc violations {} {
  set count 0
  set sram_inputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] -filter "direction == input"]
  foreach {scene mode corner} [scenes] {
    foreach delay {max min} {
      set limit [expr {$delay eq "max" ? $::setup_violation : $::hold_violation}]
      set paths [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit]
      incr count [llength $paths]
    }
    set paths [find_timing_paths -scenes $scene -path_delay min -to $sram_inputs -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max [expr {$::sram_hold_margin - 1e-4}]]
    incr count [llength $paths]
  }
  foreach kind {max_slew max_capacitance max_fanout} { incr count [limit_count $kind] }
  return $count
}

# Buffer chains that double back
# A run of buffers on a failing setup path whose wire is more than chain_detour times the distance from the run's
# driver to the run's load was left by earlier repairs that each buffered a piece of the net. The run is taken out,
# so that the round's repair_design buffers the net again along its own tree and repair_timing sizes it. Only runs
# of at least chain_min_buffers are taken.
set chain_detour 1.25
set chain_min_buffers 3

proc pin_location {pin} {
  set block [ord::get_db_block]
  if {[get_property $pin is_port]} {
    set box [[lindex [[$block findBTerm [get_full_name $pin]] getBPins] 0] getBBox]
  } else {
    set box [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc detoured_chains {} {
  set found {}
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  foreach {scene mode corner} [scenes] {
    foreach path [find_timing_paths -scenes $scene -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                    -slack_max 0] {
      # The path's driving pins in order: its start, then each cell's output
      set stages {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] eq "output"} {
          set buffer 0
          if {![get_property $pin is_port]} {
            set buffer [string match sg13g2_buf_* [get_property [get_cells -of_objects $pin] ref_name]]
          }
          lappend stages [list $pin $buffer]
        }
      }
      lappend stages [list [get_property $path endpoint] 0]
      set run {}
      set driver {}
      foreach stage $stages {
        lassign $stage pin buffer
        if {$buffer && $driver ne {}} {
          lappend run $pin
          continue
        }
        if {[llength $run] >= $::chain_min_buffers} {
          set points [list [pin_location $driver]]
          foreach member $run { lappend points [pin_location $member] }
          lappend points [pin_location $pin]
          set wire 0
          foreach a [lrange $points 0 end-1] b [lrange $points 1 end] { set wire [expr {$wire + [distance $a $b]}] }
          set direct [distance [lindex $points 0] [lindex $points end]]
          # The buffer at a port stays, since every port must meet a buffer (run signoff-18 failed on cmd_ready,
          # left driven by a gate once its chain went)
          if {[get_property $pin is_port]} { set run [lrange $run 0 end-1] }
          if {[get_property $driver is_port]} { set run [lrange $run 1 end] }
          if {[llength $run] && $wire > $::chain_detour * max($direct, 1)} {
            set names [lmap member $run { get_full_name [get_cells -of_objects $member] }]
            puts [format "chain of %d buffers from %s to %s: %.0f um of wire for %.0f um ($scene)" [llength $run] \
              [get_full_name $driver] [get_full_name $pin] [expr {double($wire) / $units}] [expr {double($direct) / $units}]]
            foreach name $names { dict set found $name 1 }
          }
        }
        set run {}
        set driver $pin
      }
    }
  }
  return [dict keys $found]
}

# Port paths padded past their hold margins
# Hold repair pads a port path in whole cells (a delay cell adds up to 0.33 ns at the slow corner and 0.12 ns at the
# fast one), later repairs add delay of their own, and the setup repair leaves the port buffers and hold cells as
# they are. So a port path can keep its hold margin with room to spare while its setup slack is short of its margin
# (trial gates-20: if_data[43] 33 ps short of its setup margin with 92 ps of hold to spare; rpt_data[24] 25 ps short
# with 57 ps). On each port path under its setup margin, the slowest kind of hold cell first, then the path's other
# cells from its start: a delay cell is made one step smaller; else a plain buffer is made one step larger; else a
# plain hold buffer, or a buffer driven by another buffer, is taken out. Each change stays only where the hold slack
# of every scene through the cell keeps hold_margin + trim_guard. A change in size is timed after it is made and
# taken back unless the path gains; a buffer taken out is judged beforehand, by the hold slack through it less its
# own delay and that of its output wire, which the merged net does not lose in full. Only a buffer behind another
# buffer is taken out, so that no register or gate is left to drive the wire.
# Any delay cell counts, and any plain buffer, because the hold padding turns port buffers into delay cells and the
# repairs leave small buffers on port paths. On the layout of trial receiver_west_40, rpt_data[8] kept two buf_1 in a
# row behind its register, 58 ps short of its setup margin with 70 ps of hold to spare; with those counted,
# rpt_data[28] kept a dlygate4sd2_1 as its output buffer, 24 ps short with 83 ps, and rpt_data[21] a buf_1 hold
# buffer driving its pin, 20 ps short with 69 ps, where a buf_2 gained 27 ps and a larger buffer inside the path lost
# setup, its input loading the register's long wire.
set trim_guard 0.015
set trim_hold_steps {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1}
set trim_port_buffer_steps {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}

proc path_stages {path} {
  # the data path's cells in order, each as {instance input_pin output_pin}, with the arrival at each pin
  set stages {}
  set previous {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} { set previous {}; continue }
    set cell [get_cells -of_objects $pin]
    if {[get_property $pin direction] eq "input"} {
      set previous [list $cell $pin]
    } elseif {[llength $previous] && [get_full_name [lindex $previous 0]] eq [get_full_name $cell]} {
      lappend stages [list $cell [lindex $previous 1] $pin]
      set previous {}
    }
  }
  return $stages
}

proc worst_hold_through {pin} {
  set worst {}
  foreach {scene mode corner} [scenes] {
    set paths [find_timing_paths -scenes $scene -path_delay min -through $pin]
    if {![llength $paths]} continue
    set slack [get_property [lindex $paths 0] slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

# Hold slack through a buffer's output once the buffer is gone: at each scene, that slack less the delay from the
# buffer's input to its load
proc hold_without {cell input output} {
  set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
  if {[llength $loads] != 1} { return "" }
  set worst {}
  foreach {scene mode corner} [scenes] {
    set paths [find_timing_paths -scenes $scene -path_delay min -through $output]
    if {![llength $paths]} continue
    set path [lindex $paths 0]
    set arrivals {}
    foreach point [get_property $path points] { dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival] }
    set load [get_full_name $loads]
    if {![dict exists $arrivals $load] || ![dict exists $arrivals [get_full_name $input]]} { return "" }
    set slack [expr {[get_property $path slack] - ([dict get $arrivals $load] - [dict get $arrivals [get_full_name $input]])}]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

proc port_setup_path {direction port} {
  lindex [find_timing_paths -scenes slow -path_delay max -$direction $port] 0
}

proc trim_port_padding {{floor ""}} {
  if {$floor eq ""} { set floor [expr {$::hold_margin + $::trim_guard}] }
  set changes 0
  foreach ports [dict keys $::port_margins] {
    foreach port [get_ports $ports] {
      set direction [expr {[get_property $port direction] eq "input" ? "from" : "to"}]
      set tried {}
      while 1 {
        set path [port_setup_path $direction $port]
        if {$path eq "" || [get_property $path slack] >= $::setup_margin} break
        set slack [get_property $path slack]
        set done 0
        # hold cells first, the slowest kind first, then the port buffers
        set order {}
        foreach stage [path_stages $path] {
          set master [get_property [lindex $stage 0] ref_name]
          set rank [lsearch $::trim_hold_steps $master]
          set delay_cell [expr {[string match hold* [get_full_name [lindex $stage 0]]] || [string match *dlygate* $master]}]
          if {!$delay_cell || $rank < 0} { set rank [llength $::trim_hold_steps] }
          lappend order [list $rank $stage]
        }
        foreach entry [lsort -integer -index 0 $order] {
          lassign [lindex $entry 1] cell input output
          set name [get_full_name $cell]
          if {$name in $tried} continue
          set master [get_property $cell ref_name]
          set hold_step [lsearch $::trim_hold_steps $master]
          set port_step [lsearch $::trim_port_buffer_steps $master]
          set delay_cell [expr {[string match hold* $name] || [string match *dlygate* $master]}]
          set plain [expr {$port_step >= 0}]
          set port_buffer [regexp {^(input|output)\d+$} $name]
          set driver [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]
          set behind_buffer [expr {[llength $driver] == 1 &&
            [lsearch $::trim_port_buffer_steps [get_property [get_cells -of_objects $driver] ref_name]] >= 0}]

          # a delay cell one step smaller
          if {$delay_cell && $hold_step >= 0 && $hold_step < [llength $::trim_hold_steps] - 1} {
            set smaller [lindex $::trim_hold_steps [expr {$hold_step + 1}]]
            replace_cell $cell $smaller
            set hold [worst_hold_through $output]
            set after [get_property [port_setup_path $direction $port] slack]
            if {$hold ne "" && $hold >= $floor && $after > $slack} {
              puts [format "port padding: %s %s to %s, setup %+.4f to %+.4f, hold %+.4f" $name $master $smaller $slack $after $hold]
              [[ord::get_db_block] findInst $name] setPlacementStatus PLACED
              incr changes
              set done 1
              break
            }
            replace_cell $cell $master
            lappend tried $name
            continue
          }

          # a plain buffer one step larger
          if {$plain && $port_step < [llength $::trim_port_buffer_steps] - 1} {
            set larger [lindex $::trim_port_buffer_steps [expr {$port_step + 1}]]
            replace_cell $cell $larger
            set hold [worst_hold_through $output]
            set after [get_property [port_setup_path $direction $port] slack]
            if {$hold ne "" && $hold >= $floor && $after > $slack} {
              puts [format "port padding: %s %s to %s, setup %+.4f to %+.4f, hold %+.4f" $name $master $larger $slack $after $hold]
              [[ord::get_db_block] findInst $name] setPlacementStatus PLACED
              incr changes
              set done 1
              break
            }
            replace_cell $cell $master
          }

          # a hold buffer, or a buffer behind another buffer, taken out
          if {$plain && !$port_buffer && ([string match hold* $name] || $behind_buffer)} {
            set hold [hold_without $cell $input $output]
            if {$hold ne "" && $hold >= $floor} {
              puts [format "port padding: %s %s taken out, setup %+.4f, hold %+.4f expected" $name $master $slack $hold]
              remove_buffers $cell
              incr changes
              # the merged net has no parasitics of its own until the wires are extracted again
              lappend tried $port
              set done 2
              break
            }
          }
          lappend tried $name
        }
        if {$done != 1} break
      }
    }
  }
  return $changes
}

# Port paths still under their hold margins after the rounds
# The hold repair leaves some port paths under their margins: on release 1.4's layout the rpt_* outputs kept +0.190
# ns at the fast corner against release 1.0's +0.198, and the repair, run on them alone, padded no further. Each
# such path is slowed on its own branch: a buffer or hold cell on the path whose output drives that path alone, the
# one nearest the port first, is made one step slower, and the change stays only where the path's hold slack rises
# and the path keeps its setup margin (setup_violation) with port_pad_setup_guard (settings.tcl); until the path
# keeps the hold repair's margin. A cell delays a path about 2.5 times as much at the slow corner as at the fast
# one, so a path whose two margins are both nearly spent may find no step. It runs after the port clock buffers,
# whose changes move the port registers' clocks for setup.
set pad_steps {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set pad_rounds 6

proc port_hold_path {direction port} {
  set worst ""
  foreach {scene mode corner} [scenes] {
    set path [lindex [find_timing_paths -scenes $scene -path_delay min -$direction $port] 0]
    if {$path eq ""} continue
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} { set worst $path }
  }
  return $worst
}

proc port_hold_padding {} {
  set changes 0
  foreach ports [dict keys $::port_margins] {
    foreach port [get_ports $ports] {
      set direction [expr {[get_property $port direction] eq "input" ? "from" : "to"}]
      set tried {}
      for {set step 0} {$step < $::pad_rounds} {incr step} {
        set path [port_hold_path $direction $port]
        if {$path eq "" || [get_property $path slack] >= $::hold_margin} break
        set slack [get_property $path slack]
        set done 0
        foreach stage [lreverse [path_stages $path]] {
          lassign $stage cell input output
          set name [get_full_name $cell]
          if {$name in $tried || [regexp {^(input|output)\d+$} $name]} continue
          set master [get_property $cell ref_name]
          set index [lsearch $::pad_steps $master]
          if {$index < 0 || $index == [llength $::pad_steps] - 1} continue
          if {[llength [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]] != 1} continue
          set slower [lindex $::pad_steps [expr {$index + 1}]]
          replace_cell $cell $slower
          set after [port_hold_path $direction $port]
          set setup [port_setup_path $direction $port]
          if {$after ne "" && [get_property $after slack] > $slack && $setup ne "" &&
              [get_property $setup slack] >= $::setup_violation + $::port_pad_setup_guard} {
            puts [format "port hold padding: %s %s to %s, hold %+.4f to %+.4f, setup %+.4f" $name $master $slower \
              $slack [get_property $after slack] [get_property $setup slack]]
            [[ord::get_db_block] findInst $name] setPlacementStatus PLACED
            incr changes
            set done 1
            break
          }
          replace_cell $cell $master
          lappend tried $name
        }
        if {!$done} {
          puts [format "port hold padding: %s stays at %+.4f, no cell on its own branch to slow" [get_full_name $port] $slack]
          break
        }
      }
    }
  }
  return $changes
}

# Port paths still under their setup margins after the rounds, by the clock of their port registers
# Each port group keeps release 1.0's setup and hold margins, and the sum of the two is set by the path's delay at the
# slow corner less its delay at the fast one. A cell on the data path trades the two about 2.5 to 1 (its delay at the
# slow corner to its delay at the fast one), so a path whose margins are both nearly spent cannot be mended there; the
# register's clock can be. Clocking an output's register earlier, or an input's register later, gains its delay at
# the slow corner in setup and loses its smaller delay at the fast one in hold (run record spares-trials: the report
# framer's registers clocked 58 ps after the fabric_clk reference, the IF input registers 174 ps before the dsp_clk
# one). So the clock buffer that drives such a register's clock pin is made one step larger (an output's register)
# or one step smaller (an input's), and each change stays only where the setup shortfall against release 1.0's
# margins, in both modes at both corners, falls while the count of hold paths under their margins does not grow.
# A hold path that such a change takes further under its margin is left to the hold padding behind this step: held
# to the hold paths' total shortfall as well, the step kept fabric_clk's leaf in front of the rpt_* registers small,
# and the rpt_* setup and hold margins both came out lower (run record ports-1).
set skew_buffer_steps {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set skew_rounds 8

proc port_clock_driver {clock_pin} {
  set net [get_nets -of_objects $clock_pin]
  if {$net eq ""} { return "" }
  set drivers [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} { return "" }
  set cell [get_cells -of_objects $drivers]
  if {[lsearch $::skew_buffer_steps [get_property $cell ref_name]] < 0} { return "" }
  return $cell
}

# Setup paths under their margins and hold paths under theirs, with how far, in both modes at both corners
proc margin_shortfall {} {
  set setup 0.0
  set hold 0
  set hold_short 0.0
  foreach {scene mode corner} [scenes] {
    foreach path [find_timing_paths -scenes $scene -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                    -slack_max $::setup_violation] {
      set setup [expr {$setup + $::setup_violation - [get_property $path slack]}]
    }
    foreach path [find_timing_paths -scenes $scene -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                    -slack_max $::hold_violation] {
      incr hold
      set hold_short [expr {$hold_short + $::hold_violation - [get_property $path slack]}]
    }
  }
  return [list $setup $hold $hold_short]
}

# The clock buffers behind a register's clock pin, leaf first, then the one that drives the leaf's input
proc port_clock_buffers {register_pin} {
  set cell [get_cells -of_objects $register_pin]
  set pin [get_pins -quiet [get_full_name $cell]/CLK]
  set found {}
  for {set level 0} {$level < 2 && [llength $pin] == 1} {incr level} {
    set driver [port_clock_driver $pin]
    if {$driver eq ""} break
    lappend found $driver
    set pin [get_pins -quiet [get_full_name $driver]/A]
  }
  return $found
}

proc port_clock_skew {} {
  set changes 0
  lassign [margin_shortfall] setup hold hold_short
  puts [format "port clock skew: setup %.4f ns short in all, %d hold paths under their margins, %.4f ns short in all" \
    $setup $hold $hold_short]
  for {set step 0} {$step < $::skew_rounds} {incr step} {
    set candidates {}
    foreach ports [dict keys $::port_margins] {
      foreach port [get_ports $ports] {
        set input [expr {[get_property $port direction] eq "input"}]
        set path [port_setup_path [expr {$input ? "from" : "to"}] $port]
        if {$path eq "" || [get_property $path slack] >= $::setup_margin} continue
        set register_pin [expr {$input ? [get_property $path endpoint] : [get_property $path startpoint]}]
        if {[get_property $register_pin is_port]} continue
        foreach driver [port_clock_buffers $register_pin] {
          set name [get_full_name $driver]
          if {[dict exists $candidates $name]} continue
          set index [expr {[lsearch $::skew_buffer_steps [get_property $driver ref_name]] + ($input ? -1 : 1)}]
          if {$index < 0 || $index >= [llength $::skew_buffer_steps]} continue
          dict set candidates $name [list $driver [lindex $::skew_buffer_steps $index]]
          # the parent only once the leaf has no step left
          break
        }
      }
    }
    set progress 0
    dict for {name entry} $candidates {
      lassign $entry driver other
      set master [get_property $driver ref_name]
      replace_cell $driver $other
      lassign [margin_shortfall] after_setup after_hold after_hold_short
      if {$after_hold <= $hold && $after_setup < $setup - 1e-4} {
        puts [format "port clock skew: %s %s to %s, setup shortfall %.4f to %.4f ns, hold paths %d to %d" $name \
          $master $other $setup $after_setup $hold $after_hold]
        [[ord::get_db_block] findInst $name] setPlacementStatus PLACED
        set setup $after_setup
        set hold $after_hold
        set hold_short $after_hold_short
        incr changes
        set progress 1
      } else {
        replace_cell $driver $master
      }
    }
    if {!$progress} break
  }
  return $changes
}

puts "Violations on the routed database: [violations]"
release_margins
puts "With release 1.0's margins: [violations]"
file copy -force $pnr_dir/9_droute_timing.summary $pnr_dir/9_eco_before_timing.summary

# Each round repairs on the extracted wires, legalizes the new and moved cells only, and routes what changed
eco_repair_config
set round 0
while {[violations] && $round < $eco_rounds} {
  incr round
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  }
  global_route -start_incremental
  if {$round == 1} {
    puts "Bank gates moved up the tree: [llength [lift_gates $gate_lift_late $cts_cluster_size]]"
    set chains [detoured_chains]
    if {[llength $chains]} {
      # an empty list would make remove_buffers take every buffer
      puts "Buffers taken out of doubled-back chains: [llength $chains]"
      set cells [get_cells $chains]
      if {[llength $cells] != [llength $chains]} { error "chain buffers: [llength $cells] of [llength $chains] found" }
      remove_buffers {*}$cells
    }
  }
  lift_fences
  repair_design
  repair_timing -setup -setup_margin $setup_margin {*}[repair_options]
  sram_hold_margin
  # Hold repair keeps the setup repair's margin (hold_repair_setup_margin): at its default of 0 it put a 0.65 ns
  # delay cell for bb_q[0]'s hold on the CIC output register's shared branch and took an internal path to the SNR
  # estimator 6 ps under the setup guard band, which two more rounds did not mend (run record ports-1)
  repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_repair_setup_margin
  sram_hold_margin 0
  puts "Port path cells changed: [trim_port_padding]"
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
  set wires $pnr_dir/9_eco
  release_margins
  puts "ECO round $round: [violations] violations"
}

# The last port paths, by their registers' clock buffers, routed again where any changed. Behind the clock buffers,
# the port padding is trimmed once more on paths still under their setup margins, now down to the hold margins
# with the trim guard alone, as no hold repair follows; then the hold padding slows what that or the clock buffers
# left under the hold repair's margin, where the path's setup margin allows. In the rounds, a trim down to the
# margins would be padded again by the next round's hold repair. On release 1.4's layout with the outputs timed as
# sign-off reads them (run record ports-1), the IF input buffer of if_data[40] drove 56 fF at a 0.36 ns slew with
# its path 3 ps under its setup margin, and a step larger would have kept 16 ps of hold above its margin, under the
# rounds' floor of 35.
# The trim and the padding judge a changed cell on the wires as they stood, and the new route can take a path back
# under its margin: on the layout of trial receiver_west_40 with the trim's other buffers counted, rpt_data[8] and
# rpt_data[21] came out 8 and 20 ps short of their setup margin after the route, with 69 ps of hold to spare each.
# So the step runs again on the extracted wires while the count of violations falls, at most port_passes times.
set port_passes 3
set pass 0
set left [violations]
while {$left && $pass < $port_passes} {
  incr pass
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  }
  global_route -start_incremental
  set skewed [port_clock_skew]
  puts "Port register clock buffers resized: $skewed"
  set trimmed [trim_port_padding [expr {$hold_violation + $trim_guard}]]
  puts "Port path cells changed, down to the hold margins: $trimmed"
  set padded [port_hold_padding]
  puts "Port path cells slowed for hold: $padded"
  set skewed [expr {$skewed + $trimmed}]
  if {$skewed + $padded} {
    lift_fences
    join_fences
    detailed_placement
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }
  global_route -end_incremental
  if {$skewed + $padded} {
    detailed_route -output_drc $markers {*}$route_options
    mend_tie_markers $markers
    extracted_parasitics $pnr_dir/9_eco
    set wires $pnr_dir/9_eco
    release_margins
  }
  set before $left
  set left [violations]
  puts "After the port clock buffers and hold padding, pass $pass: $left violations"
  if {!($skewed + $padded) || $left >= $before} break
}

# Static nets
# The layout tool holds a net constant where a tie cell or a port under case analysis drives it, and gives such a
# net no slew, so neither its repairs nor its reports see it; sign-off's timer reads its slew as any other's. In
# release 1.4.2's layout an inverter of scan_en drove 160 fF across 500 um at 1.00 ns, and a buffer on the tie net of
# an SRAM's test pins 80 fF at 0.66 ns, against the 0.75 ns limit and the SRAMs' 0.60 ns. OpenROAD's timer reads
# every net's slew on the extracted wires (static_slew.tcl), and each cell that drives a pin over its limit is made
# one size larger, until none is over. A net that stays over after static_rounds, or whose driver has no larger
# size, stops the stage.
set static_rounds 3
set static_timer {openroad -exit -no_init -no_splash}
set static_steps {
  {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  {sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}
}

proc static_slew_drivers {} {
  set def $::pnr_dir/9_eco_static.def
  write_def $def
  set ::env(STATIC_DEF) $def
  set ::env(STATIC_SPEF) ${::wires}_slow.spef
  set ::env(STATIC_OUT) $::pnr_dir/9_eco_static.txt
  exec {*}$::static_timer flow/static_slew.tcl > $::pnr_dir/9_eco_static.log 2>@1
  set drivers {}
  set file [open $::env(STATIC_OUT)]
  foreach line [split [string trim [read $file]] \n] {
    if {$line eq ""} continue
    lassign $line pin slew limit cell master
    puts "static slew: $pin $slew ns against $limit, driven by $cell ($master)"
    if {$cell eq "-"} { error "$pin is over its slew limit with no cell to drive it" }
    dict set drivers $cell $master
  }
  close $file
  file delete $def
  return $drivers
}

set static_round 0
while {[dict size [set drivers [static_slew_drivers]]]} {
  if {[incr static_round] > $static_rounds} { error "static nets still over their slew limits after $static_rounds rounds" }
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  }
  global_route -start_incremental
  dict for {name master} $drivers {
    set larger ""
    foreach steps $static_steps {
      set index [lsearch $steps $master]
      if {$index >= 0 && $index < [llength $steps] - 1} { set larger [lindex $steps [expr {$index + 1}]] }
    }
    if {$larger eq ""} { error "$name ($master) drives a net over its slew limit and has no larger size" }
    replace_cell [get_cells [string map {[ \\[ ] \\]} $name]] $larger
    [$block findInst $name] setPlacementStatus PLACED
    puts "static slew: $name $master to $larger"
  }
  lift_fences
  join_fences
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }
  global_route -end_incremental
  detailed_route -output_drc $markers {*}$route_options
  mend_tie_markers $markers
  extracted_parasitics $pnr_dir/9_eco
  set wires $pnr_dir/9_eco
  release_margins
  puts "After static round $static_round: [violations] violations"
}

budgets_on_wires [list read_corner_spefs $wires]
check_route_markers $markers
check_antennas -report_file $pnr_dir/9_eco_antenna.rpt
stage_report 9_eco "wires extracted, $round ECO rounds"
report_design_area

write_db $pnr_dir/9_eco.odb
