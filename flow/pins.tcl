# Pins on Metal3, beside the spectrum banks and below the keep-out

source flow/settings.tcl
open_stage $pnr_dir/1_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set keepout_bottom [expr {double([$die yMax]) / $dbu - $keepout_size}]

# Bus bits in index order
proc ordered_ports {patterns} {
  set ports {}
  foreach pattern $patterns {
    set names [lmap port [get_ports $pattern] { get_full_name $port }]
    if {![llength $names]} { error "no port matches $pattern" }
    lappend ports {*}[lsort -dictionary $names]
  }
  return $ports
}

# Pins sit on Metal3 tracks, so each takes a whole number of track steps and a group one step more
set track_step [lindex $track_pitch 1]
set slot [expr {ceil($pin_spacing / $track_step - 1e-9) * $track_step}]

foreach {edge side wrapper patterns} $pin_groups {
  set bank [$block findInst $wrapper/u_macro]
  if {$bank eq "NULL"} { error "no macro $wrapper/u_macro" }
  set box [$bank getBBox]
  set key $edge,$side,$wrapper
  if {![info exists cursor($key)]} {
    set cursor($key) [expr {$side eq "above" ? double([$box yMax]) / $dbu + $pin_bank_gap : double([$box yMin]) / $dbu - $pin_bank_gap}]
  }
  set ports [ordered_ports $patterns]
  set length [expr {([llength $ports] + 1) * $slot}]
  if {$side eq "above"} {
    set span [list $cursor($key) [expr {$cursor($key) + $length}]]
    set cursor($key) [expr {[lindex $span 1] + $pin_group_gap}]
  } else {
    set span [list [expr {$cursor($key) - $length}] $cursor($key)]
    set cursor($key) [expr {[lindex $span 0] - $pin_group_gap}]
  }
  if {$edge eq "east" && [lindex $span 1] > $keepout_bottom} {
    error "pins [lindex $ports 0] .. [lindex $ports end] reach into the keep-out"
  }
  set region [format "%s:%.2f-%.2f" [expr {$edge eq "west" ? "left" : "right"}] {*}$span]
  puts "Pins $region: [lindex $ports 0] .. [lindex $ports end] ([llength $ports])"
  set_io_pin_constraint -pin_names $ports -region $region -group -order
}

place_pins -hor_layers $pin_layer -ver_layers $pin_cross_layer -min_distance $pin_spacing

write_db $pnr_dir/2_pins.odb
