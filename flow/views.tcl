# Hand-off views of the routed block, and their checks, one of them a run as VIEW names: lef, a corner, check_lef
# or check_ and a corner

source flow/settings.tcl
set view $::env(VIEW)
set views_dir build/views

# Merged intervals of a list of {x0 x1}
proc merge_intervals {intervals} {
  set merged {}
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval x0 x1
    if {[llength $merged] && $x0 <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $x1)}]
    } else {
      lappend merged [list $x0 $x1]
    }
  }
  return $merged
}

# x intervals of the boxes that span the band from y0 to y1
proc band_intervals {boxes y0 y1} {
  merge_intervals [lmap box $boxes {
    lassign $box bx0 by0 bx1 by1
    expr {$by0 <= $y0 && $by1 >= $y1 ? [list $bx0 $bx1] : [continue]}
  }]
}

# Rectangles that cover the boxes less the holes: the area is cut into bands at every y edge, each band into its x
# pieces, and a piece is one rectangle for as many bands as it keeps the same x edges
proc subtract_boxes {boxes holes} {
  set ys [lsort -integer -unique [concat {*}[lmap box [concat $boxes $holes] { list [lindex $box 1] [lindex $box 3] }]]]
  set open {}
  set result {}
  foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
    set pieces {}
    set cuts [band_intervals $holes $y0 $y1]
    foreach interval [band_intervals $boxes $y0 $y1] {
      lassign $interval x0 x1
      foreach cut $cuts {
        lassign $cut c0 c1
        if {$c1 <= $x0 || $c0 >= $x1} continue
        if {$c0 > $x0} { lappend pieces [list $x0 $c0] }
        set x0 [expr {max($x0, $c1)}]
      }
      if {$x0 < $x1} { lappend pieces [list $x0 $x1] }
    }
    set next {}
    foreach piece $pieces {
      dict set next $piece [expr {[dict exists $open $piece] ? [dict get $open $piece] : $y0}]
    }
    dict for {piece start} $open {
      if {![dict exists $next $piece]} { lappend result [list [lindex $piece 0] $start [lindex $piece 1] $y0] }
    }
    set open $next
  }
  dict for {piece start} $open { lappend result [list [lindex $piece 0] $start [lindex $piece 1] [lindex $ys end]] }
  return $result
}

proc box_list {box} { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }

proc bloat {box by} {
  lassign $box x0 y0 x1 y1
  list [expr {$x0 - $by}] [expr {$y0 - $by}] [expr {$x1 + $by}] [expr {$y1 + $by}]
}

