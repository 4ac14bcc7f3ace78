# Hand-off views of the routed block, and their checks, one of them a run as VIEW names: lef, a corner, check_lef
# or check_ and a corner

source flow/settings.tcl
set view $::env(VIEW)
set views_dir build/views

# LEF abstract
if {$view eq "lef"} {
  set_thread_count 4
  read_db $pnr_dir/10_fill.odb
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]

  # Keep-out obstructions up to TopMetal1. TopMetal2 belongs to the chip, which routes over the keep-out there,
  # so the floorplan's obstruction on that layer is dropped from the abstract.
  set die [$block getDieArea]
  set keepout_dbu [expr {round($keepout_size * [$block getDbUnitsPerMicron])}]
  set keepout [list [expr {[$die xMax] - $keepout_dbu}] [expr {[$die yMax] - $keepout_dbu}] [$die xMax] [$die yMax]]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] >= [lindex $keepout 0] && [$box yMin] >= [lindex $keepout 1]} {
      odb::dbObstruction_destroy $obstruction
    }
  }
  foreach layer [lrange $blocked_layers 0 [lsearch $blocked_layers TopMetal1]] {
    odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keepout
  }

  write_abstract_lef $views_dir/trk_core.lef
  exit
}

# Area covered by a set of rectangles, exactly, on the grid of their own edges
proc union_area {boxes} {
  set xs [lsort -integer -unique [concat {*}[lmap box $boxes { list [lindex $box 0] [lindex $box 2] }]]]
  set ys [lsort -integer -unique [concat {*}[lmap box $boxes { list [lindex $box 1] [lindex $box 3] }]]]
  set area 0
  foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
    foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
      foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$bx0 <= $x0 && $bx1 >= $x1 && $by0 <= $y0 && $by1 >= $y1} {
          incr area [expr {($x1 - $x0) * ($y1 - $y0)}]
          break
        }
      }
    }
  }
  return $area
}

# Abstract read back: size and pins against the routed DEF, and the keep-out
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

  # Each layer up to TopMetal1 covers the keep-out, TopMetal2 is free
  lassign [list [expr {$width - round($keepout_size * 1000)}] [expr {$height - round($keepout_size * 1000)}]] kx ky
  set inside {}
  foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {$layer eq "TopMetal2"} { error "abstract obstructs TopMetal2" }
    if {[$box xMax] <= $kx || [$box yMax] <= $ky} continue
    set clipped [list [expr {max([$box xMin], $kx)}] [expr {max([$box yMin], $ky)}] [$box xMax] [$box yMax]]
    dict lappend inside $layer $clipped
  }
  set covered {}
  foreach layer [lrange $blocked_layers 0 [lsearch $blocked_layers TopMetal1]] {
    set boxes [expr {[dict exists $inside $layer] ? [dict get $inside $layer] : {}}]
    if {[union_area $boxes] != ($width - $kx) * ($height - $ky)} { error "keep-out not fully obstructed on $layer" }
    lappend covered $layer
  }
  puts "keep-out obstructed on [join $covered]"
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
