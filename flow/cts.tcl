# Reset trees, port buffers, clock trees, and timing repair in both modes at both corners

source flow/settings.tcl
source flow/timing.tcl
source flow/margins.tcl
open_corners $pnr_dir/6_place.odb
estimate_parasitics -placement
lift_fences

# Reset trees
# Placement repair buffers a reset net by adding to its chains, which left the DSP reset 25 buffers deep and missing
# recovery behind the tree. Each reset that reaches more than a few clusters is taken down to its sinks and built
# again as a tree of clusters of 8, cut by location.
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc is_buffer {inst} {
  expr {$inst ne "" && ![$inst isDoNotTouch] && [[$inst getMaster] getName] in $::buffer_masters}
}

proc centre {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Groups of at most size loads, halved along the longer side until they fit
proc cluster {loads size} {
  if {[llength $loads] <= $size} { return [list $loads] }
  set xs [lmap load $loads { lindex [centre $load] 0 }]
  set ys [lmap load $loads { lindex [centre $load] 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lmap entry [lsort -integer -index 0 [lmap load $loads { list [lindex [centre $load] $axis] $load }]] { lindex $entry 1 }]
  set groups [expr {([llength $loads] + $size - 1) / $size}]
  set first [expr {round(double([llength $loads]) * ($groups / 2) / $groups)}]
  concat [cluster [lrange $sorted 0 $first-1] $size] [cluster [lrange $sorted $first end] $size]
}

# A tree of buffers on a net, each buffer at the centre of a cluster of its loads; returns the levels
proc cluster_tree {root_net name {least_levels 0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set loads [lmap iterm [$root_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
  set level 0
  while {[llength $loads] > $::reset_tree_cluster || $level < $least_levels} {
    set inputs {}
    foreach group [cluster $loads $::reset_tree_cluster] {
      set xs [lmap load $group { lindex [centre $load] 0 }]
      set ys [lmap load $group { lindex [centre $load] 1 }]
      set location [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] / double($dbu)}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] / double($dbu)}]]
      set buffer [insert_buffer -buffer_cell $::reset_tree_buffer -load_pins [lmap load $group { sta::db_to_sta_pin $load }] \
        -location $location -buffer_name $name -net_name $name]
      lappend inputs [[sta::sta_to_db_inst $buffer] findITerm A]
    }
    set loads $inputs
    incr level
  }
  return $level
}

# Root drivers of the reset pins, through buffers
set reset_sinks {}
foreach inst [$block getInsts] {
  set pin [$inst findITerm RESET_B]
  if {$pin eq "NULL" || [set net [$pin getNet]] eq "NULL"} continue
  while {[is_buffer [set driver [driver_of $net]]]} { set net [[$driver findITerm A] getNet] }
  if {$driver ne "" && ![string match *tie* [[$driver getMaster] getName]]} { dict incr reset_sinks [$net getName] }
}

dict for {root_name count} $reset_sinks {
  if {$count <= $reset_tree_cluster * $reset_tree_cluster} continue
  set driver [[driver_of [$block findNet $root_name]] getName]

  # Old buffers out, so that every load hangs on the root net
  set old {}
  set nets [list [$block findNet $root_name]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
        lappend old [[$iterm getInst] getName]
        lappend nets [[[$iterm getInst] findITerm X] getNet]
      }
    }
  }
  if {[llength $old]} { remove_buffers {*}$old }

  # Levels of clusters, each buffer at the centre of its loads
  set root [$block findInst $driver]
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} { set root_net [$iterm getNet] }
  }
  set level [cluster_tree $root_net reset_tree]
  puts "Reset tree from $driver: $count reset pins, [llength $old] old buffers out, $level levels"
}

