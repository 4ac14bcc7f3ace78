# Constraints of one mode on the placed design: MODE_SDC names the file

source flow/settings.tcl
set mode_sdc $::env(MODE_SDC)
open_stage $pnr_dir/6_place.odb $mode_sdc
estimate_parasitics -placement

with_output_to_variable text { check_setup -verbose }
if {[string trim $text] ne ""} {
  puts $text
  error "check_setup finds gaps in $mode_sdc"
}
puts "Constraints $mode_sdc: check_setup clean"
foreach delay {max min} {
  puts [format "%s worst slack %.3f ns" [expr {$delay eq "max" ? "setup" : "hold"}] [sta::time_sta_ui [sta::worst_slack_cmd $delay]]]
}
