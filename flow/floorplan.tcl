# Floorplan: outline, macro rows, keep-out, network region and tracks

source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }
read_liberty $cell_lib_slow
foreach lib $sram_libs_slow { read_liberty $lib }
read_verilog $netlist
link_design trk_core
read_sdc $func_sdc
source $layer_rc_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {round($value * $::dbu)}] }
proc snap {value pitch} { return [expr {round($value / $pitch) * $pitch}] }
proc snap_up {value pitch} { return [expr {ceil($value / $pitch - 1e-9) * $pitch}] }

# Core size from the synthesized netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
foreach lib [[ord::get_db] getLibs] {
  if {[set found [$lib findSite $site_name]] ne "NULL"} { set site $found }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set keepout_area [expr {$keepout_size * $keepout_size}]
set core_area [expr {($cell_area + $macro_area) / $start_utilization + $keepout_area}]
set core_height [snap [expr {sqrt($core_area / $core_aspect)}] $row_height]
set core_width [snap [expr {$core_aspect * $core_height}] $site_width]
puts [format "Derived core %.2f x %.2f um" $core_width $core_height]

# The outline is fixed at RTL freeze, and a later netlist only changes the utilization
if {[llength $frozen_core] == 2} {
  lassign $frozen_core core_width core_height
}
lassign $core_margin margin_x margin_y
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

# The keep-out sits in the die's corner, so the core loses only its overlap
set keepout [list [expr {$die_width - $keepout_size}] [expr {$die_height - $keepout_size}] $die_width $die_height]
set keepout_in_core [expr {($keepout_size - $margin_x) * ($keepout_size - $margin_y)}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height - $keepout_in_core)}]

puts "Floorplan derivation"
puts [format "  standard cells      %12.0f um2" $cell_area]
puts [format "  SRAM macros         %12.0f um2" $macro_area]
puts [format "  at %.0f%%, plus keep-out %12.0f um2" [expr {100 * $start_utilization}] $core_area]
puts [format "  core (%.1f:1)          %8.2f x %.2f um" $core_aspect $core_width $core_height]
puts [format "  die                  %8.2f x %.2f um" $die_width $die_height]
puts [format "  utilization, core less keep-out %.2f%%" [expr {100 * $utilization}]]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Tracks on the cells' pin grid
foreach layer $signal_layers {
  make_tracks $layer -x_pitch [lindex $track_pitch 0] -y_pitch [lindex $track_pitch 1] -x_offset 0 -y_offset 0
}
make_tracks TopMetal1

# Macros
# Each SRAM has its signal pins along one edge of its LEF outline. The orientation is chosen so that this edge
# faces the logic, from the sides that each orientation maps it to.
proc pin_side {master} {
  set edges {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set box [$mterm getBBox]
    lappend edges [list [$box yMin] [expr {[$master getHeight] - [$box yMax]}] [$box xMin] [expr {[$master getWidth] - [$box xMax]}]]
  }
  set sides {south north west east}
  set best ""
  foreach side $sides index {0 1 2 3} {
    set worst [tcl::mathfunc::max {*}[lmap edge $edges { lindex $edge $index }]]
    if {$best eq "" || $worst < $best_distance} {
      set best $side
      set best_distance $worst
    }
  }
  return $best
}

array set turned {
  R0   {south south north north west west east east}
  MX   {south north north south west west east east}
  MY   {south south north north west east east west}
  R180 {south north north south west east east west}
  R90  {south east north west west south east north}
  R270 {south west north east west north east south}
}

proc facing_orientation {master facing} {
  set side [pin_side $master]
  foreach orient {R0 MX MY R180 R90 R270} {
    if {[dict get $::turned($orient) $side] eq $facing} { return $orient }
  }
  error "no orientation of [$master getName] puts its pins to the $facing"
}