# Bank gates copied per leaf
# A gate that drives more than gate_copy_size sinks gets a buffer tree behind it, and the tree builder then delays
# every free branch to match it. Each such gate of at most gate_copy_limit sinks is copied so that each copy drives
# one cluster of at most gate_copy_size sinks, cut by location, beside them; the copies share the gate's clock,
# enable and test enable, so each register keeps the gate it had, in function.
set gate_copy_size 8
set gate_copy_limit 64
set copied 0
set copies 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
  set out [$inst findITerm GCLK]
  set net [$out getNet]
  if {$net eq "NULL"} continue
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $loads] <= $gate_copy_size || [llength $loads] > $gate_copy_limit} continue
  set groups [cluster $loads $gate_copy_size]
  set k 0
  foreach group [lrange $groups 1 end] {
    incr k
    set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_copy$k"]
    foreach pin {CLK GATE SCE} {
      set source [[$inst findITerm $pin] getNet]
      if {$source ne "NULL"} { [$copy findITerm $pin] connect $source }
    }
    set copy_net [odb::dbNet_create $block "[$net getName]_copy$k"]
    $copy_net setSigType CLOCK
    [$copy findITerm GCLK] connect $copy_net
    foreach load $group {
      $load disconnect
      $load connect $copy_net
    }
    set xs [lmap load $group { lindex [centre $load] 0 }]
    set ys [lmap load $group { lindex [centre $load] 1 }]
    $copy setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $copy setPlacementStatus PLACED
    incr copies
  }
  # the gate itself moves beside its own cluster
  set group [lindex $groups 0]
  set xs [lmap load $group { lindex [centre $load] 0 }]
  set ys [lmap load $group { lindex [centre $load] 1 }]
  $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  incr copied
}
puts "Bank gates copied: $copied gates, $copies copies"

# Test enables of the bank gates
# The copies share their gate's test enable, which logic of test_mode drives without a buffer. The net is constant
# in both modes, so the repairs never see its slew: sign-off read 233 pins over the 0.75 ns limit at the slow corner
# on a layout without these trees, and 27 with trees on the nets of more than eight loads alone (run record
# recovery-trials). Each such net of more than one load gets a tree like the resets', of at least one level, and a
# root buffer beside its driver, since the tree's buffers lay up to 1.2 ns edges on the driver's long net.
set enable_nets {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm SCE] getNet]
  if {$net ne "NULL"} { dict set enable_nets [$net getName] $net }
}
dict for {name net} $enable_nets {
  set driver [driver_of $net]
  if {[net_loads $net] <= 1 || $driver eq ""} continue
  set levels [cluster_tree $net enable_tree 1]
  # the root buffer stands by the driver, which is a small logic cell
  set box [$driver getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]]
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? [sta::db_to_sta_pin $iterm] : [continue]} }]
  insert_buffer -buffer_cell $reset_tree_buffer -load_pins $loads -location $location -buffer_name enable_tree -net_name enable_tree
  puts "Test enable tree on $name: [llength $loads] loads at the top, [expr {$levels + 1}] levels"
}
global_connect

# Port buffers: every switching port meets a buffer before any logic, as the chip's wiring to it is unknown
buffer_ports -inputs -outputs
join_fences
detailed_placement
estimate_parasitics -placement

# Clock gates and SRAM clock pins
# The five gates stay in the tree as its inner nodes, and the tree balances the registers behind them against the
# rest. The SRAMs' clock pins hang behind the acquisition gate as leaves balanced with the registers, so the read
# data keeps the margin that the plan gives it, and the hold buffers at their inputs come from repair with the
# SRAM margin.
set gates [lmap inst [$block getInsts] {
  if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
  $inst getName
}]
set sram_clock_pins [sram_clock_pins]
puts "Clock gates: [llength $gates], SRAM clock pins: [llength $sram_clock_pins]"

# Trees from the dsp_clk and fabric_clk ports
lift_fences
clock_tree_synthesis -buf_list $cts_buffers -sink_clustering_size $cts_cluster_size {*}[cts_options]
set_propagated_clock [all_clocks]
balance_clock_trees

# Port budgets now follow the mean clock arrival, on the new tree's estimated wires
set ::clock_tree_built 1
estimate_parasitics -placement
budgets_on_wires {estimate_parasitics -placement}
stage_report 7_cts_tree

# Design rules, setup at the slow corner, hold at both. The fabric_clk port groups are held to their margins here
# already, as in the global-route repair, at the same price of period: from the tree stage alone the cmd_* group
# reached global route 0.7 ns under its margin, and that repair ended 48 ps short of its aim (trial gates-25).
# dsp_clk keeps the repair's own setup margin here.
set dsp_slack $global_route_setup_slack
set global_route_setup_slack $setup_margin
port_margins {estimate_parasitics -placement}
set global_route_setup_slack $dsp_slack
eco_repair_config
repair_design
if {$cts_setup_repair} { repair_timing -setup -setup_margin $setup_margin {*}[repair_options] }
sram_hold_margin
repair_timing -hold -hold_margin $hold_margin
sram_hold_margin 0
join_fences
detailed_placement
check_placement

estimate_parasitics -placement
budgets_on_wires {estimate_parasitics -placement}
stage_report 7_cts
report_clock_skew > $pnr_dir/7_cts_skew.rpt
report_design_area

write_db $pnr_dir/7_cts.odb
