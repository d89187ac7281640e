source [file join [file dirname [info script]] setup.tcl]
set_routing_layers -signal $signal_layers

# TRUNK PATH
# clk enters at the southwest corner. The trunk climbs the west channel to
# the middle band and runs east along it to a root at the core centre. Buffers stand about one trunk step apart, so
# the trunk costs a few large stages instead of many small ones.
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set core [$block getCoreArea]
set centre_x [ord::dbu_to_microns [expr {([$core xMin] + [$core xMax]) / 2}]]
set centre_y [ord::dbu_to_microns [expr {([$core yMin] + [$core yMax]) / 2}]]
set root_x $centre_x
set trunk_points [list [list $pin_x $trunk_foot] [list $pin_x $centre_y]]
set steps [expr {int(ceil(($root_x - $pin_x) / $trunk_step))}]
for {set step 1} {$step <= $steps} {incr step} {
    lappend trunk_points [list [expr {$pin_x + ($root_x - $pin_x) * $step / $steps}] $centre_y]
}

# TRUNK BUFFERS
# Each buffer goes in after the driver of the last trunk net, so the sinks
# move down the trunk and end on the root net.
set trunk_net [[$block findBTerm clk] getNet]
set trunk_nets [list [$trunk_net getName]]
set trunk_cells {}
set index 0
foreach point $trunk_points {
    set cell [insert_buffer -buffer_cell $trunk_buffer -net [$trunk_net getName] -location $point \
        -buffer_name clock_trunk_$index -net_name clock_trunk_$index]
    set inst [$block findInst [get_full_name $cell]]
    set trunk_net [[$inst findITerm X] getNet]
    lappend trunk_cells $inst
    lappend trunk_nets [$trunk_net getName]
    incr index
}
set root_net [lindex $trunk_nets end]
detailed_placement
foreach inst $trunk_cells {
    $inst setPlacementStatus FIRM
}
puts "clock tree: [llength $trunk_cells] trunk buffers, root net $root_net"

# TRUNK WIRES
# Double width and spacing on the trunk, against resistance and coupling over
# its length of some 2.5 mm.
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net [lrange $trunk_nets 0 end-1] {
    assign_ndr -ndr clock_trunk -net $net
}

# CLOCK REGIONS
# The SRAM rows cut the core into the north channel, the middle band and the
# south channel. Each region gets a buffer of its own on the root net, and
# its tree is built over its own sinks, so that no tree net below the trunk
# crosses an SRAM row. The channel buffers stand in the spine, straight
# above and below the root, so that their nets pass the spine throats. The
# band is split at the root into a west and an east half. SRAM clock pins
# face their channel and fall into it by place.
set north_rows {}
set south_rows {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match u_ctx_gen* [$inst getName]]} continue
    set box [$inst getBBox]
    set low [ord::dbu_to_microns [$box yMin]]
    set high [ord::dbu_to_microns [$box yMax]]
    if {$low > $centre_y} {
        lappend north_rows [list $low $high]
    } else {
        lappend south_rows [list $low $high]
    }
}
set north_rows [lsort -unique -real -index 0 $north_rows]
set south_rows [lsort -unique -real -index 0 $south_rows]
set north_floor [lindex $north_rows 0 0]
set south_ceiling [lindex $south_rows end 1]
set north_middle [expr {([lindex $north_rows 0 1] + [lindex $north_rows end 0]) / 2}]
set south_middle [expr {([lindex $south_rows 0 1] + [lindex $south_rows end 0]) / 2}]

proc clock_region {x y} {
    if {$y >= $::north_floor} {
        return north
    } elseif {$y <= $::south_ceiling} {
        return south
    } elseif {$x < $::root_x} {
        return band_west
    }
    return band_east
}

proc pin_location {iterm} {
    set box [$iterm getBBox]
    list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Sinks of a net by region, with the sum of their places for the centroid.
proc sinks_by_region {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [pin_location $iterm] x y
        set region [clock_region $x $y]
        dict lappend found $region $iterm
    }
    return $found
}

