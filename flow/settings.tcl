# Layout settings of trk_core, by stage

# Kit views, from the flow's platform where it has them, as sign-off reads them, else from the PDK
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
proc kit_view {folder file} {
  if {[file exists $::platform_dir/$folder/$file]} { return $::platform_dir/$folder/$file }
  return [glob $::kit_dir/*/$folder/$file]
}
set tech_lef [kit_view lef sg13g2_tech.lef]
set cell_lef [kit_view lef sg13g2_stdcell.lef]
set cell_lib_slow [kit_view lib sg13g2_stdcell_slow_1p08V_125C.lib]
set sram_masters {
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
}
set sram_lefs [lmap master $sram_masters { kit_view lef $master.lef }]
set sram_libs_slow [lmap master $sram_masters { kit_view lib ${master}_slow_1p08V_125C.lib }]
set layer_rc_file $platform_dir/setRC.tcl
set site_name CoreSite

# Cells kept out of the netlist and out of repair
# The kit bars its clock gates, bus holder and the double-drive reset flop. Scan flops stay out until the scan
# swap puts them in, latches and three-state drivers have no use here, and delay cells are for hold repair only.
set kit_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set synth_dont_use [concat $kit_dont_use {sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_ebufn* sg13g2_einvn* sg13g2_dlygate*}]
set layout_dont_use [concat $kit_dont_use {sg13g2_sdfrbp_2 sg13g2_sdfbbp_1 sg13g2_dlh* sg13g2_dll* sg13g2_ebufn* sg13g2_einvn*}]

# Build folders and constraints
set synth_dir build/synth
set pnr_dir build/pnr
set netlist $synth_dir/trk_core.v
set func_sdc constraints/trk_core_func.sdc

# Floorplan
set start_utilization 0.46
# Core width and height fixed at RTL freeze, from the frozen netlist at 46% and 1.5:1 (an empty list derives them)
set frozen_core {2251.20 1500.66}
set core_aspect 1.5
set core_margin {4.8 3.78}
set keepout_size 150.0
set macro_channel 40.0
set macro_halo 5.0
set row_min_width 60.0
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set blocked_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
set track_pitch {0.48 0.42}

# Macro rows: wrapper instance, edge, and the side its pins must face
set macro_rows {
  south {u_fft_bank0 u_twiddle u_fft_bank1} north
  north {u_fft_bank2 u_fft_bank3} south
  west {u_spec_bank0} east
  east {u_spec_bank1} west
}

# Placement guides
# The decimator's network region at the centre is sized for its synthesized cells, as scan flops, at the first
# density. The floorplan check allows the second once repair buffers have joined them.
set network_pattern u_decim/*
set network_density 0.46
set network_fill_limit 0.50

# Unit fences: members by hierarchy, and boxes in um as expressions of the floorplan's landmarks. The landmarks are
# the core (core_lx core_ly core_ux core_uy), the network region (net_lx net_ly net_ux net_uy), the edges of the pin
# strips kept free along the SRAMs (south_strip north_strip east_strip), the east end of the north row (north_ux),
# the corner under the east bank (corner_lx corner_uy), the top of the east bank (east_uy) and the keep-out's
# corner (keep_lx keep_ly). Fences take their members in this order. An empty list leaves every unit but the
# decimator free.
# Release 1.3 (specification, section Command path placement): the whole command FIFO joins the framers' fence, which
# reaches west from the pins below the keep-out, so that its words sit by the cmd_* pins with their gates and
# pointers. The command receiver is held in a wide box west of the network region at 28%, whose long south edge its
# buses to the configuration registers cross; at 50% and 36%, and at 28% in a box as tall as wide, Metal2 ended one
# to six edges over there (trials spares-2, -4, -9). With release 1.4.2's RTL the router's tightest area was the box's
# south-east corner beside the network region in every layout, where the buses meet the region's own north-south
# wires and the columns of the TopMetal1 straps, whose stacked vias take Metal2 tracks; one to three gcell edges there
# ended a track over at any Metal2 and Metal3 share from 0.35 to 0.45 and with the box 40 um wider. The box stands
# 40 um clear of the region (run record release-1.4.2, trials receiver_west to receiver_west_40).
set sram_pin_strip 60.0
set fence_fill_limit 0.60
# Synthesis moved the command FIFO's read multiplexer into the command receiver, whose names its cells carry, so the
# receiver's box drew the words' 256 outputs 1.3 mm across the die: the longest shift path, a word to the receiver's
# state, ended 82 ps under release 1.0's margin, and the framers' fence's west end crowded (trials spares-2 and
# spares-12). The two levels of logic behind the words stay out of the receiver's box, free to sit by the words.
# Fence, flip-flops, levels:
set fence_cone_exclusions {
  command_receiver u_cmd_fifo/store* 2
}
# The two link reset synchronizers stand in the framers' fence by the command FIFO that their levels gate. Left free,
# their cleared flags tied them to each other and drew them 400 um west, which stretched the FIFO's write gating and
# left the cmd_* port group 92 ps under release 1.0's margin after 3% of area in upsizing (run signoff-17; trial
# link_both_fence).
set unit_fences {
  baseband {gen_channel*/u_cic/out_*} {
    {$corner_lx $south_strip $core_ux $corner_uy}
  }
  channel {gen_channel*} {
    {{$net_ux + 40} $south_strip $east_strip 1200}
    {$corner_lx $core_ly $core_ux $south_strip}
    {$net_lx {$net_uy + 60} {$net_ux + 40} $north_strip}
  }
  loop {u_loop/*} {
    {$net_lx $south_strip {$net_ux + 40} {$net_ly - 40}}
  }
  framers {u_cmd_framer/* u_rpt_framer/* u_cmd_fifo/* u_fabric_link_rst/* u_dsp_link_rst/*} {
    {$east_strip $east_uy $core_ux $keep_ly}
    {{$east_strip - 196} 1200 $east_strip $keep_ly}
  }
  command_receiver {u_cmd_rx/*} {
    {{$net_lx - 400} {$net_ly + 300} {$net_lx - 40} {$net_ly + 480}}
  }
}

# Soft guides for the other units: shares of the core's width, west to east, where their cells start the first
# placement. On the first full netlist, where a channel is two and a half times its planned size, these guides
# lengthened the placed wire by half and cost 2 ns of setup slack, so the placement starts free of them.
set guide_units 0
set unit_guides {
  {0.00 0.45} {u_acq/*}
  {0.55 1.00} {gen_channel* u_loop/*}
  {0.80 1.00} {u_cmd_fifo/* u_rpt_fifo/* u_cfg/* u_cmd_rx/* u_rpt_tx/* u_cmd_framer/* u_rpt_framer/*}
}
set guide_seed 1

# Pins: groups stacked away from the bank they sit beside, in this order
set pin_layer Metal3
set pin_cross_layer Metal2
set pin_spacing 2.0
set pin_group_gap 5.0
# Pins keep clear of the bank's corner, where routes to the first ones would crowd over the macro
set pin_bank_gap 30.0
set pin_groups {
  west below u_spec_bank0 {if_valid if_data[*]}
  west above u_spec_bank0 {dsp_clk dsp_rst_n}
  east above u_spec_bank1 {fabric_clk fabric_rst_n}
  east above u_spec_bank1 {cmd_valid cmd_data[*] cmd_ready}
  east above u_spec_bank1 {rpt_valid rpt_data[*] rpt_ready}
  east below u_spec_bank1 {bb_valid[*] bb_i[*] bb_q[*]}
  east below u_spec_bank1 {scan_en test_mode scan_in[*] scan_out[*]}
}
# The pins' places: those of the abstract of release 1.1.1, written by scripts/pin_places.py from that release's LEF
set pin_places flow/pin_places.csv

# Scan
set scan_chains 8
set dsp_chains 7
set chain_balance 0.10
set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_data_pin SCD
set scan_enable_pin SCE
set scan_buffer sg13g2_buf_4

# Spare cells for metal-only changes (specification, section Spare cells)
# Each group is one row of the kinds below with its tie cells, placed after the first global placement and fixed
# there. Groups stand on a triangular lattice that reaches every spot within spare_reach, where registers are, one
# more at each cluster of the units where changes are most likely, and one more at any register still farther than
# spare_reach from every group. The second placement moves registers, so spare_reach is kept under the 150 um aimed
# at: at 140 um, 76 groups left the farthest register of a trial's second placement 148 um from its nearest group.
set spare_cells {
  sg13g2_sdfrbpq_1 1
  sg13g2_mux2_1 1
  sg13g2_dlygate4sd3_1 1
  sg13g2_buf_2 1
  sg13g2_a21oi_1 1
  sg13g2_o21ai_1 1
  sg13g2_nand2_1 2
  sg13g2_nor2_1 2
  sg13g2_inv_1 2
}
set spare_tie sg13g2_tielo
set spare_tie_fanout 8
set spare_reach 140.0
set spare_search 150.0
# Units where changes are most likely: name, member patterns and the number of extra groups
set spare_dense_units {
  command_receiver {u_cmd_rx/*} 2
  configuration {u_cfg/*} 3
  report_path {u_rpt_tx/* u_rpt_fifo/* u_rpt_framer/*} 2
  channel_control {gen_channel*/u_predict/* gen_channel*/u_monitor/*} 2
  channel_output {gen_channel*/u_cic/out_*} 1
}
# Each spare flip-flop's reset pin takes its domain's synchronized reset: the root of the reset pins of a unit on
# that reset alone, which must come from the domain's own synchronizer and from no link reset synchronizer
set spare_resets {
  dsp_clk {u_time/* u_dsp_rst/*}
  fabric_clk {u_cmd_framer/* u_fabric_rst/*}
}
set spare_link_resets {u_dsp_link_rst/* u_fabric_link_rst/*}

# Power grid
set rail_width 0.44
# The TopMetal1 pitch holds the worst static drop of the rails under 1% with input activity 0.1
set topmetal1_strap {-width 2.2 -pitch 40.0 -offset 10.0}
set bank_row_strap {-width 2.0 -pitch 20.0 -offset 5.0}

# Placement
# The cells outside the fences gather at 45% near what they connect to. Spread evenly over what the fences leave,
# about 28%, they stretched over the whole west, and the wire was 6% longer (runs fence-4 and fence-6).
set place_density 0.45
# Repairs that the timing-driven global placement makes on its way (at overflow 0.3 and 0.18) are kept at or below
# this overflow; 1.0 keeps them all, as the layout tool does unasked. Kept none (trial keep_none in run record
# ports-1), the repair after the placement buffered the nets as they ended up: 1,174 fewer cells after the ECO but
# as much area, and 0.31 ns less setup slack in func
set place_keep_resize_below_overflow 1.0
set seed_placement_density 0.45

# Tie cells at the SRAMs' test pins: pins per tie cell, and the span of a group along the macro's edge in um
set sram_tie_group 8
set sram_tie_span 20.0

# SRAM read registers, held in front of their pins through both global placements, clear of the routes into them
set read_registers_at_pins 1
set read_register_offset 20.0

# Fences during insertion
# The tree builder and repair put each new cell at a legal place, and a fence is no legal place for a cell outside
# its group, so they would push every tree, repair and hold buffer of a unit out of its fence. The fences are
# lifted while cells are added, and restored before legalization. The members by hierarchy come back, and each
# other cell inside a box joins that fence if it connects to it: a net of at most fence_join_pins pins ties it to a
# member, or to a cell that joined. A cell that joined once is judged so again at each restore, as repair moves
# cells. Before, a cell that once joined by place stayed in its fence: reset-tree buffers that repair had moved
# hundreds of um out of the boxes were legalized back into them, up to 1,500 um from their loads (a layout with the
# pins of release 1.1.1: -3.2 ns of recovery and setup slack after the CTS stage, 84,000 to 88,000 um of total
# displacement in its last legalization, against 3,300 in run signoff-7).
set fence_join_pins 16
set ::lifted_fences {}

proc lift_fences {} {
  set block [ord::get_db_block]
  foreach region [$block getRegions] {
    set boxes [lmap box [$region getBoundaries] { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
    foreach group [$region getGroups] {
      lappend ::lifted_fences [list [$group getName] [$region getName] $boxes [lmap inst [$group getInsts] { $inst getName }]]
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
  }
}

proc join_fences {} {
  set block [ord::get_db_block]
  foreach fence $::lifted_fences {
    lassign $fence name region_name boxes members
    set region [odb::dbRegion_create $block $region_name]
    foreach box $boxes { odb::dbBox_create $region {*}$box }
    set group [odb::dbGroup_create $region $name]
    # Members by hierarchy come back; cells that joined by place, such as buffers, are judged again by place below,
    # since repair may have moved them out of the boxes. Members that repair removed meanwhile are gone.
    set patterns [expr {$name eq "network" ? [list $::network_pattern] : {}}]
    foreach {fence_name fence_patterns fence_boxes} $::unit_fences {
      if {$fence_name eq $name} { set patterns $fence_patterns }
    }
    if {![llength $patterns]} { error "join_fences: no member pattern for fence $name" }
    # Spare cells that the spare stage fixed inside a fence stay in it
    lappend patterns spare_*
    foreach member $members {
      set inst [$block findInst $member]
      if {$inst eq "NULL"} continue
      foreach pattern $patterns {
        if {[string match $pattern $member]} {
          $group addInst $inst
          break
        }
      }
    }
  }
  set ::lifted_fences {}
  set fences {}
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    if {$group eq ""} continue
    foreach box [$region getBoundaries] {
      lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
    }
  }
  # New cells inside a box, with the fence of that box
  set inside {}
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    lassign [$inst getLocation] x y
    foreach fence $fences {
      lassign $fence x0 y0 x1 y1 group
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        dict set inside [$inst getName] [list $inst $group]
        break
      }
    }
  }
  # Each joins once a short net ties it to its fence's cells, until no more join
  set joined 0
  set changed 1
  while {$changed} {
    set changed 0
    dict for {name entry} $inside {
      lassign $entry inst group
      set tied 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set iterms [$net getITerms]
        if {[llength $iterms] > $::fence_join_pins} continue
        foreach other $iterms {
          set peer [$other getInst]
          if {$peer ne $inst && [$peer getGroup] ne "NULL" && [[$peer getGroup] getName] eq [$group getName]} {
            set tied 1
            break
          }
        }
        if {$tied} break
      }
      if {$tied} {
        $group addInst $inst
        dict unset inside $name
        incr joined
        set changed 1
      }
    }
  }
  puts "join_fences: $joined added cells joined their fences, [dict size $inside] inside a box left free"
}

# SRAM read registers: the read leaves about 1 ns for the wire, so each flip-flop that a data output drives, with
# any buffer on the way, is put just outside the macro's edge in front of its pin and held there through global
# placement, which then places the rest around it. Legalization moves it to the nearest free site.
proc hold_read_registers {} {
  set held {}
  if {!$::read_registers_at_pins} { return $held }
  set block [ord::get_db_block]
  set offset [expr {round($::read_register_offset * [$block getDbUnitsPerMicron])}]
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set outline [$macro getBBox]
    foreach iterm [$macro getITerms] {
      if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      set edges [list [expr {$y - [$outline yMin]}] [expr {[$outline yMax] - $y}] [expr {$x - [$outline xMin]}] [expr {[$outline xMax] - $x}]]
      switch [lsearch $edges [tcl::mathfunc::min {*}$edges]] {
        0 { set y [expr {[$outline yMin] - $offset}] }
        1 { set y [expr {[$outline yMax] + $offset}] }
        2 { set x [expr {[$outline xMin] - $offset}] }
        3 { set x [expr {[$outline xMax] + $offset}] }
      }
      set nets [list $net]
      while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach load [$net getITerms] {
          set inst [$load getInst]
          if {$inst eq $macro || ![$load isInputSignal]} continue
          set master [[$inst getMaster] getName]
          if {$master in $::buffer_masters} {
            foreach output [$inst getITerms] {
              if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
          } elseif {![string match sg13g2_*df* $master]} {
            continue
          }
          $inst setLocation $x $y
          $inst setPlacementStatus FIRM
          lappend held $inst
        }
      }
    }
  }
  puts "Read registers and their buffers held at the SRAM pins: [llength $held]"
  return $held
}

# Clock port that each flop hangs from, through buffers and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports]} { return [[lindex $ports 0] getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
    }
    if {$driver eq ""} break
    set clock_input [$driver findITerm CLK]
    if {$clock_input eq "NULL"} {
      set inputs [lmap candidate [$driver getITerms] {
        if {![$candidate isInputSignal]} continue
        set candidate
      }]
      if {[llength $inputs] != 1} break
      set clock_input [lindex $inputs 0]
    }
    set net [$clock_input getNet]
  }
  error "the clock of [[$iterm getInst] getName] comes from no port"
}

# Opening a saved stage, with the functional constraints unless told otherwise
proc open_stage {odb {sdc default}} {
  global cell_lib_slow sram_libs_slow layer_rc_file func_sdc layout_dont_use
  read_liberty $cell_lib_slow
  foreach lib $sram_libs_slow { read_liberty $lib }
  read_db $odb
  if {$sdc eq "default"} { set sdc $func_sdc }
  if {$sdc ne ""} { read_sdc $sdc }
  source $layer_rc_file
  set_dont_use $layout_dont_use
}

# Hooks: options and checks that only some tools have, which tools/ gives for the tool at hand
proc cts_options {} { return {} }
proc balance_clock_trees {} {}
proc repair_options {} { return {} }
proc eco_repair_config {} {}
proc place_repair_config {} {}
proc check_route_markers {report} { error "this tool counts no router markers on a routed design" }
if {[info exists ::env(LAYOUT_HOOKS)]} { source $::env(LAYOUT_HOOKS) }

# Corners and modes, from the clock tree on
# Slow with the wires' largest capacitance for setup, fast with their least for hold. The SRAMs' views come from
# the PDK, as the platform's copy of the 256x64 view gives its read data limit in farads. Both modes are timed
# together, so that every repair sees the shift paths too: a scene of the first mode takes the corner's name, the
# others add the mode's.
set sram_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corners {
  slow {sg13g2_stdcell_slow_1p08V_125C.lib slow_1p08V_125C 1.12}
  fast {sg13g2_stdcell_fast_1p32V_m40C.lib fast_1p32V_m55C 0.88}
}
set modes [list func $func_sdc shift constraints/trk_core_shift.sdc]
set extraction_rules $platform_dir/rcx_patterns.rules

proc corner_libs {corner} {
  lassign [dict get $::corners $corner] cell_lib sram_suffix
  concat [list [kit_view lib $cell_lib]] [lmap master $::sram_masters { string cat $::sram_lib_dir/${master}_$sram_suffix.lib }]
}

# Scene name, mode and corner of every scene
proc scenes {} {
  set found {}
  foreach {mode sdc} $::modes {
    foreach corner [dict keys $::corners] {
      lappend found [expr {$mode eq [lindex $::modes 0] ? $corner : "${corner}_$mode"}] $mode $corner
    }
  }
  return $found
}

# Constraints of every mode; behind the tree they follow the mean clock arrival
proc read_modes {} {
  foreach {mode sdc} $::modes {
    read_sdc -mode $mode $sdc
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      set_mode $mode
      set_propagated_clock [all_clocks]
    }
  }
  set_mode [lindex $::modes 0]
}

# Opening a stage in both modes at both corners
proc open_corners {odb} {
  define_corners {*}[dict keys $::corners]
  foreach corner [dict keys $::corners] {
    foreach lib [corner_libs $corner] { read_liberty -corner $corner $lib }
  }
  read_db $odb
  read_modes
  foreach {scene mode corner} [scenes] {
    if {$scene ne $corner} { define_scene $scene -mode $mode -liberty [corner_libs $corner] }
  }
  set_mode [lindex $::modes 0]
  corner_wire_rc
  set_dont_use $::layout_dont_use
}

# The platform's wire values for estimates, with each corner's capacitance spread. Clock nets are routed on the
# clock layers alone, so their estimate is the mean of those layers' values in place of the platform's clock wire.
proc corner_wire_rc {} {
  set file [open $::layer_rc_file]
  set lines [split [read $file] \n]
  close $file
  set clock_resistance {}
  set clock_capacitance {}
  foreach line $lines {
    if {[regexp {^set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> layer r c] && $layer in $::clock_layers} {
      lappend clock_resistance $r
      lappend clock_capacitance $c
    }
  }
  if {[llength $clock_resistance] != [llength $::clock_layers]} { error "no wire values for every clock layer in $::layer_rc_file" }
  foreach {scene mode corner} [scenes] {
    set scale [lindex [dict get $::corners $corner] 2]
    foreach line $lines {
      if {![regexp {^set_(layer|wire)_rc\s} $line] || [regexp {^set_wire_rc\s+-clock} $line]} continue
      set options [lrange $line 1 end]
      set index [lsearch $options -capacitance]
      if {$index >= 0} { lset options $index+1 [expr {[lindex $options $index+1] * $scale}] }
      [lindex $line 0] {*}$options -corner $scene
    }
    set_wire_rc -clock -resistance [expr {[tcl::mathop::+ {*}$clock_resistance] / [llength $clock_resistance]}] \
      -capacitance [expr {[tcl::mathop::+ {*}$clock_capacitance] / [llength $clock_capacitance] * $scale}] -corner $scene
  }
}

# Reset trees, built again before the clock tree
set reset_tree_buffer sg13g2_buf_4
set reset_tree_cluster 8
set buffer_masters {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Clock tree
# Leaf clusters and every tree cell drive at most the kit's fanout limit of 8. The skew bound keeps the tree
# builder from spending skew on data paths. The slew aim of 0.20 ns at the slow corner keeps register clock pins
# well under the limit of 150 ps at the typical one. The two-fold buffer was left out because the tree builder
# put it on long branch wires, where its slow edges made the latest leaves of the tree.
# Clock nets are routed on Metal4 and Metal5 only. Routed lower, the channel's branches came out up to 0.14 ns later
# than the tree had estimated and balanced them, which set most of the skew.
set clock_layers {Metal4 Metal5}
set clock_routing_layers Metal4-Metal5
set cts_cluster_size 8
set cts_max_skew 0.15
set cts_max_slew 0.20
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Timing repair behind the tree
# Setup guard band of every internal path by mode (specification, section Setup guard band), kept above the repair's
# own margin (margins.tcl), and dsp_clk's aim in the global-route repair, which stays at the band
set setup_guard_band {func 0.25 shift 0.50}
set global_route_setup_slack 0.25
set cts_setup_repair 1
set setup_margin 0.05
set hold_margin 0.05
# Setup slack that the ECO's hold repair leaves every path it pads, in the terms of the ECO's margins (run record
# ports-1)
set hold_repair_setup_margin $setup_margin
# Setup slack above its margin that a port path keeps when the ECO's hold padding slows a cell on it. With none, a
# delay cell that left if_data[35] 1 ps above its margin in trial hold_keep came out 5 ps under once routed; with
# 15 ps (trial hold_keep_guard), rpt_data[16] found no step and kept 1 ps under its hold margin (run record ports-1)
set port_pad_setup_guard 0.0
# The SRAMs' address and data need about 1 ns of hold at the slow corner, so their clock pins get a margin of their own
set sram_hold_margin 0.1

# Global route
# Metal1 and Metal2 give up most of their tracks to the cells' pins and the rails, and the upper layers keep most
# of theirs for the long wires around the network region. With 0.15 or 0.10 on Metal4, one or two gcell edges west
# of the region, where the FFT engine's buses turn north and south, ended a track over. With the bank gates
# (trial run gates-1), 0.80 on Metal1 and 0.60 on Metal2 left one Metal1 edge in the FFT butterfly and one Metal2
# edge in the mixer a track over their adjusted capacity, both with free tracks, so both layers give up less.
# Signal routes start on Metal2, and Metal1 is left to the cells' pins and the rails. With the bank gates and their
# copies, Metal1 at 0.65, 0.75 and 0.80 left one to seventeen Metal1 edges a track over, with free tracks, among
# dense logic and beside the keep-out's corner (trials gates-16 to gates-20), and so did 0.85 to 0.95 in routes of
# gates-20's netlist alone. Metal2 at 0.55 then left one edge a track over in some layouts, each in a column of a
# TopMetal1 strap, whose via stacks take Metal2 tracks there (gates-20, gates-30); at 0.50 the netlist of gates-30
# routed with none, and so did the layout of gates-31.
# Release 1.3's fences send the command path's wires out of the framers' fence at its west end and the command
# receiver's buses out of its box's south edge; at 0.50 on Metal2 and Metal3, one to five edges there ended a track
# over with the layers about a third used (trials spares-9 to spares-11), so both give up less. With the receiver's
# box moved west for release 1.4.2, one gcell edge across the framers' fence's west end ended a track over with
# Metal3 at 0.45, and none with Metal2 and Metal3 at 0.40 (trials receiver_west and receiver_west_40).
set routing_layers Metal2-Metal5
# In release 1.4's layout, one Metal4 edge at the network region's west side ended a track over with Metal4 at 0.05
# and stayed so with twice the router's rounds; at its full capacity none did (trials groute_rounds and
# metal4_full in run record recovery-trials).
set layer_adjustments {
  Metal2 0.40
  Metal3 0.40
  Metal4 0.0
  Metal5 0.15
}
# The last full route gets twice the router's default rounds on overflow, because with the default a single gcell
# edge could end one track over where nothing is crowded.
set groute_congestion_iterations 100
set antenna_cell sg13g2_antennanp
set antenna_margin 10

# Fill
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ECO on the routed database
set eco_rounds 2
# A bank gate whose registers' latest clock arrival lies this far after its clock's mean is moved up the tree
# in the ECO's first round (timing.tcl). Moving gates in the second round too, on the first round's extraction,
# moved one more gate and cost 56 ps of setup in the flow's timing (trial run gates-3).
set gate_lift_late 0.05
