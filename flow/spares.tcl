# Spare cells: the first global placement, then groups of spare gates and flip-flops placed by region and fixed
# (specification, section Spare cells). The scan stitch that follows takes the spare flip-flops into the chains.

source flow/settings.tcl
open_stage $pnr_dir/4_pdn.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {round($value * $::dbu)}] }

# SRAM read registers held at their pins, so that the chains are stitched with them there
set read_registers [hold_read_registers]

# Starts from the units' guide places, where the floorplan gave them
if {$guide_units} {
  global_placement -skip_initial_place -density $seed_placement_density
} else {
  global_placement -density $seed_placement_density
}
foreach inst $read_registers { $inst setPlacementStatus PLACED }

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc output_driver {net} {
  if {$net eq "NULL"} { return "" }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# Registers by domain, where the first global placement put them
set scan_kinds [dict values $scan_twins]
set registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_kinds} continue
  lassign [inst_centre $inst] x y
  lappend registers [list $x $y [clock_port [$inst findITerm CLK]] [$inst getName]]
}
puts "Spare cells: [llength $registers] registers placed"

# Each domain's synchronized reset: the root, through buffers and inverter pairs, of the reset pins of the
# reference unit, checked to come from the domain's own synchronizer within three cells and from no link reset
proc fan_in_names {net depth} {
  set names {}
  set nets [list $net]
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach current $nets {
      set driver [output_driver $current]
      if {$driver eq ""} continue
      lappend names [$driver getName]
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend next [$iterm getNet] }
      }
    }
    set nets $next
  }
  return $names
}

foreach {domain patterns} $spare_resets {
  lassign $patterns unit synchronizer
  set root ""
  foreach inst [$block getInsts] {
    if {![string match $unit [$inst getName]] || [set pin [$inst findITerm RESET_B]] eq "NULL"} continue
    set root [$pin getNet]
    break
  }
  if {$root eq "" || $root eq "NULL"} { error "no reset pin in $unit to find the $domain reset from" }
  while 1 {
    set driver [output_driver $root]
    if {$driver eq ""} break
    set kind [[$driver getMaster] getName]
    if {$kind in $buffer_masters} {
      set root [[$driver findITerm A] getNet]
    } elseif {[string match sg13g2_inv_* $kind]} {
      set before [output_driver [[$driver findITerm A] getNet]]
      if {$before eq "" || ![string match sg13g2_inv_* [[$before getMaster] getName]]} break
      set root [[$before findITerm A] getNet]
    } else {
      break
    }
  }
  set sources [fan_in_names $root 3]
  if {![llength [lsearch -all -inline $sources $synchronizer]]} {
    error "the $domain reset root [$root getName] does not come from $synchronizer: $sources"
  }
  foreach link $spare_link_resets {
    if {[llength [lsearch -all -inline $sources $link]]} {
      error "the $domain reset root [$root getName] comes from the link reset $link"
    }
  }
  set reset_net($domain) $root
  set clock_net($domain) [[$block findBTerm $domain] getNet]
  puts "Spare cells: $domain reset [$root getName], clock net [$clock_net($domain) getName]"
}

# Where a group may stand: rows, less the macros with their halo, the placement blockages and earlier groups. A
# group lies wholly inside one fence's box or outside all of them, and joins the fence it lies in.
set masters {}
set group_width 0
foreach {kind count} $spare_cells {
  set master [[ord::get_db] findMaster $kind]
  if {$master eq "NULL"} { error "no spare cell $kind in the libraries" }
  for {set index 0} {$index < $count} {incr index} { lappend masters $master }
}
set tie_master [[ord::get_db] findMaster $spare_tie]
set inputs 0
foreach master $masters {
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" && \
        [$mterm getName] ni [list CLK RESET_B $scan_data_pin $scan_enable_pin]} { incr inputs }
  }
}
set tie_count [expr {($inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}]
set masters [concat [lrepeat $tie_count $tie_master] $masters]
foreach master $masters { incr group_width [$master getWidth] }
puts [format "Spare cells: a group is %d cells, %d of them ties, %.2f um wide" [llength $masters] $tie_count [expr {double($group_width) / $dbu}]]

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [$box yMax]]
}
set rows [lsort -integer -index 0 $rows]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]

