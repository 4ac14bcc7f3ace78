# Filler cells in the gaps of the rows, on the supply nets

source flow/settings.tcl
set ::clock_tree_built 1
open_corners $pnr_dir/9_eco.odb

# Plain fillers only: the kit's decap cells break its Metal1 rule M1.b
filler_placement $fill_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement

set block [ord::get_db_block]
set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} { incr fillers }
}
puts "Fillers: $fillers"

write_db $pnr_dir/10_fill.odb
