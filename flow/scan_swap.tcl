# Scan swap: every flop becomes its scan twin, with its enable on scan_en

source flow/settings.tcl
# Constraints are read again after the swap, as they would lose the flops that it replaces
open_stage $pnr_dir/2_pins.odb ""

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} { error "scan_en drives nothing in the netlist" }

foreach {plain twin} $scan_twins {
  set twin_of($plain) [[ord::get_db] findMaster $twin]
  if {$twin_of($plain) eq "NULL"} { error "no scan twin $twin in the libraries" }
}

# The twin has two more pins, which swapMaster refuses, so each flop is made anew under its own name
set swapped 0
set left {}
foreach inst [$block getInsts] {
  set kind [[$inst getMaster] getName]
  if {![info exists twin_of($kind)]} {
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} { lappend left "[$inst getName] ($kind)" }
    continue
  }
  set name [$inst getName]
  set group [$inst getGroup]
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { lappend connections [[$iterm getMTerm] getName] [$iterm getNet] }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin_of($kind) $name]
  $flop setLocation {*}$location
  $flop setPlacementStatus $status
  foreach {pin net} $connections { [$flop findITerm $pin] connect $net }
  [$flop findITerm $scan_enable_pin] connect $scan_enable
  if {$group ne "NULL"} { $group addInst $flop }
  incr swapped
}

# Clock gates stay as they are, and any other sequential cell without a twin would stay out of the chains
set gates [lsearch -all -inline $left "*slgcp*"]
set stray [lsearch -all -inline -not $left "*slgcp*"]
puts "Scan swap: $swapped flops, [llength $gates] clock gates left as they are"
if {[llength $stray]} { error "sequential cells without a scan twin: [lrange $stray 0 9]" }

write_db $pnr_dir/3_scan_swap.odb
