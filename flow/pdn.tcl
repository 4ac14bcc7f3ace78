# Power grid: Metal1 rails, Metal5 and TopMetal1 straps, and the SRAMs' Metal4 pins joined

source flow/settings.tcl
open_stage $pnr_dir/3_scan_swap.odb ""

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core: rails and vertical TopMetal1 straps, which are the block's supply pins
# Metal5 straps stay over the SRAM rows. Across the core they would sit on the rails' stacked vias to TopMetal1,
# and the centre needs Metal5 for signals.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 {*}$topmetal1_strap
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Banks along the north and south edges: Metal5 straps cross their upright Metal4 pins
define_pdn_grid -name bank_rows -macro -cells {RM_IHPSG13_.*} -orient {R0 MX MY R180} -halo $macro_halo
add_pdn_stripe -grid bank_rows -layer Metal5 {*}$bank_row_strap
add_pdn_connect -grid bank_rows -layers {Metal4 Metal5}
add_pdn_connect -grid bank_rows -layers {Metal5 TopMetal1}

# Turned spectrum banks: their Metal4 pins run across, and the core's TopMetal1 straps reach them through stacked vias
define_pdn_grid -name spectrum_banks -macro -cells {RM_IHPSG13_.*} -orient {R90 R270 MXR90 MYR90} -halo $macro_halo
add_pdn_connect -grid spectrum_banks -layers {Metal4 TopMetal1}

pdngen

# Every supply pin on its net, and each net in one piece
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}
foreach net {VDD VSS} { check_power_grid -net $net }

write_db $pnr_dir/4_pdn.odb
