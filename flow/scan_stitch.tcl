# Scan stitch: chains by location, from the first global placement, and a buffer tree on scan_en

source flow/settings.tcl
open_stage $pnr_dir/4_spares.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
  if {$net eq "NULL"} { return "" }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Scan flops by clock, and the first stages of synchronizers
set scan_kinds [dict values $scan_twins]
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_kinds} continue
  set port [clock_port [$inst findITerm CLK]]
  dict lappend flops $port $inst
  set domain([$inst getName]) $port
}
if {[lsort [dict keys $flops]] ne {dsp_clk fabric_clk}} {
  error "flops hang from [dict keys $flops], expected dsp_clk and fabric_clk"
}

# A synchronizer's first stage takes a flop of the other clock, or a constant, straight on its data pin
set first_stages {}
foreach inst [concat {*}[dict values $flops]] {
  set source [driver_of [[$inst findITerm D] getNet]]
  if {$source eq ""} continue
  set source_kind [[$source getMaster] getName]
  if {$source_kind in $scan_kinds && $domain([$source getName]) ne $domain([$inst getName])} {
    dict set first_stages [$inst getName] 1
  } elseif {[string match *tiehi* $source_kind]} {
    dict set first_stages [$inst getName] 1
  }
}
puts "Synchronizer first stages: [dict size $first_stages]"

# Serpentine through columns, so that neighbours in a chain are neighbours on the die
set column_width [expr {round(40.0 * $dbu)}]
proc serpentine {insts} {
  set keyed [lmap inst $insts {
    lassign [centre $inst] x y
    set column [expr {$x / $::column_width}]
    list $column [expr {$column % 2 ? -$y : $y}] $inst
  }]
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

proc by_height {insts} {
  set keyed [lmap inst $insts { list [lindex [centre $inst] 1] $inst }]
  return [lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 1 }]
}

# Bands of equal count: chains 0 to 6 share dsp_clk, chain 7 takes fabric_clk
set dsp_flops [by_height [dict get $flops dsp_clk]]
set chains {}
set count [llength $dsp_flops]
for {set chain 0} {$chain < $dsp_chains} {incr chain} {
  set first [expr {$count * $chain / $dsp_chains}]
  set last [expr {$count * ($chain + 1) / $dsp_chains - 1}]
  lappend chains [serpentine [lrange $dsp_flops $first $last]]
}
lappend chains [serpentine [dict get $flops fabric_clk]]
if {[llength $chains] != $scan_chains} { error "made [llength $chains] chains for $scan_chains scan ports" }

# No chain ends on a synchronizer's first stage: the last plain flop moves to the end
set chains [lmap chain $chains {
  if {[dict exists $first_stages [[lindex $chain end] getName]]} {
    for {set index [expr {[llength $chain] - 2}]} {$index >= 0} {incr index -1} {
      if {![dict exists $first_stages [[lindex $chain $index] getName]]} break
    }
    if {$index < 0} { error "a chain holds nothing but synchronizer first stages" }
    set chain [concat [lreplace $chain $index $index] [list [lindex $chain $index]]]
  }
  set chain
}]

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $iterm connect $net
  }
  return $net
}

# Stitch: scan_in[i], each flop's Q into the next one's scan data, and the last Q into the tail of the scan_out gate
set scan_enable [[$block findBTerm scan_en] getNet]
set report [open $pnr_dir/scan_chains.rpt w]
set index 0
foreach chain $chains {
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL"} { error "no port scan_in\[$index\]" }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $port connect $net
  }
  foreach flop $chain {
    [$flop findITerm $scan_data_pin] connect $net
    set net [output_net [$flop findITerm Q] "[$flop getName]_scan"]
  }

  set gate [driver_of [[$block findBTerm "scan_out\[$index\]"] getNet]]
  if {$gate eq ""} { error "scan_out\[$index\] has no driver" }
  set tails [lmap iterm [$gate getITerms] {
    if {![$iterm isInputSignal]} continue
    set source [driver_of [$iterm getNet]]
    if {$source eq "" || ![string match *tielo* [[$source getMaster] getName]]} continue
    set iterm
  }]
  if {[llength $tails] != 1} { error "the gate of scan_out\[$index\] ([$gate getName]) has no single input tied low" }
  set tail [lindex $tails 0]
  set tie_net [$tail getNet]
  $tail disconnect
  $tail connect $net
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [driver_of $tie_net]
    odb::dbNet_destroy $tie_net
    if {$tie ne ""} { odb::dbInst_destroy $tie }
  }

  set clock $domain([[lindex $chain 0] getName])
  puts $report [format "chain %d %s %d flops, %s .. %s" $index $clock [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  puts [format "Chain %d on %s: %d flops" $index $clock [llength $chain]]
  incr index
}
puts $report "synchronizer first stages, kept off the chain ends:"
foreach name [lsort [dict keys $first_stages]] { puts $report "  $name" }
close $report

# Balance within each clock
set lengths [lmap chain [lrange $chains 0 [expr {$dsp_chains - 1}]] { llength $chain }]
if {[tcl::mathfunc::max {*}$lengths] > (1 + $chain_balance) * [tcl::mathfunc::min {*}$lengths]} {
  error "dsp_clk chains are out of balance: $lengths"
}

# Buffer tree on scan_en, eight loads a buffer, groups taken along the serpentine
# Repair leaves nets of ports under case analysis alone, and timing-driven placement drops buffers, so the tree
# is built here and kept. A buffer whose loads all lie in the network region joins it.
set buffer_master [[ord::get_db] findMaster $scan_buffer]
set loads [lmap iterm [$scan_enable getITerms] {
  if {![$iterm isInputSignal]} continue
  set iterm
}]
set level 0
set tree {}
while {[llength $loads] > 8} {
  set keyed [lmap iterm $loads {
    lassign [centre [$iterm getInst]] x y
    set column [expr {$x / $column_width}]
    list $column [expr {$column % 2 ? -$y : $y}] $iterm
  }]
  set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
  set inputs {}
  for {set first 0} {$first < [llength $ordered]} {incr first 8} {
    set group [lrange $ordered $first [expr {$first + 7}]]
    set name "scan_en_buffer_${level}_[expr {$first / 8}]"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    set xs [lmap iterm $group { lindex [centre [$iterm getInst]] 0 }]
    set ys [lmap iterm $group { lindex [centre [$iterm getInst]] 1 }]
    $buffer setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $buffer setPlacementStatus PLACED
    lappend tree $buffer
    set regions [lsort -unique [lmap iterm $group { [$iterm getInst] getGroup }]]
    if {[llength $regions] == 1 && [lindex $regions 0] ne "NULL"} { [lindex $regions 0] addInst $buffer }
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm X] connect $net
    [$buffer findITerm A] connect $scan_enable
    lappend inputs [$buffer findITerm A]
  }
  puts "scan_en tree level $level: [llength $inputs] buffers"
  set loads $inputs
  incr level
}
foreach buffer $tree { $buffer setDoNotTouch 1 }
global_connect

write_db $pnr_dir/5_scan_stitch.odb
