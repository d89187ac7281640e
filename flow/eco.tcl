set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] extraction.tcl]
define_process_corner -ext_model_index 0 X
set_routing_layers -signal $signal_layers
set spef [file rootname $::env(FLOW_OUT)].spef

proc figures {} {
    set result {}
    foreach corner {slow fast} {
        dict set result setup_$corner [worst_slack -max -scene $corner]
        dict set result hold_$corner [worst_slack -min -scene $corner]
    }
    dict set result tns [total_negative_slack -max]
    dict set result slew [sta::max_slew_violation_count]
    dict set result capacitance [sta::max_capacitance_violation_count]
    return $result
}

proc masters {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set found [$inst getName] [[$inst getMaster] getName]
    }
    return $found
}

# BEFORE
# The routed database is read with its extraction, as the last stage left it.
read_extraction $spef
set before [figures]
set before_cells [masters]

# REPAIR
# Sizing, buffering and hold cells on the extracted wires, with the margins
# of the earlier stages, then the touched nets are routed again.
remove_fillers
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
filler_placement $fill_cells
global_connect
check_placement -verbose
check_antennas -report_file $report_dir/eco_antenna.txt

# AFTER
read_extraction $spef
set after [figures]
set after_cells [masters]
set added 0
set resized 0
dict for {name master} $after_cells {
    if {[string match sg13g2_fill_* $master]} continue
    if {![dict exists $before_cells $name]} {
        incr added
    } elseif {[dict get $before_cells $name] ne $master} {
        incr resized
    }
}
set removed 0
dict for {name master} $before_cells {
    if {![string match sg13g2_fill_* $master] && ![dict exists $after_cells $name]} {
        incr removed
    }
}

# REPORT
set report [open $report_dir/eco.txt w]
puts $report [format "%-22s %10s %10s" Figure Before After]
foreach key [dict keys $before] {
    puts $report [format "%-22s %10s %10s" $key [dict get $before $key] [dict get $after $key]]
}
puts $report ""
puts $report "cells added $added, resized $resized, removed $removed"
close $report
report_worst_slack -max >> $report_dir/eco.txt
report_worst_slack -min >> $report_dir/eco.txt
report_checks -path_delay max -group_path_count 5 -format end >> $report_dir/eco.txt
report_checks -path_delay min -group_path_count 5 -format end >> $report_dir/eco.txt

write_db $::env(FLOW_OUT)
