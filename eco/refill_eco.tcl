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
set saved_fill [file rootname $::env(FLOW_OUT)].fill.tsv
set changes [file rootname $::env(FLOW_OUT)].changes.tsv

# Later ECOs run this stage under their own name
set eco_name [expr {[info exists ::env(ECO_NAME)] ? $::env(ECO_NAME) : "refill"}]

# SETTINGS
# A new cell that the legalizer puts further than this from its planned
# place found no free site nearby. Only then may start cells within this
# distance of that place give way.
set placement_reach 20.0
set eco_margin 0.02            ;# the correlation bar, as in release 1.1's ECO
# A later ECO may ask for more setup margin, for slew violators to join the
# post-route repair, for the start's nets on late paths to be buffered, and
# for repair to buy time at a higher price in area.
if {[info exists ::env(ECO_MARGIN)] && $::env(ECO_MARGIN) ne ""} {
    set eco_margin $::env(ECO_MARGIN)
}
set repair_slew [expr {[info exists ::env(ECO_REPAIR_SLEW)] && $::env(ECO_REPAIR_SLEW) eq "1"}]
set path_nets [expr {[info exists ::env(ECO_PATH_NETS)] && $::env(ECO_PATH_NETS) eq "1"}]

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
    foreach inst [$::block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match sg13g2_fill_* $master]} {
            dict set found [$inst getName] [list $master [$inst getLocation]]
        }
    }
    return $found
}

proc distance {from to} {
    lassign $from x0 y0
    lassign $to x1 y1
    expr {abs($x1 - $x0) + abs($y1 - $y0)}
}

