# Scan chains in clock-tree order, once the trees are built
#
# The chains were stitched by location before the trees existed, so neighbours in a chain often hang from branches
# that split near the root. Their shift paths then see the whole clock latency as on-chip variation, and hold repair
# pads them. Here each chain keeps its ends and its flops, and the flops between are put in depth-first order of the
# tree, so that neighbours share as much of the clock path as the chain allows. Children of a tree node are visited
# along a Hilbert curve over the die, which keeps the scan wires short.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc tree_parent {inst} {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && ![$iterm isSpecial]} { set clock_pin $iterm }
    }
  }
  set net [$clock_pin getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} { return "" }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# Index along a Hilbert curve of order 16 over the die
set die [$block getDieArea]
set curve_side [expr {1 << 16}]
proc hilbert_index {inst} {
  set box [$inst getBBox]
  set x [expr {int(double(([$box xMin] + [$box xMax]) / 2 - [$::die xMin]) / [$::die dx] * ($::curve_side - 1))}]
  set y [expr {int(double(([$box yMin] + [$box yMax]) / 2 - [$::die yMin]) / [$::die dy] * ($::curve_side - 1))}]
  set index 0
  for {set step [expr {$::curve_side / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
    set rx [expr {($x & $step) > 0}]
    set ry [expr {($y & $step) > 0}]
    incr index [expr {$step * $step * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} {
        set x [expr {$step - 1 - $x}]
        set y [expr {$step - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# Sort key of a flop: the Hilbert indices of its clock path from the root down to itself
proc tree_key {inst} {
  set key [list [hilbert_index $inst]]
  set node [tree_parent $inst]
  set depth 0
  while {$node ne "" && $depth < 64} {
    if {![info exists ::node_index($node)]} { set ::node_index($node) [hilbert_index $node] }
    set key [linsert $key 0 $::node_index($node)]
    set node [tree_parent $node]
    incr depth
  }
  return $key
}

proc compare_keys {a b} {
  foreach x [lindex $a 0] y [lindex $b 0] {
    if {$x eq ""} { return -1 }
    if {$y eq ""} { return 1 }
    if {$x != $y} { return [expr {$x < $y ? -1 : 1}] }
  }
  return 0
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# Lengths of the chains as stitched
set stitched {}
set file [open $pnr_dir/scan_chains.rpt]
foreach line [split [read $file] \n] {
  if {[regexp {^chain (\d+) \S+ (\d+) flops} $line -> index length]} { dict set stitched $index $length }
}
close $file

# Chains as stitched: from each scan_in port through the scan data pins
set chain_index 0
set moved 0
set emptied {}
while {[set port [$block findBTerm "scan_in\[$chain_index\]"]] ne "NULL"} {
  set net [$port getNet]
  set chain {}
  while {1} {
    # The next scan data pin, through port and repair buffers and inverter pairs on the way
    set next ""
    set nets [list $net]
    while {$next eq "" && [llength $nets]} {
      set nets [concat {*}[lmap candidate $nets {
        set found {}
        foreach iterm [$candidate getITerms] {
          if {![$iterm isInputSignal]} continue
          set load [$iterm getInst]
          if {[[$iterm getMTerm] getName] eq $scan_data_pin} {
            set next $load
          } elseif {[regexp {^sg13g2_(buf|inv)_\d+$} [[$load getMaster] getName]]} {
            foreach output [$load getITerms] {
              if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend found [$output getNet] }
            }
          }
        }
        set found
      }]]
    }
    if {$next eq ""} break
    lappend chain $next
    set net [[$next findITerm Q] getNet]
    if {[llength $chain] > 100000} { error "scan chain $chain_index does not end" }
  }
  if {![dict exists $stitched $chain_index] || [llength $chain] != [dict get $stitched $chain_index]} {
    error "scan chain $chain_index has [llength $chain] flops, against the stitch report: $stitched"
  }

  set inner [lrange $chain 1 end-1]
  set keyed [lmap flop $inner { list [tree_key $flop] $flop }]
  set ordered [lmap entry [lsort -command compare_keys $keyed] { lindex $entry 1 }]
  set ordered [concat [list [lindex $chain 0]] $ordered [list [lindex $chain end]]]

  # Each flop's scan data from the Q net of the one before it
  for {set index 1} {$index < [llength $ordered]} {incr index} {
    set flop [lindex $ordered $index]
    set source_net [[[lindex $ordered $index-1] findITerm Q] getNet]
    set scan_pin [$flop findITerm $scan_data_pin]
    if {[$scan_pin getNet] ne $source_net} {
      lappend emptied [$scan_pin getNet]
      $scan_pin disconnect
      $scan_pin connect $source_net
      incr moved
    }
  }
  if {[llength $ordered] != [llength $chain]} { error "scan chain $chain_index changed length" }
  puts [format "Scan chain %d: %d flops in tree order" $chain_index [llength $ordered]]
  incr chain_index
}
if {$chain_index != $scan_chains} { error "found $chain_index scan chains, expected $scan_chains" }
puts "Scan data pins moved: $moved"

# Repair buffers and inverters that drove only a moved scan data pin
set removed 0
foreach net [lsort -unique $emptied] {
  set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
  set driver [driver_of $net]
  if {[llength $loads] || $driver eq "" || ![regexp {^sg13g2_(buf|inv)_\d+$} [[$driver getMaster] getName]] || [$driver isDoNotTouch]} continue
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
}
puts "Buffers left without loads and removed: $removed"
