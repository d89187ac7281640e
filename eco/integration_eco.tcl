set clock_tree_built 1
source flow/setup.tcl
source flow/extraction.tcl
if {[info exists ::env(ECO_EXTRACTION)] && $::env(ECO_EXTRACTION) ne ""} {
    source $::env(ECO_EXTRACTION)
}
define_process_corner -ext_model_index 0 X
set_routing_layers -signal $signal_layers
set spef [file rootname $::env(FLOW_OUT)].spef

# SETTINGS
# Row ends: the cells' N-well and pSD reach 0.24 um past their sites, so one
# whole 0.48 um site stays free at each end of a row on the die edge.
set edge_sites 1
# Taps: width from the worst tap current at 1.25 times the workload, and the
# clearance between a tap carried through the outer strap and that strap.
set tap_width $::env(TAP_WIDTH)
set tap_clearance 4.0
set tap_targets {0.1667 0.5 0.8333}       ;# fractions of the die width
set supply_layer [[ord::get_db_tech] findLayer TopMetal2]
set strap_layer [[ord::get_db_tech] findLayer TopMetal1]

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

proc places {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match sg13g2_fill_* $master]} {
            dict set found [$inst getName] [list $master [$inst getLocation]]
        }
    }
    return $found
}

proc um {value} {
    return [ord::microns_to_dbu $value]
}

# BEFORE
read_extraction $spef
set before [figures]
set before_cells [places]
set die [$block getDieArea]
set die_left [$die xMin]
set die_right [$die xMax]
set die_bottom [$die yMin]
set die_top [$die yMax]

# ROW ENDS
# The end sites of the rows on the west and east die edges are blocked, so
# that the outline and rows stay as they are. The cells that stood there move
# to the nearest free sites with every other cell locked, and their nets are
# routed again.
remove_fillers
global_route -start_incremental
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set keep [expr {$edge_sites * $site_width}]
foreach {x1 x2} [list $die_left [expr {$die_left + $keep}] [expr {$die_right - $keep}] $die_right] {
    set blockage [odb::dbBlockage_create $block $x1 $die_bottom $x2 $die_top]
}
set rows_cut 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] < $die_left + $keep || [$box xMax] > $die_right - $keep} {
        incr rows_cut
    }
}

set edge_cells {}
set held_cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < $die_left + $keep || [$box xMax] > $die_right - $keep} {
        lappend edge_cells $inst
    } else {
        lappend held_cells $inst
        $inst setPlacementStatus LOCKED
    }
}
puts "rows on the edges $rows_cut, cells at row ends [llength $edge_cells]"
detailed_placement
check_placement -verbose
foreach inst $held_cells {
    $inst setPlacementStatus PLACED
}

set moved_nets {}
foreach inst $edge_cells {
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            lappend moved_nets $net
        }
    }
}
set moved_nets [lsort -unique $moved_nets]
foreach net $moved_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $report_dir/integration_congestion.rpt
detailed_route -output_drc $report_dir/integration_drc.rpt -verbose 1
filler_placement $fill_cells
check_placement -verbose
check_antennas -report_file $report_dir/integration_antenna.txt

# SUPPLY STRAPS AT THE EDGES
# Each edge has an outer and an inner strap pair on TopMetal2. The outer net's
# taps lie on its own strap, which must reach the die edge. The inner net's
# taps are fingers from its strap to the die edge, through breaks in the
# outer strap. Taps sit midway between TopMetal1 strap pairs, so no break
# cuts a TopVia2 array.
proc supply_boxes {net_name layer} {
    set boxes {}
    foreach wire [[$::block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $layer} {
                lappend boxes $box
            }
        }
    }
    return $boxes
}

# Gaps between TopMetal1 strap pairs, as their middles.
set strap_edges {}
foreach net_name {VDD VSS} {
    foreach box [supply_boxes $net_name $strap_layer] {
        if {[$box getDY] > [expr {($die_top - $die_bottom) / 2}]} {
            lappend strap_edges [list [$box xMin] [$box xMax]]
        }
    }
}
set strap_edges [lsort -unique -integer -index 0 $strap_edges]
set gap_middles {}
foreach left [lrange $strap_edges 0 end-1] right [lrange $strap_edges 1 end] {
    if {[lindex $right 0] - [lindex $left 1] > [um [expr {$tap_width + 2 * $tap_clearance}]]} {
        lappend gap_middles [expr {([lindex $left 1] + [lindex $right 0]) / 2}]
    }
}