# What the ECO must leave as it is: die, rows, placement blockages (the row
# ends among them), supply wiring with its taps, and the pin shapes that the
# abstract is cut from.
proc frame {} {
    set die [$::block getDieArea]
    set items [list [list die [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
    foreach row [$::block getRows] {
        set box [$row getBBox]
        lappend items [list row [$row getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach blockage [$::block getBlockages] {
        set box [$blockage getBBox]
        lappend items [list blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$blockage isSoft]]
    }
    foreach net [$::block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    set layer [expr {$via eq "NULL" ? [[$box getBlockVia] getName] : [$via getName]}]
                } else {
                    set layer [[$box getTechLayer] getName]
                }
                lappend items [list [$net getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach bterm [$::block getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                lappend items [list [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] \
                    [$box xMax] [$box yMax]]
            }
        }
    }
    return $items
}

# A net's routing as its wire length and the sizes of its wire data, so
# that nets that the router touched can be told from the rest.
# A net's wire print: its length and count, and two sums over the corners of
# every wire and via shape. The router also moves segments of nets that the
# ECO did not touch, often to a track beside, with length and count as
# before; those nets count as rerouted, so that the fill stage keeps its
# space to their new shapes.
proc wire_print {wire} {
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set sum 0
    set mix 0
    while {[$shapes next $shape]} {
        set value [expr {((([$shape xMin] * 7919 + [$shape yMin]) * 7919 + [$shape xMax]) * 7919 + [$shape yMax]) * 2 \
            + [$shape isVia]}]
        set sum [expr {($sum + $value) % 4294967291}]
        set mix [expr {($mix * 1000003 + $value) % 4294967291}]
    }
    return "$sum $mix"
}

proc wire_prints {} {
    set prints {}
    foreach net [$::block getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            dict set prints [$net getName] "[$wire getLength] [$wire length] [$wire count] [wire_print $wire]"
        }
    }
    return $prints
}

# START
set fill_count [llength [$block getFills]]
if {$fill_count == 0} {
    error "$eco_name: $::env(FLOW_IN) has no fill"
}
set frame_before [frame]

# FILL OUT
# Every fill shape is saved for the fill stage and taken out, so that the
# new cells and wires meet no fill. The fill stage puts back those that keep
# their space.
set file [open $saved_fill w]
foreach fill [$block getFills] {
    set box [$fill getRect]
    puts $file [join [list [[$fill getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$fill needsOPC] [$fill maskNumber]] \t]
    odb::dbFill_destroy $fill
}
close $file
puts "$eco_name: $fill_count fill shapes saved to $saved_fill"

# BEFORE
read_extraction $spef
set before [figures]
set before_cells [places]
set before_wires [wire_prints]

# PLAN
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

# A register whose bit moved in the RTL keeps its place under the new name
proc eco_rename_cell {old new} {
    set inst [$::block findInst $old]
    if {$inst eq "NULL" || ![$inst rename $new]} {
        error "$::eco_name: cannot rename $old to $new"
    }
}

proc eco_rename_net {old new} {
    set net [$::block findNet $old]
    if {$net eq "NULL" || ![$net rename $new]} {
        error "$::eco_name: cannot rename net $old to $new"
    }
}

proc eco_touched {name} {
    set net [$::block findNet $name]
    if {$net ne "NULL"} {
        lappend ::touched_nets $net
    }
}

# PLACEMENT
# Start cells are locked, so that new cells go to free sites next to the
# logic they join. A new cell that lands beyond the reach goes back to its
# planned place, and the start cells within reach of it are let go for a
# second legalization. Each start cell that moves then is listed, and its
# nets lose their wires, to be routed again.
set moved_start {}

# The plan puts a cell at the mean of its connections, which for a cell on
# an SRAM pin can lie over the SRAM. Such a place counts from the nearest
# edge of the SRAM.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc reachable {place} {
    lassign $place x y
    foreach box $::macro_boxes {
        lassign $box x1 y1 x2 y2
        if {$x <= $x1 || $x >= $x2 || $y <= $y1 || $y >= $y2} {
            continue
        }
        set edges [list [list [expr {$x - $x1}] $x1 $y] [list [expr {$x2 - $x}] $x2 $y] \
            [list [expr {$y - $y1}] $x $y1] [list [expr {$y2 - $y}] $x $y2]]
        return [lrange [lindex [lsort -integer -index 0 $edges] 0] 1 2]
    }
    return $place
}

proc legalize {} {
    set wanted {}
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            dict set wanted [$inst getName] [reachable [$inst getLocation]]
        }
    }
    detailed_placement
    set reach [expr {round($::placement_reach * [$::block getDbUnitsPerMicron])}]
    set far {}
    dict for {name place} $wanted {
        set inst [$::block findInst $name]
        if {[distance $place [$inst getLocation]] > $reach} {
            lappend far $inst $place
        }
    }
    if {[llength $far] == 0} {
        return
    }
    puts "$::eco_name: [expr {[llength $far] / 2}] new cells found no free site within $::placement_reach um"

    # Places of the far cells in bins of the reach, so that each start cell
    # looks only at the bins around it.
    set bins {}
    foreach {inst place} $far {
        lassign $place x y
        $inst setLocation $x $y
        dict lappend bins "[expr {$x / $reach}] [expr {$y / $reach}]" $place
    }
    set released {}
    foreach inst $::start_cells {
        lassign [list [[$inst getBBox] xCenter] [[$inst getBBox] yCenter]] cx cy
        set near 0
        foreach dx {-1 0 1} {
            foreach dy {-1 0 1} {
                set key "[expr {$cx / $reach + $dx}] [expr {$cy / $reach + $dy}]"
                if {![dict exists $bins $key]} continue
                foreach place [dict get $bins $key] {
                    if {[distance $place [list $cx $cy]] <= $reach} {
                        set near 1
                    }
                }
            }
        }
        if {$near} {
            lappend released $inst [$inst getLocation]
            $inst setPlacementStatus PLACED
        }
    }
    detailed_placement
    foreach {inst place} $released {
        $inst setPlacementStatus LOCKED
        set moved [distance $place [$inst getLocation]]
        if {$moved == 0} {
            continue
        }
        lappend ::moved_start [list [$inst getName] [ord::dbu_to_microns $moved]]
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                lappend ::touched_nets $net
                if {[$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
            }
        }
    }
    puts "$::eco_name: [expr {[llength $released] / 2}] start cells let go, [llength $::moved_start] moved so far"
}

# EDITS
# As in release 1.1's ECO: every start cell locked and untouched, repair on
# the nets that the plan made or changed, with the correlation bar as margin.
remove_fillers
global_route -start_incremental
if {[info exists ::env(ECO_RENAME)] && $::env(ECO_RENAME) ne ""} {
    source $::env(ECO_RENAME)
}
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
legalize
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set area_per_period 20
if {[info exists ::env(ECO_AREA_PER_PERIOD)] && $::env(ECO_AREA_PER_PERIOD) ne ""} {
    set area_per_period $::env(ECO_AREA_PER_PERIOD)
}
set_opt_config -area_per_period $area_per_period
repair_timing -setup -setup_margin $eco_margin
repair_timing -hold -hold_margin $eco_margin
legalize
check_placement -verbose
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
foreach inst $start_cells {
    $inst setDoNotTouch 0
    $inst setPlacementStatus PLACED
}

# ROUTING
foreach net [lsort -unique $touched_nets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $report_dir/${eco_name}_congestion.rpt
detailed_route -output_drc $report_dir/${eco_name}_drc.rpt -verbose 1

# POST-ROUTE REPAIR
# Start drivers that the new wires push over their capacitance limit are
# buffered, with every start cell still locked and untouched. The flow
# platform's views of two SRAMs give A_DOUT a limit of 6.4e-14 pF, a unit
# error, so SRAM outputs are left out unless the kit's views are read.
set sram_outputs [expr {[info exists ::env(SRAM_LIBERTY)] && $::env(SRAM_LIBERTY) eq "kit"}]
proc post_route_repair {tag} {
    global block report_dir eco_name spef sram_outputs repair_slew start_cells slew_margin cap_margin
    read_extraction $spef
    report_check_types -max_capacitance -violators > $report_dir/${eco_name}_capacitance$tag.txt
    if {$repair_slew} {
        report_check_types -max_slew -violators >> $report_dir/${eco_name}_capacitance$tag.txt
    }
    set repair_nets {}
    set file [open $report_dir/${eco_name}_capacitance$tag.txt r]
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*(\S+)/(\w+)\s.*VIOLATED} $line -> inst_name pin_name]} {
            set inst [$block findInst $inst_name]
            if {$inst ne "NULL" && ($sram_outputs || ![[$inst getMaster] isBlock])} {
                set net [[$inst findITerm $pin_name] getNet]
                if {$net ne "NULL"} {
                    lappend repair_nets $net
                }
            }
        }
    }
    close $file
    puts "$eco_name: post-route repair$tag of [llength $repair_nets] net(s)"
    if {[llength $repair_nets] == 0} {
        return
    }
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
    legalize
    foreach net [$block getNets] {
        $net setDoNotTouch 0
    }
    foreach inst $start_cells {
        $inst setDoNotTouch 0
        $inst setPlacementStatus PLACED
    }
    global_route -end_incremental -congestion_report_file $report_dir/${eco_name}_congestion_repair$tag.rpt
    detailed_route -output_drc $report_dir/${eco_name}_drc_repair$tag.rpt -verbose 1
}
post_route_repair ""