proc centroid {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [pin_location $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
}

proc hang_region {net region iterms cell location prefix} {
    set pins [lmap iterm $iterms {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
    set buffer [insert_buffer -buffer_cell $cell -load_pins $pins -location $location \
        -buffer_name ${prefix}_$region -net_name ${prefix}_$region]
    set inst [[ord::get_db_block] findInst [get_full_name $buffer]]
    list $inst [[$inst findITerm X] getNet]
}

# A clock gate whose registers lie in more than one region, such as the
# MBIST gate with a collar beside every SRAM, stays on the root net. Its own
# net is split by region below, and its tree starts at the root, like the
# region trees, rather than at the end of a region tree.
set spread_gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    if {[dict size [sinks_by_region [[$inst findITerm GCLK] getNet]]] > 1} {
        lappend spread_gates $inst
    }
}
set root_sinks [sinks_by_region [$block findNet $root_net]]
foreach gate $spread_gates {
    set clock_pin [$gate findITerm CLK]
    dict for {region iterms} $root_sinks {
        dict set root_sinks $region [lsearch -all -inline -not -exact $iterms $clock_pin]
    }
}

set region_places [dict create \
    north [list $root_x $north_middle] \
    south [list $root_x $south_middle]]
set region_cells {}
set region_nets {}
dict for {region iterms} $root_sinks {
    set place [expr {[dict exists $region_places $region] ? [dict get $region_places $region] : [centroid $iterms]}]
    lassign [hang_region [$block findNet $root_net] $region $iterms $trunk_buffer $place clock_region] inst net
    dict set region_cells $region $inst
    lappend region_nets [$net getName]
    puts [format "clock tree: region %s, %d sinks, buffer at (%.0f %.0f)" $region [llength $iterms] {*}$place]
}
assign_ndr -ndr clock_trunk -net $root_net

set gated_nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && $inst ni $spread_gates} {
        lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
set spread_nets {}
set spread_cells {}
foreach gate $spread_gates {
    # The gate moves to the root, so that its region nets start where the
    # region trees start, and a trunk buffer beside it drives them, since the
    # gate's own drive is weak. Its enable has the whole cycle to get there.
    $gate setLocation [ord::microns_to_dbu $root_x] [ord::microns_to_dbu [expr {$centre_y + 10}]]
    $gate setPlacementStatus PLACED
    set cell [insert_buffer -buffer_cell $trunk_buffer -net [[[$gate findITerm GCLK] getNet] getName] \
        -location [list [expr {$root_x + 10}] [expr {$centre_y + 10}]] \
        -buffer_name clock_spread -net_name clock_spread]
    set net [[[$block findInst [get_full_name $cell]] findITerm X] getNet]
    dict for {region iterms} [sinks_by_region $net] {
        set place [expr {[dict exists $region_places $region] ? [dict get $region_places $region] : [centroid $iterms]}]
        lassign [hang_region $net $region $iterms $leaf_buffer $place clock_gated] cell region_net
        lappend spread_nets [$region_net getName]
        dict set spread_cells gated_$region $cell
    }
}
detailed_placement
foreach inst [dict values $region_cells] {
    $inst setPlacementStatus FIRM
}

# TREES
# Trees behind the clock gates and the ring clock mux are built first, so
# that each region tree, built last, balances against their insertion delay.
set branch_nets $gated_nets
foreach inst [$block getInsts] {
    if {[string match u_ring_clock_mux.* [$inst getName]]} {
        lappend branch_nets [[[$inst findITerm X] getNet] getName]
    }
}
lappend branch_nets [[[$block findBTerm tck] getNet] getName]
clock_tree_synthesis -clk_nets $branch_nets -root_buf $leaf_buffer \
    -buf_list $tree_buffers -sink_clustering_size 8 -max_skew $tree_skew
clock_tree_synthesis -clk_nets [lmap inst [dict values $region_cells] {[[$inst findITerm X] getNet] getName}] \
    -root_buf $leaf_buffer -buf_list $tree_buffers -sink_clustering_size 8 -max_skew $tree_skew
clock_tree_synthesis -clk_nets $spread_nets -root_buf $leaf_buffer \
    -buf_list $tree_buffers -sink_clustering_size 8 -max_skew $tree_skew
# CONSTRAINTS AFTER THE TREE
# Port budgets now count from the mean arrival at the registers.
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
estimate_parasitics -placement

# REGION BALANCE
# Each region's tree is built alone, so the regions come out with different
# insertion delays. Buffers go in ahead of the earlier regions' buffers, one
# at a time, until each region's mean is within half a stage of the latest.
# The MBIST gate's region buffers are balanced in the same way. A region's
# registers are those below its buffer, and its mean is taken over every
# eighth of them.
proc registers_below {inst} {
    set found {}
    set queue [list $inst]
    while {[llength $queue]} {
        set queue [lassign $queue cell]
        foreach iterm [$cell getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                set other [$load getInst]
                set master [$other getMaster]
                if {[$master isBlock]} continue
                if {[$master getName] eq "sg13g2_slgcp_1" || ![$master isSequential]} {
                    lappend queue $other
                } elseif {[[$load getMTerm] getSigType] eq "CLOCK"} {
                    lappend found "[$other getName]/[[$load getMTerm] getName]"
                }
            }
        }
    }
    return $found
}

proc mean_arrival {pins} {
    set sum 0.0
    set count 0
    foreach name $pins {
        with_output_to_variable text [list report_arrival -scene slow -digits 6 [get_pins $name]]
        if {[regexp -line {^\(clk \^\) r (\S+):(\S+) } $text -> early late]} {
            set sum [expr {$sum + ($early + $late) / 2}]
            incr count
        }
    }
    expr {$count ? $sum / $count : 0.0}
}

set balance_heads [dict merge $region_cells $spread_cells]
set region_samples {}
dict for {region inst} $balance_heads {
    set pins [registers_below $inst]
    set sample {}
    for {set index 0} {$index < [llength $pins]} {incr index 8} {
        lappend sample [lindex $pins $index]
    }
    dict set region_samples $region $sample
    puts "clock tree: region $region, [llength $pins] registers"
}
proc region_means {} {
    set means {}
    dict for {region sample} $::region_samples {
        dict set means $region [mean_arrival $sample]
    }
    return $means
}
set means [region_means]
set latest [tcl::mathfunc::max {*}[lmap region [dict keys $region_cells] {dict get $means $region}]]
puts "clock tree: region means before balance $means"
set balance_cells {}
dict for {region inst} $balance_heads {
    set mean [dict get $means $region]
    set stage_delay $balance_stage
    set stages 0
    set head $inst
    set place [list [ord::dbu_to_microns [lindex [$inst getLocation] 0]] [ord::dbu_to_microns [lindex [$inst getLocation] 1]]]
    while {$stages < $balance_limit && $mean + $stage_delay / 2 < $latest} {
        set cell [insert_buffer -buffer_cell $balance_buffer -load_pins [get_pins "[$head getName]/A"] \
            -location $place -buffer_name clock_balance_${region}_$stages -net_name clock_balance_${region}_$stages]
        set head [$block findInst [get_full_name $cell]]
        lappend balance_cells $head
        detailed_placement
        $head setPlacementStatus FIRM
        estimate_parasitics -placement
        set before $mean
        set mean [mean_arrival [dict get $region_samples $region]]
        set stage_delay [expr {$mean - $before}]
        incr stages
    }
    puts [format "clock tree: region %s, %d balance buffers, mean %.3f ns against %.3f" $region $stages $mean $latest]
}
lappend trunk_cells {*}[dict values $balance_heads] {*}$balance_cells

# INSERTION TRIM
# The tree's depth follows the register count, so the trunk is lengthened at
# the root, one buffer at a time, until the mean insertion at the slow corner
# comes within half a stage of the target. The placement estimate reads the
# tree later than the extraction of the routed layout does, so the trim aims
# that much higher.
proc clock_figures {} {
    set arrivals [dict get [::clock_arrival::sinks clk] slow]
    set latencies [dict values $arrivals]
    list [llength $latencies] [::clock_arrival::mean $arrivals] \
        [expr {[tcl::mathfunc::max {*}$latencies] - [tcl::mathfunc::min {*}$latencies]}]
}
lassign [clock_figures] registers mean skew
set trims 0
set stage_delay 0.0
set trim_target [expr {$insertion_target + $insertion_estimate_offset}]
while {$trims < $trim_limit && $mean + $stage_delay / 2 < $trim_target} {
    set cell [insert_buffer -buffer_cell $trunk_buffer -net $root_net -location [list $root_x $centre_y] \
        -buffer_name clock_trim_$trims -net_name clock_trim_$trims]
    set inst [$block findInst [get_full_name $cell]]
    assign_ndr -ndr clock_trunk -net $root_net
    set root_net [[[$inst findITerm X] getNet] getName]
    lappend trunk_cells $inst
    detailed_placement
    $inst setPlacementStatus FIRM
    estimate_parasitics -placement
    set before $mean
    lassign [clock_figures] registers mean skew
    set stage_delay [expr {$mean - $before}]
    incr trims
}

# RING CLOCK TAP
# In test mode the ring registers take clk through the ring clock mux, so
# they come a mux and the ring tree later than the leaf that the mux
# hangs on. The mux's clk input moves to the nearby tree net whose arrival,
# with that delay behind it, comes closest below the core mean, and
# buffers ahead of the input make up the rest.
proc pin_arrival {name clock} {
    with_output_to_variable text [list report_arrival -scene slow -digits 6 [get_pins $name]]
    if {![regexp -line "^\\($clock \\^\\) r (\\S+):(\\S+) " $text -> early late]} {
        error "clock tree: no $clock arrival at $name"
    }
    expr {($early + $late) / 2}
}
proc clock_pin_mean {pins clock} {
    set sum 0.0
    foreach name $pins {
        set sum [expr {$sum + [pin_arrival $name $clock]}]
    }
    expr {$sum / [llength $pins]}
}
set ring_mux [lindex [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] u_ring_clock_mux.*] 0]
set ring_mux [$block findInst $ring_mux]
set ring_input "[$ring_mux getName]/A1"
set ring_pins [registers_below $ring_mux]
set core_mean [::clock_arrival::mean [dict get [::clock_arrival::sinks clk] slow]]
set behind [expr {[clock_pin_mean $ring_pins clk_ring_mux] - [pin_arrival $ring_input clk]}]
set wanted [expr {$core_mean - $behind}]
lassign [$ring_mux getLocation] mux_x mux_y
set best_net ""
set best_arrival -1.0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $tree_buffers && $master ne $trunk_buffer} continue
    lassign [$inst getLocation] x y
    if {hypot($x - $mux_x, $y - $mux_y) > [ord::microns_to_dbu $ring_tap_reach]} continue
    set output "[$inst getName]/X"
    if {[catch {pin_arrival $output clk} arrival] || $arrival > $wanted || $arrival <= $best_arrival} continue
    set best_net [[$inst findITerm X] getNet]
    set best_arrival $arrival
}
if {$best_net eq ""} {
    error "clock tree: no clk net within $ring_tap_reach um of the ring clock mux arrives before $wanted ns"
}
set mux_input [$ring_mux findITerm A1]
$mux_input disconnect
$mux_input connect $best_net
estimate_parasitics -placement
set ring_mean [clock_pin_mean $ring_pins clk_ring_mux]
set ring_stages 0
set stage_delay $balance_stage
set place [list [ord::dbu_to_microns $mux_x] [ord::dbu_to_microns $mux_y]]
while {$ring_stages < $balance_limit && $ring_mean + $stage_delay / 2 < $core_mean} {
    set cell [insert_buffer -buffer_cell $balance_buffer -load_pins [get_pins $ring_input] -location $place \
        -buffer_name clock_ring_tap_$ring_stages -net_name clock_ring_tap_$ring_stages]
    set inst [$block findInst [get_full_name $cell]]
    lappend trunk_cells $inst
    detailed_placement
    $inst setPlacementStatus FIRM
    estimate_parasitics -placement
    set before $ring_mean
    set ring_mean [clock_pin_mean $ring_pins clk_ring_mux]
    set stage_delay [expr {$ring_mean - $before}]
    incr ring_stages
}
puts [format "clock tree: ring clock mux on %s (%.3f ns), %d buffers, ring mean %.3f ns against core %.3f" \
    [$best_net getName] $best_arrival $ring_stages $ring_mean $core_mean]

