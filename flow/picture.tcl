# Picture of the placed layout, drawn by OpenROAD from the DEF

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }
read_def $pnr_dir/6_place.def

# Cells, macros, pins and blockages, without the supply straps that would cover them
save_image -width 700 -display_option {Nets/Power false} -display_option {Nets/Ground false} $pnr_dir/6_place.png
