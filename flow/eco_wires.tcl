# The patched database with the wires of the nets that flow/eco_route.tcl routed, read from its DEF
# Only those nets change; every other net keeps release 1.3's wires as the database holds them.

source flow/settings.tcl
set eco_dir $::env(ECO_DIR)
read_db $eco_dir/11_patched.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set names {}
foreach list {11_eco_nets.txt 11_eco_released.txt} {
  set file [open $eco_dir/$list]
  foreach name [split [string trim [read $file]] \n] {
    if {$name ne ""} { set wanted([string map {\\ {}} $name]) 1 }
  }
  close $file
}

# NETS entries of the routing session's DEF, as one line each
set file [open $eco_dir/11_eco_routed.def]
set text [read $file]
close $file
set start [string first "\nNETS " $text]
set end [string first "\nEND NETS" $text $start]
set entries [split [string map [list "\n" " "] [string range $text $start $end]] ";"]

set encoder [odb::dbWireEncoder]
set written 0
foreach entry $entries {
  if {![regexp {^\s*-\s+(\S+)\s+(.*)$} $entry -> name body]} { continue }
  set name [string map {\\ {}} $name]
  if {![info exists wanted($name)]} { continue }
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "the database has no net $name" }
  set routing [string first "+ ROUTED" $body]
  if {$routing < 0} { error "$name has no wires in the routing session's DEF" }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  set wire [odb::dbWire_create $net]
  $encoder begin $wire

  # Each statement is a layer, then points, vias and patches: ( x y ), ( * y ), ( x * ), VIA, RECT ( a b c d )
  set tokens [regexp -all -inline {\S+} [string range $body [expr {$routing + 8}] end]]
  set index 0
  set first 1
  while {$index < [llength $tokens]} {
    set token [lindex $tokens $index]
    if {$token eq "NEW" || $first} {
      if {$token eq "NEW"} { incr index }
      set layer [$tech findLayer [lindex $tokens $index]]
      if {$layer eq "NULL"} { error "$name: no layer [lindex $tokens $index]" }
      $encoder newPath $layer ROUTED
      set first 0
      set x ""
      set y ""
      incr index
    } elseif {$token eq "("} {
      set new_x [lindex $tokens [expr {$index + 1}]]
      set new_y [lindex $tokens [expr {$index + 2}]]
      if {[lindex $tokens [expr {$index + 3}]] ne ")"} { error "$name: a point with an extension is not read here" }
      if {$new_x ne "*"} { set x $new_x }
      if {$new_y ne "*"} { set y $new_y }
      $encoder addPoint $x $y
      incr index 4
    } elseif {$token eq "RECT"} {
      lassign [lrange $tokens [expr {$index + 2}] [expr {$index + 5}]] left bottom right top
      $encoder addRect $left $bottom $right $top
      incr index 7
    } elseif {$token eq "+"} {
      break
    } else {
      set via [$tech findVia $token]
      if {$via eq "NULL"} { error "$name: $token is no via of the technology" }
      $encoder addTechVia $via
      incr index
    }
  }
  $encoder end
  incr written
}
if {$written != [array size wanted]} { error "wires for $written of [array size wanted] nets" }
puts "Wires of $written nets taken from the routing session"

write_db $eco_dir/11_eco.odb
write_def $eco_dir/11_eco.def