set obstacles {}
set halo [um $macro_halo]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set fences {}
foreach region [$block getRegions] {
  set group [lindex [$region getGroups] 0]
  foreach box [$region getBoundaries] {
    lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
  }
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# The fence a box lies in: {} outside all, NULL where it straddles an edge
proc fence_of {box} {
  foreach fence $::fences {
    if {![overlaps $box $fence]} continue
    lassign $fence x0 y0 x1 y1 group
    lassign $box bx0 by0 bx1 by1
    if {$bx0 >= $x0 && $bx1 <= $x1 && $by0 >= $y0 && $by1 <= $y1} { return $group }
    return NULL
  }
  return {}
}

# The free row span nearest to (x, y), searched outwards in rows and in sites
proc find_place {x y} {
  set reach [um $::spare_search]
  set best {}
  foreach row $::rows {
    lassign $row row_y row_x0 row_x1 orient row_top
    set dy [expr {abs(($row_y + $row_top) / 2 - $y)}]
    if {$dy > $reach} continue
    if {[llength $best] && $dy >= [lindex $best 0]} continue
    set start [expr {$x - $::group_width / 2}]
    set start [expr {$row_x0 + (($start - $row_x0) / $::site_width) * $::site_width}]
    for {set step 0} {$step * $::site_width <= $reach} {incr step} {
      set found 0
      foreach x0 [list [expr {$start + $step * $::site_width}] [expr {$start - $step * $::site_width}]] {
        set x1 [expr {$x0 + $::group_width}]
        if {$x0 < $row_x0 || $x1 > $row_x1} continue
        set distance [expr {$dy + abs($x0 + $::group_width / 2 - $x)}]
        if {[llength $best] && $distance >= [lindex $best 0]} continue
        # a row of clearance above and below from other groups, a site either side
        set box [list $x0 $row_y $x1 $row_top]
        set clear [list [expr {$x0 - $::site_width}] [expr {2 * $row_y - $row_top}] [expr {$x1 + $::site_width}] [expr {2 * $row_top - $row_y}]]
        set free 1
        foreach obstacle $::obstacles {
          if {[overlaps $box $obstacle]} { set free 0; break }
        }
        if {$free} {
          foreach taken $::taken {
            if {[overlaps $clear $taken]} { set free 0; break }
          }
        }
        if {!$free || [fence_of $box] eq "NULL"} continue
        set best [list $distance $x0 $row_y $orient $box]
        set found 1
        break
      }
      if {$found} break
    }
  }
  return $best
}

# Group sites: a triangular lattice whose spacing is spare_reach times the square root of three, so that its
# points reach every spot of the core; a point stands where any register lies within spare_reach of it
set core [$block getCoreArea]
set reach [um $spare_reach]
set spacing [expr {$reach * sqrt(3.0)}]
set row_pitch [expr {$spacing * sqrt(3.0) / 2}]
set wanted {}
for {set row 0} {[$core yMin] + $row * $row_pitch <= [$core yMax] + $row_pitch / 2} {incr row} {
  set y [expr {round([$core yMin] + $reach / 2 + $row * $row_pitch)}]
  for {set column 0} {[$core xMin] + $column * $spacing <= [$core xMax] + $spacing} {incr column} {
    set x [expr {round([$core xMin] + ($row % 2 ? $spacing / 2 : 0) + $column * $spacing)}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax])}]
    set members [lmap register $registers {
      if {hypot([lindex $register 0] - $x, [lindex $register 1] - $y) > $reach} continue
      set register
    }]
    if {[llength $members]} { lappend wanted [list $x $y "lattice $row,$column" $members] }
  }
}