# POST-ROUTE TIMING
# The new cones come in at their synthesized sizes and find their sites only
# after the first repair, so their routed wires can leave them far slower
# than the estimate. On the extracted wires, with every start cell still
# locked and untouched, the new cells are sized and buffered again and their
# nets routed again, for up to three rounds (ECO_ROUNDS).
set start_names [lsort [lmap inst $start_cells {$inst getName}]]
set rounds [expr {[info exists ::env(ECO_ROUNDS)] && $::env(ECO_ROUNDS) ne "" ? $::env(ECO_ROUNDS) : 3}]
for {set round 1} {$round <= $rounds} {incr round} {
    read_extraction $spef
    set worst [worst_slack -max]
    puts "$eco_name: post-route round $round, worst setup [format %.3f $worst] ns"
    if {$worst >= $eco_margin} {
        break
    }
    global_route -start_incremental
    foreach net [$block getNets] {
        set own 0
        foreach iterm [$net getITerms] {
            if {[lsearch -exact -sorted $start_names [[$iterm getInst] getName]] < 0} {
                set own 1
                break
            }
        }
        $net setDoNotTouch [expr {!$own}]
    }
    # A later ECO may also let the repair buffer the start's own signal nets
    # on the paths that miss the margin; their cells stay as they are.
    if {$path_nets} {
        set freed {}
        foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                      -slack_max $eco_margin] {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
                    continue
                }
                set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
                if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net isDoNotTouch]} {
                    $net setDoNotTouch 0
                    lappend freed [$net getName]
                }
            }
        }
        puts "$eco_name: round $round frees [llength [lsort -unique $freed]] start nets on paths below the margin"
    }
    foreach inst $start_cells {
        $inst setDoNotTouch 1
        $inst setPlacementStatus LOCKED
    }
    repair_timing -setup -setup_margin $eco_margin
    legalize
    foreach net [$block getNets] {
        $net setDoNotTouch 0
    }
    foreach inst $start_cells {
        $inst setDoNotTouch 0
        $inst setPlacementStatus PLACED
    }
    global_route -end_incremental -congestion_report_file $report_dir/${eco_name}_congestion_timing_$round.rpt
    detailed_route -output_drc $report_dir/${eco_name}_drc_timing_$round.rpt -verbose 1
}

