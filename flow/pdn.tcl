source [file join [file dirname [info script]] setup.tcl]
load_stage floorplan

# supplies: cells and macros, the array supply of the SRAMs on VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core: Metal1 rails joined straight to TopMetal1 straps, which are the block's supply pins;
# TopMetal2 stays free for the chip
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 4.0 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAMs: Metal5 straps over each macro, joined to its Metal4 supply pins and to the TopMetal1 straps.
# The VDD! pins reach only 39 um into the macro from its pin edge, so a 16 um pitch crosses every
# pin in either orientation. Over the logic, Metal5 straps would cut off the rails' via stacks to
# TopMetal1 (PDN-0178), so Metal5 carries straps only over the macros, where no signal crosses.
define_pdn_grid -macro -name sram -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist} \
  -orient {R0 MX} -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 6.0 -pitch 16.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS
save_stage pdn
