source [file join [file dirname [info script]] setup.tcl]

# SUPPLY NETS
# The SRAMs' array supply joins the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal2 straps are spread so that the first pair lies on the south edge
# and the last on the north edge, where the supply taps land. The offset
# counts to the middle of the first strap.
set core [$block getCoreArea]
set core_height [ord::dbu_to_microns [$core dy]]
set top2_pair [expr {2 * $top2_width + $top2_spacing}]
set top2_count [expr {round(($core_height - $top2_pair) / $top2_pitch_target)}]
set top2_pitch [expr {floor(($core_height - $top2_pair) / $top2_count * 200) / 200.0}]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top1_width -spacing $top1_spacing \
    -pitch $top1_pitch -offset [expr {$top1_pitch / 2}]
add_pdn_stripe -grid core -layer TopMetal2 -width $top2_width -spacing $top2_spacing \
    -pitch $top2_pitch -offset [expr {$top2_width / 2}]
# Few via columns from the rails to TopMetal1, so that the stacks block few
# Metal2 and Metal4 tracks under each strap.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $stack_columns
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM GRID
# The SRAMs' supply pins run upright on Metal4; Metal5 straps cross them
# and rise to the TopMetal1 straps above.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -spacing $sram_strap_spacing \
    -pitch $sram_strap_pitch -offset [expr {$sram_strap_pitch / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(FLOW_OUT)
