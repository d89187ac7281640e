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

# TREES
# Trees behind the clock gates and the ring clock mux are built first, so
# that the root tree, built last, balances against their insertion delay.
# Trunk nets stay as built.
set branch_nets {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_slgcp_1"} {
        lappend branch_nets [[[$inst findITerm GCLK] getNet] getName]
    } elseif {[string match u_ring_clock_mux.* [$inst getName]]} {
        lappend branch_nets [[[$inst findITerm X] getNet] getName]
    }
}
lappend branch_nets [[[$block findBTerm tck] getNet] getName]
clock_tree_synthesis -clk_nets $branch_nets -root_buf $leaf_buffer \
    -buf_list $tree_buffers -sink_clustering_size 8 -max_skew $tree_skew
clock_tree_synthesis -clk_nets [list $root_net] -root_buf $leaf_buffer \
    -buf_list $tree_buffers -sink_clustering_size 8 -max_skew $tree_skew
# CONSTRAINTS AFTER THE TREE
# Port budgets now count from the mean arrival at the registers.
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
estimate_parasitics -placement

# INSERTION TRIM
# The tree's depth follows the register count, so the trunk is lengthened at
# the root, one buffer at a time, until the mean insertion at the slow corner
# comes within half a stage of the target.
proc clock_figures {} {
    set arrivals [dict get [::clock_arrival::sinks clk] slow]
    set latencies [dict values $arrivals]
    list [llength $latencies] [::clock_arrival::mean $arrivals] \
        [expr {[tcl::mathfunc::max {*}$latencies] - [tcl::mathfunc::min {*}$latencies]}]
}
lassign [clock_figures] registers mean skew
set trims 0
set stage_delay 0.0
while {$trims < $trim_limit && $mean + $stage_delay / 2 < $insertion_target} {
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

set_dont_touch [lmap inst $trunk_cells {$inst getName}]

# TREE FIGURES
set report [open $report_dir/clock_tree.txt w]
puts $report [format "clk registers %d, mean insertion %.3f ns, skew %.3f ns (slow corner), %d trim buffers" \
    $registers $mean $skew $trims]
puts $report [format "targets: insertion %.1f +- %.1f ns, skew at most %.1f ns" \
    $insertion_target $insertion_tolerance $clock_skew_target]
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
