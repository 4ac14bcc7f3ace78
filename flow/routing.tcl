# Routing repairs shared by the detailed route and the ECO

# The rotated spectrum banks have their Metal2 pins stacked 0.51 um apart against Metal3 tracks 0.42 um apart. Where
# a tied bit-mask pin and its neighbour both jog to tracks toward each other, the router leaves a spacing marker
# that no further pass clears. Such a tie net is drawn anew, after the last routing pass that would undo it: on the
# pin's centre line out to the second Metal2 track beyond the macro, then along that track to the tie cell's pin
# on a Metal1 track.
proc redraw_tie_net {net} {
  set tech [ord::get_db_tech]
  set pin ""
  set tie ""
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { set pin $iterm }
    if {[string match *tie* [[[$iterm getInst] getMaster] getName]]} { set tie $iterm }
  }
  if {$pin eq "" || $tie eq "" || [llength [$net getITerms]] != 2} { return 0 }
  set pin_box [$pin getBBox]
  set macro [[$pin getInst] getBBox]
  set tie_box [$tie getBBox]
  set metal1 [$tech findLayer Metal1]
  set metal2 [$tech findLayer Metal2]
  set y_pin [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set x_pin [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set x_tie [expr {([$tie_box xMin] + [$tie_box xMax]) / 2}]

  # Second Metal2 track outside the macro edge that the pin sits on
  set pitch2 [$metal2 getPitch]
  if {[$pin_box xMin] <= [$macro xMin]} {
    set x_track [expr {int(floor(double([$macro xMin] - $pitch2) / $pitch2)) * $pitch2}]
  } elseif {[$pin_box xMax] >= [$macro xMax]} {
    set x_track [expr {int(ceil(double([$macro xMax] + $pitch2) / $pitch2)) * $pitch2}]
  } else {
    return 0
  }

  # Metal1 track inside the tie cell's pin, nearest the pin's centre line
  set pitch1 [$metal1 getPitch]
  set y_track ""
  for {set y [expr {int(ceil([$tie_box yMin] / double($pitch1))) * $pitch1}]} {$y <= [$tie_box yMax]} {incr y $pitch1} {
    if {$y_track eq "" || abs($y - $y_pin) < abs($y_track - $y_pin)} { set y_track $y }
  }
  if {$y_track eq ""} { return 0 }

  odb::dbWire_destroy [$net getWire]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath $metal2 ROUTED
  $encoder addPoint $x_pin $y_pin
  $encoder addPoint $x_track $y_pin
  $encoder addPoint $x_track $y_track
  $encoder addTechVia [$tech findVia Via1_XY]
  $encoder addPoint $x_tie $y_track
  $encoder end
  return 1
}

proc mend_tie_markers {markers} {
  set block [ord::get_db_block]
  set file [open $markers]
  set marked_nets [lsort -unique [regexp -all -inline {net:\S+} [read $file]]]
  close $file
  set redrawn 0
  foreach name $marked_nets {
    set net [$block findNet [string range $name 4 end]]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { incr redrawn [redraw_tie_net $net] }
  }
  puts "Tie nets drawn anew at SRAM pins: $redrawn"
  return $redrawn
}