set_dont_touch [lmap inst $trunk_cells {$inst getName}]

# TREE FIGURES
set report [open $report_dir/clock_tree.txt w]
puts $report [format "clk registers %d, mean insertion %.3f ns, skew %.3f ns (slow corner, placement estimate), %d trim buffers" \
    $registers $mean $skew $trims]
puts $report [format "trim target %.2f ns: the insertion target and %.2f ns by which the estimate reads above the routed extraction" \
    $trim_target $insertion_estimate_offset]
puts $report [format "targets: insertion %.1f +- %.1f ns, skew at most %.1f ns" \
    $insertion_target $insertion_tolerance $clock_skew_target]

# The ten earliest and ten latest registers, with the region buffer that
# each hangs on, at the slow corner.
set branch_of {}
dict for {region inst} $balance_heads {
    foreach name [registers_below $inst] {
        dict set branch_of [string map {\\ {}} $name] $region
    }
}
foreach name [registers_below $ring_mux] {
    dict set branch_of [string map {\\ {}} $name] ring
}
set ranked {}
dict for {pin time} [dict get [::clock_arrival::sinks clk] slow] {
    set name [get_full_name $pin]
    lappend ranked [list $time $name [expr {[dict exists $branch_of $name] ? [dict get $branch_of $name] : "root"}]]
}
set ranked [lsort -real -index 0 $ranked]
foreach {title part} [list earliest [lrange $ranked 0 9] latest [lrange $ranked end-9 end]] {
    puts $report "$title registers:"
    foreach entry $part {
        puts $report [format "  %.3f ns  %-12s %s" {*}$entry]
    }
}
close $report
report_clock_skew >> $report_dir/clock_tree.txt

# REPAIR
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_worst_slack -max > $report_dir/cts.txt
report_worst_slack -min >> $report_dir/cts.txt
report_tns >> $report_dir/cts.txt
report_checks -path_delay max -group_path_count 5 -format end >> $report_dir/cts.txt
report_checks -path_delay min -group_path_count 5 -format end >> $report_dir/cts.txt

write_db $::env(FLOW_OUT)
