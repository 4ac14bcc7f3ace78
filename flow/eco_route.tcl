# Routing of a metal-only change on the lower metals, with every other wire held where it is
# The router moves neighbouring wires to make way, so each net that the patch leaves alone is made special, with
# its shapes as special wires, which the router never moves. This runs in a session of its own, read from DEF, and
# flow/eco_wires.tcl takes only the routed nets' wires from it into the database.

source flow/settings.tcl
set eco_dir $::env(ECO_DIR)
set eco_layers Metal1-Metal3
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }
read_def $eco_dir/11_patched.def
set block [ord::get_db_block]

set file [open $eco_dir/11_eco_nets.txt]
set changed [split [string trim [read $file]] \n]
close $file
foreach name $changed { set routed($name) 1 }

# Held nets
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [info exists routed([$net getName])]} { continue }
  set wire [$net getWire]
  if {$wire eq "NULL"} { continue }
  set special [odb::dbSWire_create $net ROUTED]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      set box [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  lappend held $net
}
puts "Held nets: [llength $held], nets to route: [llength $changed]"

set_routing_layers -signal $eco_layers
lassign [split $eco_layers -] bottom_layer top_layer
set lower_layers {Metal1 Via1 Metal2 Via2 Metal3}
set markers $eco_dir/11_eco_drc.rpt

# A held wire that lies on a changed net's only way into a pin is let go and routed again with the changed nets,
# provided that it lies on the lower metals alone. Rounds end when the route is clean.
set released {}
for {set round 1} {$round <= 4} {incr round} {
  global_route -verbose
  detailed_route -output_drc $markers -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -verbose 1
  set file [open $markers]
  set report [read $file]
  close $file
  set in_way {}
  foreach {match names} [regexp -all -inline {srcs:([^\n]*)} $report] {
    foreach name [regexp -all -inline {net:(\S+)} $names] {
      if {[string match net:* $name]} { continue }
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net isSpecial] && [$net getSigType] ni {POWER GROUND}} { lappend in_way $net }
    }
  }
  set in_way [lsort -unique $in_way]
  set blocked {}
  set freed 0
  foreach net $in_way {
    set upper {}
    foreach special [$net getSWires] {
      foreach box [$special getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} { set via [$box getBlockVia] }
          set layer [$via getTopLayer]
        } else {
          set layer [$box getTechLayer]
        }
        if {[$layer getName] ni $lower_layers} { lappend upper [$layer getName] }
      }
    }
    if {[llength $upper]} {
      lappend blocked "[$net getName] ([lsort -unique $upper])"
      continue
    }
    foreach special [$net getSWires] { odb::dbSWire_destroy $special }
    $net clearSpecial
    lappend released [$net getName]
    incr freed
  }
  puts "Round $round: [llength $in_way] held nets in the way, $freed let go"
  if {!$freed} { break }
}
if {[llength $in_way]} { error "the route did not close; held nets in the way with wire above Metal3: $blocked" }
if {[regexp {violation type} $report]} { error "the route did not close: see $markers" }

set file [open $eco_dir/11_eco_released.txt w]
foreach name $released { puts $file $name }
close $file
puts "Nets let go and routed again: [llength $released]"

# Only the routed nets' wires are wanted from this session
foreach net $held {
  if {[$net isSpecial]} {
    foreach special [$net getSWires] { odb::dbSWire_destroy $special }
    $net clearSpecial
  }
}
write_def $eco_dir/11_eco_routed.def