proc find_macro {wrapper} {
  set found [lmap inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match $wrapper/* [$inst getName]]} continue
    set inst
  }]
  if {[llength $found] != 1} { error "expected one macro inside $wrapper, found [llength $found]" }
  return [lindex $found 0]
}

set core_lx $margin_x
set core_ly $margin_y
set core_ux [expr {$margin_x + $core_width}]
set core_uy [expr {$margin_y + $core_height}]
set core_cy [expr {($core_ly + $core_uy) / 2}]

# Placed outline of each macro, in microns
proc place_bank {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $::dbu} }]
}

proc turned_size {inst orient} {
  set master [$inst getMaster]
  set width [expr {double([$master getWidth]) / $::dbu}]
  set height [expr {double([$master getHeight]) / $::dbu}]
  if {$orient in {R90 R270}} { return [list $height $width] }
  return [list $width $height]
}

set placed {}
foreach {edge wrappers facing} $macro_rows {
  set banks [lmap wrapper $wrappers { find_macro $wrapper }]
  set orients [lmap inst $banks { facing_orientation [$inst getMaster] $facing }]
  set sizes [lmap inst $banks orient $orients { turned_size $inst $orient }]
  switch $edge {
    south - north {
      set row_length [expr {$macro_channel * ([llength $banks] - 1)}]
      foreach size $sizes { set row_length [expr {$row_length + [lindex $size 0]}] }
      # The south row is centred, and the north row lines up with its west end
      if {$edge eq "south"} {
        set x [expr {$core_lx + [snap [expr {($core_width - $row_length) / 2}] $site_width]}]
        set row_start $x
      } else {
        set x $row_start
      }
      foreach inst $banks orient $orients size $sizes {
        set y [expr {$edge eq "south" ? $core_ly : $core_uy - [lindex $size 1]}]
        dict set placed [$inst getName] [place_bank $inst $x $y $orient]
        set x [expr {$x + [snap_up [expr {[lindex $size 0] + $macro_channel}] $site_width]}]
      }
    }
    west - east {
      lassign [lindex $sizes 0] width height
      set x [expr {$edge eq "west" ? $core_lx : $core_ux - $width}]
      set y [expr {$core_ly + [snap [expr {$core_cy - $height / 2 - $core_ly}] $row_height]}]
      dict set placed [[lindex $banks 0] getName] [place_bank [lindex $banks 0] $x $y [lindex $orients 0]]
    }
  }
  puts "Macros on the $edge edge, pins to the $facing: [join [lmap inst $banks orient $orients { string cat [$inst getName] " " $orient }] {, }]"
}

# Rows and banks must keep their channels, and the north row must end well short of the keep-out
set names [dict keys $placed]
foreach first $names {
  foreach second [lrange $names [expr {[lsearch $names $first] + 1}] end] {
    lassign [dict get $placed $first] ax0 ay0 ax1 ay1
    lassign [dict get $placed $second] bx0 by0 bx1 by1
    set gap [expr {max($bx0 - $ax1, $ax0 - $bx1, $by0 - $ay1, $ay0 - $by1)}]
    if {$gap < $macro_channel - 0.01} { error "$first and $second are [format %.1f $gap] um apart, under the channel of $macro_channel um" }
  }
  if {[lindex [dict get $placed $first] 2] > [lindex $keepout 0] - 2 * $macro_channel && [lindex [dict get $placed $first] 3] > [lindex $keepout 1]} {
    error "$first reaches within [expr {2 * $macro_channel}] um of the keep-out"
  }
}

# Halos, and no rows narrower than the strap pitch, which also clears the channels between banks
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# Keep-out for the chip's process monitor: no rows, cells, wires or straps
lassign $keepout kx0 ky0 kx1 ky1
odb::dbBlockage_create $block [um $kx0] [um $ky0] [um $kx1] [um $ky1]
foreach layer $blocked_layers {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] [um $kx0] [um $ky0] [um $kx1] [um $ky1]
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= [um $ky0] || [$box xMax] <= [um $kx0]} continue
  set sites [expr {([um $kx0] - [$box xMin]) / [$site getWidth]}]
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
  }
}

# Network region at the centre, sized from the decimator's area with its flops as scan twins
set network_area 0.0
set network_cells {}
foreach inst [$block getInsts] {
  if {![string match $network_pattern [$inst getName]]} continue
  set master [$inst getMaster]
  if {[dict exists $scan_twins [$master getName]]} {
    set master [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]]
  }
  set network_area [expr {$network_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  lappend network_cells $inst
}
if {![llength $network_cells]} { error "no cells match the network pattern $network_pattern" }
set network_side [snap_up [expr {sqrt($network_area / $network_density)}] $row_height]
set core_cx [expr {($core_lx + $core_ux) / 2}]
set network_box [list [snap [expr {$core_cx - $network_side / 2}] $site_width] [snap [expr {$core_cy - $network_side / 2}] $row_height]]
lappend network_box [expr {[lindex $network_box 0] + $network_side}] [expr {[lindex $network_box 1] + $network_side}]
set region [odb::dbRegion_create $block network]
odb::dbBox_create $region {*}[lmap value $network_box { um $value }]
set group [odb::dbGroup_create $region network]
foreach inst $network_cells { $group addInst $inst }
puts [format "Network region: %d cells, %.0f um2, %.1f um square at %.0f%%" [llength $network_cells] $network_area $network_side [expr {100 * $network_area / $network_side / $network_side}]]

# Unit fences
lassign $network_box net_lx net_ly net_ux net_uy
set south_uy $core_ly
set north_ly $core_uy
set north_ux $core_lx
foreach {edge wrappers facing} $macro_rows {
  foreach wrapper $wrappers {
    set box [dict get $placed [[find_macro $wrapper] getName]]
    if {$edge eq "south"} { set south_uy [expr {max($south_uy, [lindex $box 3])}] }
    if {$edge eq "north"} {
      set north_ly [expr {min($north_ly, [lindex $box 1])}]
      set north_ux [expr {max($north_ux, [lindex $box 2])}]
    }
  }
}
set east_bank [dict get $placed [[find_macro u_spec_bank1] getName]]
set south_east_bank [dict get $placed [[find_macro u_fft_bank1] getName]]
set south_strip [expr {$south_uy + $sram_pin_strip}]
set north_strip [expr {$north_ly - $sram_pin_strip}]
set east_strip [expr {[lindex $east_bank 0] - $sram_pin_strip}]
set corner_lx [expr {[lindex $south_east_bank 2] + $macro_halo}]
set corner_uy [expr {[lindex $east_bank 1] - $macro_halo}]
set east_uy [expr {[lindex $east_bank 3] + $macro_halo}]
lassign $keepout keep_lx keep_ly
set fence_report {}

# Cells that a fence leaves out although their names match: the first levels of logic behind the named flip-flops,
# which synthesis may have moved into the fenced unit across the hierarchy (fence_cone_exclusions)
proc cone_cells {pattern depth} {
  set sources {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { dict set sources [[$iterm getNet] getName] 1 }
      }
    }
  }
  set cone {}
  for {set level 1} {$level <= $depth} {incr level} {
    set found {}
    foreach inst [$::block getInsts] {
      set name [$inst getName]
      if {[dict exists $cone $name] || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
      set inputs 0
      set fed 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        incr inputs
        if {[dict exists $sources [[$iterm getNet] getName]]} { incr fed }
      }
      # the first level takes any cell with an input from the flip-flops, the later ones only cells fed wholly
      if {$fed && ($level == 1 || $fed == $inputs)} { lappend found $inst }
    }
    foreach inst $found {
      dict set cone [$inst getName] 1
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { dict set sources [[$iterm getNet] getName] 1 }
      }
    }
  }
  return $cone
}

foreach {name patterns boxes} $unit_fences {
  set members {}
  set area 0.0
  set excluded {}
  foreach {fence pattern depth} $fence_cone_exclusions {
    if {$fence eq $name} { set excluded [dict merge $excluded [cone_cells $pattern $depth]] }
  }
  set left_out 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} continue
    if {[dict exists $excluded [$inst getName]]} { incr left_out; continue }
    foreach pattern $patterns {
      if {![string match $pattern [$inst getName]]} continue
      set master [$inst getMaster]
      if {[dict exists $scan_twins [$master getName]]} {
        set master [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]]
      }
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      lappend members $inst
      break
    }
  }
  if {![llength $members]} { error "fence $name: no cells match $patterns" }
  set region [odb::dbRegion_create $block $name]
  set box_area 0.0
  set coordinates {}
  foreach box $boxes {
    set corners [lmap value $box { expr [subst $value] }]
    lassign $corners x0 y0 x1 y1
    set x0 [snap_up $x0 $site_width]
    set x1 [snap $x1 $site_width]
    set y0 [snap_up $y0 $row_height]
    set y1 [snap $y1 $row_height]
    if {$x1 <= $x0 || $y1 <= $y0} { error "fence $name: empty box $box" }
    odb::dbBox_create $region [um $x0] [um $y0] [um $x1] [um $y1]
    set box_area [expr {$box_area + ($x1 - $x0) * ($y1 - $y0)}]
    lappend coordinates [format "%.3f %.3f %.3f %.3f" $x0 $y0 $x1 $y1]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $members { $group addInst $inst }
  puts [format "Fence %s: %d cells, %.0f um2 in %.0f um2, %.0f%%, %d left out as a cone" $name [llength $members] $area \
    $box_area [expr {100 * $area / $box_area}] $left_out]
  lappend fence_report [format "fence %s %.1f %.1f %s" $name $area $box_area [join $coordinates ", "]]
}

# Soft placement: each guided unit starts at random spots in its share of the core, and the rest anywhere
if {$guide_units} {
  expr {srand($guide_seed)}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} continue
    set span {0.0 1.0}
    foreach {range patterns} $unit_guides {
      foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} { set span $range }
      }
    }
    lassign $span first last
    set x [expr {$core_lx + $core_width * ($first + ($last - $first) * rand())}]
    set y [expr {$core_ly + $core_height * (0.1 + 0.8 * rand())}]
    $inst setLocation [um $x] [um $y]
    $inst setPlacementStatus PLACED
  }
}

# Derivation, for the run record
file mkdir $pnr_dir
set report [open $pnr_dir/floorplan.rpt w]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "core %.3f %.3f %.3f %.3f" $core_lx $core_ly $core_ux $core_uy]
puts $report [format "die 0 0 %.3f %.3f" $die_width $die_height]
puts $report [format "keepout %.3f %.3f %.3f %.3f" {*}$keepout]
puts $report [format "network_region %.3f %.3f %.3f %.3f" {*}$network_box]
puts $report [format "network_area_um2 %.1f" $network_area]
puts $report [format "utilization %.4f" $utilization]
foreach line $fence_report { puts $report $line }
close $report

write_db $pnr_dir/1_floorplan.odb