# VDD taps in the gaps nearest one sixth, one half and five sixths of the
# width; each VSS tap in the gap to the west of its VDD tap.
set taps {VDD {} VSS {}}
foreach fraction $tap_targets {
    set target [expr {$die_left + $fraction * ($die_right - $die_left)}]
    set best 1
    for {set index 1} {$index < [llength $gap_middles]} {incr index} {
        if {abs([lindex $gap_middles $index] - $target) < abs([lindex $gap_middles $best] - $target)} {
            set best $index
        }
    }
    dict lappend taps VDD [lindex $gap_middles $best]
    dict lappend taps VSS [lindex $gap_middles [expr {$best - 1}]]
}

proc edge_strap {net_name edge} {
    set best ""
    foreach box [supply_boxes $net_name $::supply_layer] {
        if {[$box getDX] < [expr {($::die_right - $::die_left) / 2}]} {
            continue
        }
        if {$best eq "" || ($edge eq "south" && [$box yMin] < [$best yMin])
                || ($edge eq "north" && [$box yMax] > [$best yMax])} {
            set best $box
        }
    }
    return $best
}

set half_tap [um [expr {$tap_width / 2}]]
set break_half [um [expr {$tap_width / 2 + $tap_clearance}]]
set tap_report {}
set pin_shapes 0
foreach edge {south north} {
    set vdd_strap [edge_strap VDD $edge]
    set vss_strap [edge_strap VSS $edge]
    if {$edge eq "south"} {
        set outer_net [expr {[$vdd_strap yMin] < [$vss_strap yMin] ? "VDD" : "VSS"}]
    } else {
        set outer_net [expr {[$vdd_strap yMax] > [$vss_strap yMax] ? "VDD" : "VSS"}]
    }
    set inner_net [expr {$outer_net eq "VDD" ? "VSS" : "VDD"}]
    set outer [edge_strap $outer_net $edge]
    set inner [edge_strap $inner_net $edge]
    set outer_wire [$outer getSWire]
    set inner_wire [$inner getSWire]
    set low [$outer yMin]
    set high [$outer yMax]
    if {$edge eq "south"} {
        set low $die_bottom
        set finger_low $die_bottom
        set finger_high [$inner yMax]
    } else {
        set high $die_top
        set finger_low [$inner yMin]
        set finger_high $die_top
    }

    # Outer strap, to the die edge, broken at the inner net's taps
    set pieces {}
    set start [$outer xMin]
    foreach x [lsort -integer [dict get $taps $inner_net]] {
        lappend pieces [list $start [expr {$x - $break_half}]]
        set start [expr {$x + $break_half}]
    }
    lappend pieces [list $start [$outer xMax]]

    # The outer net's pin shapes on that strap follow it.
    set strap_low [$outer yMin]
    set strap_high [$outer yMax]
    foreach pin [[$block findBTerm $outer_net] getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box getTechLayer] ne $supply_layer || [$box yMin] != $strap_low || [$box yMax] != $strap_high} {
                continue
            }
            set box_left [$box xMin]
            set box_right [$box xMax]
            odb::dbBox_destroy $box
            foreach piece $pieces {
                set left [expr {max($box_left, [lindex $piece 0])}]
                set right [expr {min($box_right, [lindex $piece 1])}]
                if {$right > $left} {
                    odb::dbBox_create $pin $supply_layer $left $low $right $high
                }
            }
            incr pin_shapes
        }
    }
    odb::dbSBox_destroy $outer
    foreach piece $pieces {
        odb::dbSBox_create $outer_wire $supply_layer [lindex $piece 0] $low [lindex $piece 1] $high STRIPE
    }

    # Fingers of the inner net, each a pad level with the outer strap and a
    # link to the inner strap. As separate shapes, the pad alone takes the
    # feed, and the link carries the tap's whole current in the drop analysis.
    foreach x [dict get $taps $inner_net] {
        set x1 [expr {$x - $half_tap}]
        set x2 [expr {$x + $half_tap}]
        if {$edge eq "south"} {
            odb::dbSBox_create $inner_wire $supply_layer $x1 $low $x2 $high STRIPE
            odb::dbSBox_create $inner_wire $supply_layer $x1 $high $x2 $finger_high STRIPE
        } else {
            odb::dbSBox_create $inner_wire $supply_layer $x1 $finger_low $x2 $low STRIPE
            odb::dbSBox_create $inner_wire $supply_layer $x1 $low $x2 $high STRIPE
        }
        lappend tap_report [list $inner_net $edge finger $x1 $finger_low $x2 $finger_high]
    }

    # The fingers join the inner net's pin shapes, beside its strap's.
    set inner_pin ""
    foreach pin [[$block findBTerm $inner_net] getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box getTechLayer] eq $supply_layer && [$box yMin] == [$inner yMin] && [$box yMax] == [$inner yMax]} {
                set inner_pin $pin
            }
        }
    }
    if {$inner_pin eq ""} {
        error "no pin shape of $inner_net on its $edge strap"
    }
    foreach x [dict get $taps $inner_net] {
        odb::dbBox_create $inner_pin $supply_layer [expr {$x - $half_tap}] $finger_low [expr {$x + $half_tap}] $finger_high
        incr pin_shapes
    }
    foreach x [dict get $taps $outer_net] {
        lappend tap_report [list $outer_net $edge strap [expr {$x - $half_tap}] $low [expr {$x + $half_tap}] $high]
    }
}

