source [file join [file dirname [info script]] setup.tcl]

# ROUTING LAYERS
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL PLACEMENT
global_placement -density $place_density -timing_driven -routability_driven

# REGIONS
# Once the tenants sit in their channels and the arbiter at the centre, the
# regions go, so that repair and legalization may put buffers anywhere;
# kept, they let legalization move cells by up to 1.3 mm.
foreach region [$block getRegions] {
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}

# SCAN CHAINS
source [file join [file dirname [info script]] scan_stitch.tcl]

# REPAIR
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set report [open $report_dir/place.txt w]
puts $report "cells [llength [get_cells *]]"
puts $report "scan_chains [join $lengths { }]"
close $report
report_design_area >> $report_dir/place.txt
report_worst_slack -max >> $report_dir/place.txt
report_worst_slack -min >> $report_dir/place.txt
report_tns >> $report_dir/place.txt
report_checks -path_delay max -group_path_count 5 -format end >> $report_dir/place.txt
report_checks -path_delay max > $report_dir/place_paths.txt

write_db $::env(FLOW_OUT)
