set clock_tree_built 1
source flow/setup.tcl
source flow/extraction.tcl
source flow/scan.tcl
if {[info exists ::env(ECO_EXTRACTION)] && $::env(ECO_EXTRACTION) ne ""} {
    source $::env(ECO_EXTRACTION)
}
define_process_corner -ext_model_index 0 X
set_routing_layers -signal $signal_layers
set spef [file rootname $::env(FLOW_OUT)].spef

proc figures {} {
    set result {}
    foreach corner {slow fast} {
        dict set result setup_$corner [format %.3f [worst_slack -max -scene $corner]]
        dict set result hold_$corner [format %.3f [worst_slack -min -scene $corner]]
    }
    dict set result tns [format %.3f [total_negative_slack -max]]
    dict set result slew [sta::max_slew_violation_count]
    dict set result capacitance [sta::max_capacitance_violation_count]
    return $result
}

proc masters {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match sg13g2_fill_* $master]} {
            dict set found [$inst getName] [list $master [$inst getLocation]]
        }
    }
    return $found
}

# BEFORE
read_extraction $spef
set before [figures]
set before_cells [masters]

# PLAN
# The plan names new cells with their places, their connections, the start
# pins that move to new nets, the dead cells and every net whose pins change.
set new_cells {}
set touched_nets {}

set new_nets {}
set new_flops {}

proc eco_net {name} {
    odb::dbNet_create $::block $name
    lappend ::new_nets $name
}

# A new flop is made as its scan twin and joins a chain after the plan.
proc eco_cell {name master x y} {
    if {[dict exists $::scan_twins $master]} {
        set master [dict get $::scan_twins $master]
        lappend ::new_flops $name
    }
    set cell [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    lappend ::new_cells $name
}

proc eco_connect {name pin net} {
    set term [[$::block findInst $name] findITerm $pin]
    odb::dbITerm_connect $term [$::block findNet $net]
}

proc eco_reconnect {name pin net} {
    set term [[$::block findInst $name] findITerm $pin]
    odb::dbITerm_disconnect $term
    odb::dbITerm_connect $term [$::block findNet $net]
}

proc eco_remove {name} {
    odb::dbInst_destroy [$::block findInst $name]
}

proc eco_touched {name} {
    set net [$::block findNet $name]
    if {$net ne "NULL"} {
        lappend ::touched_nets $net
    }
}

# EDITS
# Fill comes out so that new cells find room, and goes in again after
# routing. Every start cell is locked and kept untouched while the new
# cells are legalized and repaired, so none of them moves or changes size,
# and repair works only on the nets that the plan made or changed. The
# margins are the correlation bar, so that endpoints that sign-off passes
# are left as they are.
remove_fillers
global_route -start_incremental
source $::env(ECO_PLAN)
source eco/scan_insert.tcl
set new_cells [lsort $new_cells]
set allowed_nets [lsort -unique [concat $new_nets [lmap net $touched_nets {$net getName}]]]
set start_cells {}
foreach inst [$block getInsts] {
    if {[lsearch -exact -sorted $new_cells [$inst getName]] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        lappend start_cells $inst
        $inst setPlacementStatus LOCKED
    }
}
foreach inst $start_cells {
    $inst setDoNotTouch 1
}
set new_net_index [lsort $allowed_nets]
foreach net [$block getNets] {
    if {[lsearch -exact -sorted $new_net_index [$net getName]] < 0} {
        $net setDoNotTouch 1
    }
}
detailed_placement
set eco_margin 0.02
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# Only the new cells and nets can change, so area counts for little against
# the few paths that the ECO lengthens.
set_opt_config -area_per_period 20
repair_timing -setup -setup_margin $eco_margin
repair_timing -hold -hold_margin $eco_margin
detailed_placement
check_placement -verbose
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
foreach inst $start_cells {
    $inst setDoNotTouch 0
    $inst setPlacementStatus PLACED
}

# ROUTING
# Nets whose pins changed lose their wires, so that the router takes them
# from their new guides.
set rerouted 0
foreach net [lsort -unique $touched_nets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
        incr rerouted
    }
}
detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1

# POST-ROUTE REPAIR
# New wires couple into start nets beside them, and a start driver can pass
# its capacitance limit on the routed layout. Those nets alone are buffered,
# with every start cell still locked and untouched, and routed again. SRAM
# outputs are left out, since sign-off holds them to the SDC's limits.
read_extraction $spef
report_check_types -max_capacitance -violators > $report_dir/eco_capacitance.txt
set repair_nets {}
set file [open $report_dir/eco_capacitance.txt r]
foreach line [split [read $file] \n] {
    if {[regexp {^\s*(\S+)/(\w+)\s.*VIOLATED} $line -> inst_name pin_name]} {
        set inst [$block findInst $inst_name]
        if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} {
            set net [[$inst findITerm $pin_name] getNet]
            if {$net ne "NULL"} {
                lappend repair_nets $net
            }
        }
    }
}
close $file
puts "post-route repair of [llength $repair_nets] net(s)"
if {[llength $repair_nets] > 0} {
    global_route -start_incremental
    foreach net [$block getNets] {
        $net setDoNotTouch 1
    }
    foreach net $repair_nets {
        $net setDoNotTouch 0
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    foreach inst $start_cells {
        $inst setDoNotTouch 1
        $inst setPlacementStatus LOCKED
    }
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    detailed_placement
    foreach net [$block getNets] {
        $net setDoNotTouch 0
    }
    foreach inst $start_cells {
        $inst setDoNotTouch 0
        $inst setPlacementStatus PLACED
    }
    global_route -end_incremental -congestion_report_file $report_dir/eco_congestion_repair.rpt
    detailed_route -output_drc $report_dir/eco_drc_repair.rpt -verbose 1
}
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
set moved 0
dict for {name value} $after_cells {
    if {![dict exists $before_cells $name]} {
        incr added
    } elseif {[lindex [dict get $before_cells $name] 0] ne [lindex $value 0]} {
        incr resized
    } elseif {[lindex [dict get $before_cells $name] 1] ne [lindex $value 1]} {
        incr moved
    }
}
set removed 0
dict for {name value} $before_cells {
    if {![dict exists $after_cells $name]} {
        incr removed
    }
}

# REPORT
set report [open $report_dir/eco.txt w]
puts $report [format "%-14s %10s %10s" Figure Before After]
foreach key [dict keys $before] {
    puts $report [format "%-14s %10s %10s" $key [dict get $before $key] [dict get $after $key]]
}
puts $report ""
puts $report "cells added $added, removed $removed, resized $resized, moved $moved (fill cells not counted)"
puts $report "nets rerouted $rerouted"
close $report
report_checks -path_delay max -group_path_count 5 -format end >> $report_dir/eco.txt
report_checks -path_delay min -group_path_count 5 -format end >> $report_dir/eco.txt
report_checks -path_delay max > $report_dir/eco_paths.txt
report_checks -path_delay min >> $report_dir/eco_paths.txt

write_db $::env(FLOW_OUT)
