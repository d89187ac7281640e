set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set_routing_layers -signal $signal_layers

# Timing sees extracted wires only once they come back as SPEF. Sign-off
# reads the slow corner with the extracted capacitance scaled by 1.12 and the
# fast corner by 0.88, so each corner here gets a copy with that unit.
proc read_extraction {spef} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $spef
    set file [open $spef r]
    set text [read $file]
    close $file
    foreach {corner scale} $::extraction_scales {
        set copy [file rootname $spef]_$corner.spef
        set file [open $copy w]
        puts -nonewline $file [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
        close $file
        read_spef -corner $corner $copy
    }
}
define_process_corner -ext_model_index 0 X
set spef [file rootname $::env(FLOW_OUT)].spef

# FILL
# Fill goes in ahead of the router, so that it routes around the fill's own
# shapes. Decap cells are left out, because they break rule M1.b.
filler_placement $fill_cells
global_connect
check_placement -verbose

# DETAILED ROUTING
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
read_extraction $spef

# REPAIR ON EXTRACTED WIRES
# Estimates before routing miss some long nets by more than the repair
# margins, so limits, setup and hold are repaired once more on the extracted
# wires and the changed nets are routed again.
remove_fillers
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
filler_placement $fill_cells
global_connect
check_placement -verbose
check_antennas -report_file $report_dir/antenna.txt
read_extraction $spef

# REPORTS
set report [open $report_dir/route.txt w]
puts $report "cells [llength [get_cells *]]"
close $report
report_worst_slack -max >> $report_dir/route.txt
report_worst_slack -min >> $report_dir/route.txt
report_tns >> $report_dir/route.txt
report_design_area >> $report_dir/route.txt
report_checks -path_delay max -group_path_count 5 -format end >> $report_dir/route.txt
report_checks -path_delay min -group_path_count 5 -format end >> $report_dir/route.txt
report_checks -path_delay max > $report_dir/route_paths.txt

write_db $::env(FLOW_OUT)
