# Final views of the block with a metal-only change, and its timing in both modes at both corners

source flow/settings.tcl
source flow/timing.tcl
set ::clock_tree_built 1
set pnr_dir $::env(ECO_DIR)
open_corners $pnr_dir/11_eco.odb

write_def $pnr_dir/final.def
write_verilog -remove_cells $fill_cells $pnr_dir/final.v
foreach {mode sdc} $modes {
  set_mode $mode
  write_sdc -no_timestamp $pnr_dir/final_$mode.sdc
}
set_mode [lindex $modes 0]
extracted_parasitics $pnr_dir/final
budgets_on_wires [list read_corner_spefs $pnr_dir/final]

stage_report final "wires extracted"
report_clock_skew >> $pnr_dir/final_timing.rpt
clock_report $pnr_dir/final_clock.rpt
report_design_area
