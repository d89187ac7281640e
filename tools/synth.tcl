# gatesyn tools/synth.tcl TOP TENANTS OUT_DIR SDC SOURCE...
# TENANTS 'rtl' keeps the RTL's own value.
lassign $argv top tenants out_dir sdc
set sources [lrange $argv 4 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macros {
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_1P_512x64_c2_bm_bist
}
file mkdir $out_dir
set_thread_count 4

# LIBRARIES
# The views that sign-off reads: the flow platform's copy where it has one.
# SRAM_LIBERTY=kit takes the kit's SRAM Liberty, whose A_DOUT capacitance
# limit the platform's 256x64 and 512x64 copies give in the wrong unit.
# Slow corner first, since the first library sets the units; macros last.
set sram_liberty platform
if {[info exists ::env(SRAM_LIBERTY)] && $::env(SRAM_LIBERTY) ne ""} {
    set sram_liberty $::env(SRAM_LIBERTY)
}
if {$sram_liberty ni {platform kit}} {
    error "SRAM_LIBERTY is platform or kit, not $sram_liberty"
}
proc view {kind file} {
    set folders [list $::platform/$kind $::kit/sg13g2_stdcell/$kind $::kit/sg13g2_sram/$kind]
    if {$kind eq "lib" && $::sram_liberty eq "kit" && [string match RM_IHPSG13_* $file]} {
        set folders [list $::kit/sg13g2_sram/$kind]
    }
    foreach folder $folders {
        if {[file exists $folder/$file]} {
            return $folder/$file
        }
    }
    error "no $kind view $file"
}
read_liberty [view lib sg13g2_stdcell_slow_1p08V_125C.lib]
foreach macro $macros {
    read_liberty [view lib ${macro}_slow_1p08V_125C.lib]
}
read_lef -tech [view lef sg13g2_tech.lef]
read_lef [view lef sg13g2_stdcell.lef]
foreach macro $macros {
    read_lef [view lef $macro.lef]
}

# CELL CHOICE
# Scan flops come in at the floorplan by a swap, and the only clock gates are
# the ones that the RTL places.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# REGISTERS
# Every register of the RTL keeps its name and polarity, so that the sign-off
# RTL comparison and the equivalence check pair them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
if {$tenants eq "rtl"} {
    read_rtl -top $top {*}$sources
} else {
    read_rtl -top $top -parameter TENANTS=$tenants {*}$sources
}
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out_dir/stages
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_netlist $out_dir/$top.v
