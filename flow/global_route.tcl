set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

# ROUTING LAYERS
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# PIN ACCESS
# Cell pins take Metal2 tracks where there are rows and nowhere else, so the
# throats and the gaps between macros keep their whole Metal2 capacity. Rows
# of equal extent that stack without a gap are taken as one region.
set spans {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend spans "[$box xMin] [$box xMax]" [list [$box yMin] [$box yMax]]
}
set pin_regions 0
dict for {extent heights} $spans {
    lassign $extent x0 x1
    set heights [lsort -integer -index 0 $heights]
    lassign [lindex $heights 0] y0 y1
    foreach height [lrange $heights 1 end] {
        lassign $height low high
        if {$low > $y1} {
            set_global_routing_region_adjustment [lmap value [list $x0 $y0 $x1 $y1] {ord::dbu_to_microns $value}] \
                -layer Metal2 -adjustment $pin_access_share
            incr pin_regions
            set y0 $low
        }
        set y1 [expr {max($y1, $high)}]
    }
    set_global_routing_region_adjustment [lmap value [list $x0 $y0 $x1 $y1] {ord::dbu_to_microns $value}] \
        -layer Metal2 -adjustment $pin_access_share
    incr pin_regions
}
puts "global route: Metal2 pin access taken out over $pin_regions row regions"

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