global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# AFTER
read_extraction $spef
set after [figures]
set after_cells [places]
set added 0
set resized 0
set moved {}
dict for {name value} $after_cells {
    if {![dict exists $before_cells $name]} {
        incr added
    } elseif {[lindex [dict get $before_cells $name] 0] ne [lindex $value 0]} {
        incr resized
    } elseif {[lindex [dict get $before_cells $name] 1] ne [lindex $value 1]} {
        lassign [lindex [dict get $before_cells $name] 1] x0 y0
        lassign [lindex $value 1] x1 y1
        lappend moved [list $name [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]]
    }
}
set removed 0
dict for {name value} $before_cells {
    if {![dict exists $after_cells $name]} {
        incr removed
    }
}

# REPORT
set report [open $report_dir/integration.txt w]
puts $report [format "%-14s %10s %10s" Figure Before After]
foreach key [dict keys $before] {
    puts $report [format "%-14s %10s %10s" $key [dict get $before $key] [dict get $after $key]]
}
puts $report ""
puts $report "rows on the west or east edge $rows_cut, end sites kept free [format %.2f [ord::dbu_to_microns $keep]] um"
set longest [lindex [lsort -real -decreasing -index 1 $moved] 0]
puts $report "cells added $added, removed $removed, resized $resized, moved [llength $moved] (fill cells not counted)"
puts $report "longest move [format %.2f [lindex $longest 1]] um ([lindex $longest 0])"
puts $report "nets rerouted [llength $moved_nets]"
puts $report "supply pin shapes split, widened or added $pin_shapes"
puts $report ""
puts $report "taps (um)"
foreach tap $tap_report {
    lassign $tap net edge kind x1 y1 x2 y2
    puts $report [format "%-4s %-6s %-7s %10.3f %10.3f %10.3f %10.3f" $net $edge $kind \
        [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1] [ord::dbu_to_microns $x2] [ord::dbu_to_microns $y2]]
}
close $report
set file [open $report_dir/integration_moved.txt w]
foreach entry [lsort -index 0 $moved] {
    puts $file [format "%s %.2f" {*}$entry]
}
close $file
report_checks -path_delay max -group_path_count 5 -format end >> $report_dir/integration.txt
report_checks -path_delay min -group_path_count 5 -format end >> $report_dir/integration.txt

write_db $::env(FLOW_OUT)