# LEF abstract for the chip's placer and router. Over the block, the die less the keep-out, every routing layer from
# Metal1 to the top layer of the block's straps is obstructed, less each pin and its clearance: the signal pins at
# the die's edge and the supply straps on the top layer. The keep-out is left free on every layer, the layer above
# the straps (TopMetal2, the chip's) is free over the whole block, and the block's shape, the die less the keep-out,
# is stated on the OVERLAP layer for the chip's placer. The pins, the straps and the keep-out are read from the
# routed database; the pins' shapes and antenna figures are those that write_abstract_lef writes.
if {$view eq "lef"} {
  set_thread_count 4
  read_db $pnr_dir/10_fill.odb
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]

  # The keep-out is the block's one placement blockage, in a corner of the die
  set die [box_list [$block getDieArea]]
  lassign $die die_x0 die_y0 die_x1 die_y1
  set blockages [$block getBlockages]
  if {[llength $blockages] != 1} { error "expected the keep-out as the one placement blockage, found [llength $blockages]" }
  set keepout [box_list [[lindex $blockages 0] getBBox]]
  lassign $keepout kx0 ky0 kx1 ky1
  set corner_x [expr {$kx0 == $die_x0 ? $die_x0 : $kx1 == $die_x1 ? $die_x1 : ""}]
  set corner_y [expr {$ky0 == $die_y0 ? $die_y0 : $ky1 == $die_y1 ? $die_y1 : ""}]
  if {$corner_x eq "" || $corner_y eq ""} { error "the keep-out $keepout is not in a corner of the die $die" }
  set inner_x [expr {$corner_x == $kx0 ? $kx1 : $kx0}]
  set inner_y [expr {$corner_y == $ky0 ? $ky1 : $ky0}]
  set outline [subtract_boxes [list $die] [list $keepout]]

  # Pin shapes by layer: the signal pins and the supply straps
  set pin_shapes {}
  set top_level 0
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        dict lappend pin_shapes [$layer getName] [box_list $box]
        if {[$bterm getSigType] in {POWER GROUND}} { set top_level [expr {max($top_level, [$layer getRoutingLevel])}] }
      }
    }
  }
  if {$top_level == 0} { error "no supply strap found" }

  # Each routing layer up to the straps' layer: the block less each pin's shape widened by the layer's clearance to
  # a wide shape (the largest spacing of its table), which keeps every pin reachable at the layer's spacing
  set obstructions {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} continue
    set name [$layer getName]
    set clearance [$layer getSpacing [expr {$die_x1 - $die_x0}] [expr {$die_x1 - $die_x0}]]
    set holes [lmap shape [expr {[dict exists $pin_shapes $name] ? [dict get $pin_shapes $name] : {}}] { bloat $shape $clearance }]
    dict set obstructions $name [subtract_boxes $outline $holes]
    puts "abstract: $name [llength [dict get $obstructions $name]] obstructions, [llength $holes] pin shapes cleared by [expr {double($clearance) / $dbu}] um"
  }

  # The outline: the die's corners counter-clockwise, the keep-out's corner replaced by the keep-out's three others
  set polygon {}
  set corners [list [list $die_x0 $die_y0] [list $die_x1 $die_y0] [list $die_x1 $die_y1] [list $die_x0 $die_y1]]
  foreach point $corners previous [concat [lrange $corners end end] [lrange $corners 0 end-1]] {
    lassign $point x y
    if {$x != $corner_x || $y != $corner_y} {
      lappend polygon $point
    } elseif {[lindex $previous 1] == $y} {
      lappend polygon [list $inner_x $y] [list $inner_x $inner_y] [list $x $inner_y]
    } else {
      lappend polygon [list $x $inner_y] [list $inner_x $inner_y] [list $inner_x $y]
    }
  }

  # The pins from write_abstract_lef, its obstructions replaced by these
  set written $views_dir/trk_core_pins.lef
  write_abstract_lef $written
  proc um {value} { format %g [expr {double($value) / $::dbu}] }
  set in [open $written]
  set out [open $views_dir/trk_core.lef w]
  set section pins
  while {[gets $in line] >= 0} {
    if {$section eq "pins" && $line eq "  OBS"} {
      set section obstructions
      puts $out $line
      dict for {name boxes} $obstructions {
        puts $out "    LAYER $name ;"
        foreach box $boxes { puts $out "      RECT [join [lmap value $box { um $value }]] ;" }
      }
      puts $out "    LAYER OVERLAP ;"
      puts $out "      POLYGON [join [lmap point $polygon { join [lmap value $point { um $value }] }]] ;"
    } elseif {$section eq "obstructions"} {
      if {$line eq "  END"} {
        set section end
        puts $out $line
      }
    } else {
      puts $out $line
    }
  }
  close $in
  close $out
  if {$section ne "end"} { error "no obstruction section in $written" }
  puts "abstract: outline [join [lmap point $polygon { join [lmap value $point { um $value }] , }] {; }]"
  exit
}

# Abstract read back in the layout tool with the kit's technology LEF: size and pins against the routed DEF, and the
# obstructions as the tool reads them
if {$view eq "check_lef"} {
  set file [open $pnr_dir/final.def]
  while {[gets $file line] >= 0} {
    regexp {^DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $line -> die_width die_height
    if {[regexp {^PINS (\d+) ;} $line -> def_pins]} break
  }
  close $file

  read_lef $tech_lef
  read_lef $views_dir/trk_core.lef
  set master [[ord::get_db] findMaster trk_core]
  set width [$master getWidth]
  set height [$master getHeight]
  set pins [$master getMTerms]
  puts [format "LEF size %.3f x %.3f um, DEF die %.3f x %.3f um" [expr {$width / 1000.0}] [expr {$height / 1000.0}] \
    [expr {$die_width / 1000.0}] [expr {$die_height / 1000.0}]]
  puts "LEF pins [llength $pins], DEF pins $def_pins"
  if {$width != $die_width || $height != $die_height} { error "abstract size differs from the die" }
  if {[llength $pins] != $def_pins} { error "abstract pin count differs from the DEF" }

  set signal_names {}
  foreach pin $pins {
    set expected [expr {[$pin getSigType] in {POWER GROUND} ? "TopMetal1" : $pin_layer}]
    foreach port [$pin getMPins] {
      foreach box [$port getGeometry] {
        if {[[$box getTechLayer] getName] ne $expected} { error "pin [$pin getName] has a shape off $expected" }
      }
    }
    if {$expected eq $pin_layer} { lappend signal_names [$pin getName] }
  }
  set supply_count [expr {[llength $pins] - [llength $signal_names]}]
  puts "signal pins [llength $signal_names] on $pin_layer, supply pins $supply_count on TopMetal1"
  set file [open $views_dir/lef_pins.txt w]
  puts $file [join [lsort $signal_names] \n]
  close $file

  # What the layout tool read of the obstructions: shapes and area by layer, the OVERLAP outline as its boxes, and
  # the placement boundary it takes for the macro. scripts/check_abstract.py holds the LEF to the hand-off rules.
  set shapes {}
  set area {}
  set overlap {}
  foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    dict incr shapes $layer
    dict set area $layer [expr {([dict exists $area $layer] ? [dict get $area $layer] : 0) + \
      double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / 1e6}]
    if {$layer eq "OVERLAP"} {
      lappend overlap [format "(%g %g) to (%g %g)" {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        expr {$value / 1000.0} }]]
    }
  }
  foreach layer [dict keys $shapes] {
    puts [format "LEF obstructions %s: %d shapes, %.0f um2" $layer [dict get $shapes $layer] [dict get $area $layer]]
  }
  if {![llength $overlap]} { error "the abstract has no OVERLAP outline" }
  puts "LEF overlap outline [join $overlap {, }] um"
  set boundary [$master getPlacementBoundary]
  puts [format "LEF placement boundary (%g %g) to (%g %g) um" {*}[lmap value \
    [list [$boundary xMin] [$boundary yMin] [$boundary xMax] [$boundary yMax]] { expr {$value / 1000.0} }]]
  exit
}

