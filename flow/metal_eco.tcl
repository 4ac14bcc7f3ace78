# Metal-only change on release 1.3's routed database: a gate-level patch from eco/, wired from spare cells

source flow/settings.tcl
set eco_dir $::env(ECO_DIR)
set patch_file $::env(ECO_PATCH)
read_db $pnr_dir/10_fill.odb
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# The patch: INSTANCE PIN NET, where NET is a net of the database, @INSTANCE/PIN or a new eco_* net
set edits {}
set file [open $patch_file]
foreach line [split [read $file] \n] {
  set line [string trim [lindex [split $line #] 0]]
  if {$line eq ""} { continue }
  if {[llength $line] != 3} { error "patch line not understood: $line" }
  lappend edits $line
}
close $file

proc patch_iterm {block instance pin} {
  set inst [$block findInst $instance]
  if {$inst eq "NULL"} { error "patch names no placed cell $instance" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "$instance has no pin $pin" }
  return $iterm
}

# Nets named by another pin are taken before any pin moves
set resolved {}
foreach edit $edits {
  lassign $edit instance pin net_name
  if {[string index $net_name 0] eq "@"} {
    lassign [split [string range $net_name 1 end] /] other other_pin
    set other_net [[patch_iterm $block $other $other_pin] getNet]
    if {$other_net eq "NULL"} { error "$net_name is on no net" }
    set net_name [$other_net getName]
  }
  lappend resolved [list $instance $pin $net_name]
}

set touched {}
set created 0
foreach edit $resolved {
  lassign $edit instance pin net_name
  set iterm [patch_iterm $block $instance $pin]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    if {![string match eco_* $net_name]} { error "patch names no net $net_name" }
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
    incr created
  }

  # spares and their tie nets are held from repair until a patch uses them
  [$iterm getInst] setDoNotTouch 0
  $net setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    lappend touched $old
    $iterm disconnect
  }
  $iterm connect $net
  lappend touched $net
}
if {[llength [$block getInsts]] != $cells_before} { error "the patch changed the number of cells" }

# Every net whose pins changed is routed again
set touched [lsort -unique $touched]
set file [open $eco_dir/11_eco_nets.txt w]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  puts $file [$net getName]
}
close $file
puts "Patch: [llength $resolved] pins moved, $created nets created, [llength $touched] nets to route"

write_db $eco_dir/11_patched.odb
write_def $eco_dir/11_patched.def
