set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set_routing_layers -signal $signal_layers

source [file join [file dirname [info script]] extraction.tcl]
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