# Liberty model read back in a session of its own: the block's signal ports, and clock-to-output from the clock
# port of a one-instance wrapper into the output load of the constraints. The tree's latency is in the model's
# clock pin, so the clock is propagated. The fast model must come out below the slow one.
if {[regexp {^check_(\w+)$} $view -> corner] && $corner in [dict keys $corners]} {
  set file [open $views_dir/lef_pins.txt]
  set lef_pins [split [string trim [read $file]] \n]
  close $file
  read_liberty $views_dir/trk_core_$corner.lib
  set ports {}
  foreach port [get_lib_pins trk_core_$corner/trk_core/*] {
    if {![$port is_bus] && [get_name $port] ni {VDD VSS}} { lappend ports [get_name $port] }
  }
  set missing [lmap name $lef_pins { expr {$name in $ports ? [continue] : $name} }]
  set extra [lmap name $ports { expr {$name in $lef_pins ? [continue] : $name} }]
  puts "$corner model: [llength $ports] signal ports, [llength $missing] missing, [llength $extra] not in the abstract"
  if {[llength $missing] || [llength $extra]} { error "$corner model ports differ from the abstract: $missing $extra" }

  set output bb_valid
  set width [llength [lsearch -all -glob $lef_pins "$output\\\[*"]]
  set wrapper $views_dir/check_wrapper.v
  set file [open $wrapper w]
  puts $file "module check_wrapper (input clock, output data);"
  puts $file "  wire \[[expr {$width - 1}]:0\] bus;"
  puts $file "  assign data = bus\[0\];"
  puts $file "  trk_core u_core (.dsp_clk(clock), .$output\(bus));"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design check_wrapper
  create_clock -name dsp_clk -period 100 [get_ports clock]
  set_propagated_clock [all_clocks]
  set_load 0.015 [get_ports data]
  set_output_delay 0 -clock dsp_clk [get_ports data]
  set late [expr {100 - [get_property [find_timing_paths -path_delay max -to [get_ports data]] slack]}]
  set early [get_property [find_timing_paths -path_delay min -to [get_ports data]] slack]
  puts [format "$corner model: dsp_clk to $output\[0\] %.3f ns late, %.3f ns early" $late $early]

  set file [open $views_dir/trk_core_$corner.clock_to_output w]
  puts $file $late
  close $file
  set slow_corner [lindex [dict keys $corners] 0]
  if {$corner ne $slow_corner} {
    set file [open $views_dir/trk_core_$slow_corner.clock_to_output]
    set slow_late [string trim [read $file]]
    close $file
    if {$late >= $slow_late} { error "$corner clock-to-output $late ns is not below $slow_late ns at $slow_corner" }
  }
  exit
}

# Liberty model of one corner
# Only this corner's libraries and parasitics are loaded. With both corners in one session the fast model would
# take the slow clock-to-output.
set_thread_count 4
foreach lib [corner_libs $view] { read_liberty $lib }
read_db $pnr_dir/10_fill.odb
read_sdc $views_dir/func_model.sdc
read_spef $pnr_dir/final_$view.spef
write_timing_model -library_name trk_core_$view -cell_name trk_core $views_dir/trk_core_$view.lib
