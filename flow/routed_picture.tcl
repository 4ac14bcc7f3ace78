# Pictures of the routed layout, drawn by OpenROAD from the final DEF

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }
read_def $pnr_dir/final.def

# Whole block without the supply straps, and the network region in detail
save_image -width 700 -display_option {Nets/Power false} -display_option {Nets/Ground false} $pnr_dir/final.png

set file [open $pnr_dir/floorplan.rpt]
regexp -line {^network_region (\S+) (\S+) (\S+) (\S+)} [read $file] -> x0 y0 x1 y1
close $file
set x_mid [expr {($x0 + $x1) / 2}]
set y_mid [expr {($y0 + $y1) / 2}]
save_image -area [list [expr {$x_mid - 40}] [expr {$y_mid - 25}] [expr {$x_mid + 40}] [expr {$y_mid + 25}]] -width 900 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $pnr_dir/final_network_detail.png