# One more group at each cluster of a unit where changes are most likely, cut along its registers' longer extent
foreach {unit patterns count} $spare_dense_units {
  set members [lmap member $registers { if {![matches [lindex $member 3] $patterns]} continue; set member }]
  if {![llength $members]} { error "no registers in $unit ($patterns) for its spare groups" }
  set xs [lmap member $members { lindex $member 0 }]
  set ys [lmap member $members { lindex $member 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $members]
  for {set part 0} {$part < $count} {incr part} {
    set slice [lrange $sorted [expr {[llength $sorted] * $part / $count}] [expr {[llength $sorted] * ($part + 1) / $count - 1}]]
    set sx [lmap member $slice { lindex $member 0 }]
    set sy [lmap member $slice { lindex $member 1 }]
    lappend wanted [list [expr {[tcl::mathop::+ {*}$sx] / [llength $sx]}] [expr {[tcl::mathop::+ {*}$sy] / [llength $sy]}] \
      "$unit [expr {$part + 1}]/$count" $slice]
  }
}

# Placing a group: its cells side by side in one row, fixed, tied and kept
set taken {}
set groups {}
set scan_enable [[$block findBTerm scan_en] getNet]
proc make_group {want} {
  lassign $want x y reason members
  set place [find_place $x $y]
  if {![llength $place]} { error "no free row span within $::spare_search um of ([expr {$x / $::dbu}], [expr {$y / $::dbu}]) for $reason" }
  lassign $place distance x0 row_y orient box
  lappend ::taken $box
  set index [llength $::groups]
  set name [format "spare_%03d" $index]
  # The flip-flop takes the domain of most registers that the group serves
  set counts {}
  foreach member $members { dict incr counts [lindex $member 2] }
  set domain dsp_clk
  if {[dict exists $counts fabric_clk] && (![dict exists $counts dsp_clk] || [dict get $counts fabric_clk] > [dict get $counts dsp_clk])} {
    set domain fabric_clk
  }
  set fence [fence_of $box]
  set ties {}
  set tie_loads 0
  set cells {}
  set kinds {}
  set cursor $x0
  foreach master $::masters {
    set kind [string map {sg13g2_ ""} [$master getName]]
    dict incr kinds $kind
    set inst [odb::dbInst_create $::block $master "${name}_${kind}_[expr {[dict get $kinds $kind] - 1}]"]
    $inst setOrient $orient
    $inst setLocation $cursor $row_y
    $inst setPlacementStatus FIRM
    if {$fence ne ""} { $fence addInst $inst }
    set cursor [expr {$cursor + [$master getWidth]}]
    lappend cells $inst
    if {$master eq $::tie_master} {
      set net [odb::dbNet_create $::block "[$inst getName]_net"]
      [$inst findITerm L_LO] connect $net
      $inst setDoNotTouch 1
      lappend ties $net
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} continue
      switch -- [$mterm getName] {
        CLK { $iterm connect $::clock_net($domain) }
        RESET_B { $iterm connect $::reset_net($domain) }
        SCE { $iterm connect $::scan_enable }
        SCD {}
        default {
          $iterm connect [lindex $ties [expr {$tie_loads / $::spare_tie_fanout}]]
          incr tie_loads
        }
      }
    }
    # Logic spares are kept from repair and removal; flip-flops stay free for the tree builder
    if {![$master isSequential]} { $inst setDoNotTouch 1 }
  }
  foreach net $ties { $net setDoNotTouch 1 }
  lappend ::groups [list $name $reason $domain [expr {$x0 + $::group_width / 2}] [expr {($row_y + [lindex $box 3]) / 2}] $cells $fence]
}

foreach want $wanted { make_group $want }

# Reach: one more group at the register farthest from every group, until each has one within spare_reach
proc nearest {x y} {
  set best -1
  foreach group $::groups {
    lassign $group name reason domain gx gy
    set distance [expr {hypot($x - $gx, $y - $gy)}]
    if {$best < 0 || $distance < $best} { set best $distance }
  }
  return $best
}
set distances [lmap register $registers { nearest [lindex $register 0] [lindex $register 1] }]
set unreached {}
while 1 {
  set open [lmap register $registers distance $distances {
    if {$distance <= $reach || [lindex $register 3] in $unreached} continue
    list $distance $register
  }]
  if {![llength $open]} break
  lassign [lindex [lsort -real -decreasing -index 0 $open] 0] worst register
  lassign $register x y
  set near [lmap other $registers {
    if {hypot([lindex $other 0] - $x, [lindex $other 1] - $y) > $reach} continue
    set other
  }]
  make_group [list $x $y "reach of [lindex $register 3]" $near]
  lassign [lindex $groups end] name reason domain gx gy
  set distances [lmap register $registers distance $distances {
    expr {min($distance, hypot([lindex $register 0] - $gx, [lindex $register 1] - $gy))}
  }]
  # A register with no free row span near enough stays as it is, and the report names it
  if {hypot($x - $gx, $y - $gy) > $reach} { lappend unreached [lindex $register 3] }
}

# The stage's report, which the spare table of the views is made from
set report [open $pnr_dir/spares.rpt w]
puts $report "# Spare groups placed by flow/spares.tcl: group, reason, flip-flop domain, centre x y (um), fence, cells"
set area 0.0
set count 0
foreach group $groups {
  lassign $group name reason domain x y cells fence
  puts $report [format "group %s %.2f %.2f %s %s \"%s\"" $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $domain \
    [expr {$fence eq "" ? "-" : [$fence getName]}] $reason]
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr count
    lassign [$inst getLocation] ix iy
    puts $report [format "cell %s %s %s %.2f %.2f %s" $name [$inst getName] [$master getName] [expr {double($ix) / $dbu}] \
      [expr {double($iy) / $dbu}] [$inst getOrient]]
  }
}
set worst [expr {[tcl::mathfunc::max {*}$distances] / double($dbu)}]
puts $report [format "total %d groups, %d cells, %.0f um2, farthest register %.1f um from its nearest group" \
  [llength $groups] $count $area $worst]
foreach name $unreached { puts $report "unreached $name" }
close $report
if {[llength $unreached]} { puts "Spare cells: [llength $unreached] registers have no group within $spare_reach um" }
puts [format "Spare cells: %d groups, %d cells, %.0f um2, farthest register %.1f um from its nearest group" \
  [llength $groups] $count $area $worst]

global_connect
write_db $pnr_dir/4_spares.odb
