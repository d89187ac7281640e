source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(FLOW_THREADS)

# LIBRARIES
define_corners slow fast
read_lef [kit_view lef sg13g2_tech.lef]
read_lef [kit_view lef sg13g2_stdcell.lef]
foreach master $sram_masters {
    read_lef [kit_view lef $master.lef]
}
read_liberty -corner slow [kit_view lib sg13g2_stdcell_slow_1p08V_125C.lib]
read_liberty -corner fast [kit_view lib sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach master $sram_masters {
    read_liberty -corner slow [kit_view lib ${master}_slow_1p08V_125C.lib]
    read_liberty -corner fast [kit_view lib ${master}_fast_1p32V_m55C.lib]
}

# DESIGN
set stage_input $::env(FLOW_IN)
if {[file extension $stage_input] eq ".v"} {
    read_verilog $stage_input
    link_design $design_top
} else {
    read_db $stage_input
}
set block [ord::get_db_block]
set report_dir $::env(FLOW_REPORTS)
file mkdir $report_dir

# CONSTRAINTS AND WIRES
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}
read_sdc constraints/flow.sdc
source $platform_dir/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
