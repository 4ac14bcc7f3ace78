# Timing with the density fill: the filled GDS's metal fill put into a copy of the final database as grounded
# metal, extracted and timed in both modes at both corners. The fill floats in the GDS, so grounded fill bounds its
# coupling from above.

source flow/settings.tcl
source flow/timing.tcl
set ::clock_tree_built 1
open_corners $pnr_dir/10_fill.odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set wire [odb::dbSWire_create [$block findNet VSS] ROUTED]
set counts {}
set file [open $::env(FILL_SHAPES)]
while {[gets $file line] >= 0} {
  lassign $line name x0 y0 x1 y1
  if {![dict exists $counts $name]} {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} { error "fill on unknown layer $name" }
    dict set layers $name $layer
  }
  odb::dbSBox_create $wire [dict get $layers $name] $x0 $y0 $x1 $y1 FILLWIRE
  dict incr counts $name
}
close $file
if {![dict size $counts]} { error "no fill shapes in $::env(FILL_SHAPES)" }
puts "Fill as grounded metal: [join [lmap {name count} $counts { string cat $name " " $count }] {, }]"

set ::pnr_dir $::env(FILL_TIMING_DIR)
extracted_parasitics $::pnr_dir/filled
budgets_on_wires [list read_corner_spefs $::pnr_dir/filled]
stage_report filled "wires extracted with the density fill grounded"