# Timing repair can leave new slew or capacitance violators: with slew
# repair asked for, they are repaired once more after the rounds.
if {$repair_slew} {
    post_route_repair "_final"
}
filler_placement $fill_cells
global_connect
check_placement -verbose
check_antennas -report_file $report_dir/${eco_name}_antenna.txt

# AFTER
read_extraction $spef
set after [figures]
set after_cells [places]
set after_wires [wire_prints]
set added {}
set resized {}
set moved {}
dict for {name value} $after_cells {
    if {![dict exists $before_cells $name]} {
        lappend added $name
    } elseif {[lindex [dict get $before_cells $name] 0] ne [lindex $value 0]} {
        lappend resized $name
    } elseif {[lindex [dict get $before_cells $name] 1] ne [lindex $value 1]} {
        lappend moved [list $name [ord::dbu_to_microns [distance [lindex [dict get $before_cells $name] 1] [lindex $value 1]]]]
    }
}
set removed {}
dict for {name value} $before_cells {
    if {![dict exists $after_cells $name]} {
        lappend removed $name
    }
}
set rerouted {}
set routed_new {}
dict for {name print} $after_wires {
    if {![dict exists $before_wires $name]} {
        lappend routed_new $name
    } elseif {[dict get $before_wires $name] ne $print} {
        lappend rerouted $name
    }
}

# RULES OF THE STAGE
set faults {}
if {[llength $resized] > 0} {
    lappend faults "[llength $resized] start cells resized, such as [lrange $resized 0 4]"
}
set unlisted {}
foreach entry $moved {
    if {[lsearch -exact -index 0 $moved_start [lindex $entry 0]] < 0} {
        lappend unlisted [lindex $entry 0]
    }
}
if {[llength $unlisted] > 0} {
    lappend faults "[llength $unlisted] start cells moved with a free site within reach, such as [lrange $unlisted 0 4]"
}
if {[frame] ne $frame_before} {
    lappend faults "die, rows, blockages, supply wiring or pin shapes changed"
}
set wiring_faults [check_wiring]
if {$wiring_faults > 0} {
    lappend faults "$wiring_faults wiring faults"
}

