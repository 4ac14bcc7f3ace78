# Slew of every net at the slow corner as sign-off's timer reads it, nets that the layout tool holds constant
# included: one line per pin over its limit, with the cell that drives its net

source flow/settings.tcl
source flow/timing.tcl

foreach name {STATIC_DEF STATIC_SPEF STATIC_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name must be set" }
}

foreach lib [corner_libs slow] { read_liberty $lib }
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }
read_def $::env(STATIC_DEF)

# The layout tool's SPEF divides its names with '/', which also stands inside the flat names of a DEF design
set source [open $::env(STATIC_SPEF)]
set header {}
while {[gets $source line] >= 0 && ![regexp {^\*DIVIDER\s+(\S)} $line -> divider]} { lappend header $line }
if {![info exists divider]} { error "$::env(STATIC_SPEF) has no divider line" }
set copy $::env(STATIC_OUT).spef
set target [open $copy w]
puts $target [join $header \n]
puts $target "*DIVIDER |"
fcopy $source $target
close $target
close $source
sta::set_path_divider |
read_spef $copy
sta::set_path_divider /
file delete $copy

read_sdc [dict get $modes func]
set_propagated_clock [all_clocks]

sta::redirect_string_begin
report_check_types -max_slew -violators
set text [sta::redirect_string_end]

set out [open $::env(STATIC_OUT) w]
set count 0
foreach line [split $text \n] {
  if {![regexp {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+(-[\d.]+)\s+\(VIOLATED\)} $line -> name limit slew slack]} continue
  set pin [get_pins -quiet $name]
  if {![llength $pin]} { set pin [get_ports $name] }
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] == 1} {
    set cell [get_cells -of_objects $driver]
    puts $out [format "%s %s %s %s %s" $name $slew $limit [get_full_name $cell] [get_property $cell ref_name]]
  } else {
    puts $out [format "%s %s %s - -" $name $slew $limit]
  }
  incr count
}
close $out
if {$count == 0 && [string first VIOLATED $text] >= 0} { error "slew violators reported but none read" }
puts "static slew: $count pins over their limit"
