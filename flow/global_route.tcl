set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

# ROUTING LAYERS
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTING
global_route -congestion_iterations $congestion_iterations -allow_congestion -verbose \
    -congestion_report_file $report_dir/congestion.rpt
estimate_parasitics -global_routing

# REPAIR
# Timing is repaired on the routed estimate; the moved cells are then
# legalized and their nets routed again.
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair.rpt
estimate_parasitics -global_routing

# SECOND ROUND
# Rerouting the repaired nets lengthens some of them and moves short scan
# paths by some tenths of a nanosecond, so limits, setup and hold are
# repaired once more on the new routes.
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_second.rpt
repair_antennas -iterations $antenna_rounds -ratio_margin $antenna_margin
check_placement -verbose

# REPORTS
estimate_parasitics -global_routing
report_worst_slack -max > $report_dir/groute.txt
report_worst_slack -min >> $report_dir/groute.txt
report_tns >> $report_dir/groute.txt
report_design_area >> $report_dir/groute.txt
report_checks -path_delay max -group_path_count 5 -format end >> $report_dir/groute.txt
report_checks -path_delay min -group_path_count 5 -format end >> $report_dir/groute.txt

write_db $::env(FLOW_OUT)