# CHANGES FOR THE FILL STAGE
# The wires of every new or rerouted net, and the pin and obstruction shapes
# of every new or moved cell.
set file [open $changes w]
set shape [odb::dbShape]
set wire_shapes [odb::dbWireShapeItr]
foreach name [concat $routed_new $rerouted] {
    set net [$block findNet $name]
    set kind [expr {[$net getSigType] eq "CLOCK" ? "clock" : "signal"}]
    $wire_shapes begin [$net getWire]
    while {[$wire_shapes next $shape]} {
        if {![$shape isVia]} {
            puts $file [join [list $kind [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] \
                [$shape yMax]] \t]
            continue
        }
        # A via's metal on each layer, from its own boxes placed where the
        # shape lies. Its outline would be wider than the metal on one of
        # the two layers.
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
            set via [$shape getVia]
        }
        set outline [$via getBBox]
        set dx [expr {[$shape xMin] - [$outline xMin]}]
        set dy [expr {[$shape yMin] - [$outline yMin]}]
        foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getType] eq "ROUTING"} {
                puts $file [join [list $kind [$layer getName] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
                    [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]] \t]
            }
        }
    }
}
foreach name [concat $added [lmap entry $moved {lindex $entry 0}]] {
    set inst [$block findInst $name]
    foreach term [$inst getITerms] {
        foreach geometry [$term getGeometries] {
            lassign $geometry layer box
            puts $file [join [list cell [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
        }
    }
    set transform [$inst getTransform]
    foreach obstruction [[$inst getMaster] getObstructions] {
        set box [$obstruction getBox]
        $transform apply $box
        puts $file [join [list cell [[$obstruction getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
    }
}
close $file

# REPORT
set report [open $report_dir/${eco_name}_eco.txt w]
puts $report [format "%-14s %10s %10s" Figure Before After]
foreach key [dict keys $before] {
    puts $report [format "%-14s %10s %10s" $key [dict get $before $key] [dict get $after $key]]
}
puts $report ""
puts $report "cells added [llength $added], removed [llength $removed], resized [llength $resized],\
    moved [llength $moved] (fill cells not counted)"
puts $report "nets routed new [llength $routed_new], rerouted [llength $rerouted]"
puts $report "fill shapes taken out $fill_count"
foreach fault $faults {
    puts $report "FAULT: $fault"
}
close $report

# The start cells that the ECO removes or moves, one a line, for the
# configuration's frozen exceptions.
set file [open $report_dir/${eco_name}_frozen.txt w]
foreach name [lsort $removed] {
    puts $file "removed\t$name"
}
foreach entry [lsort -index 0 $moved] {
    puts $file [format "moved\t%s\t%.2f" {*}$entry]
}
close $file

# New and rerouted nets with their pins and wire length in um, before and
# after, longest first.
set rows {}
foreach name [concat $routed_new $rerouted] {
    set net [$block findNet $name]
    set before_length [expr {[dict exists $before_wires $name] ? [lindex [dict get $before_wires $name] 0] : 0}]
    lappend rows [list [expr {[dict exists $before_wires $name] ? "rerouted" : "new"}] $name [llength [$net getITerms]] \
        [ord::dbu_to_microns $before_length] [ord::dbu_to_microns [lindex [dict get $after_wires $name] 0]]]
}
set file [open $report_dir/${eco_name}_nets.txt w]
foreach row [lsort -real -decreasing -index 4 $rows] {
    puts $file [format "%s\t%s\t%d\t%.1f\t%.1f" {*}$row]
}
close $file

report_checks -path_delay max -group_path_count 5 -format end >> $report_dir/${eco_name}_eco.txt
report_checks -path_delay min -group_path_count 5 -format end >> $report_dir/${eco_name}_eco.txt
report_checks -path_delay max > $report_dir/${eco_name}_paths.txt
report_checks -path_delay min >> $report_dir/${eco_name}_paths.txt

if {[llength $faults] > 0} {
    error "$eco_name: [join $faults {; }]"
}
write_db $::env(FLOW_OUT)
