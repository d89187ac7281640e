# Puts the ECO's new flops on the scan chains. Sourced by functional_eco.tcl
# once the plan has made its cells, with eco_cell already giving each new
# flop its scan twin.

proc scan_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The next SCD pin, or the scan-out gate's input, that a chain net reaches
# through buffers, inverters and delay cells. Timing repair put pairs of
# inverters behind some flops.
proc scan_successor {net depth} {
    if {$net eq "NULL" || $depth > 8} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD" || ($pin eq "A" && [string match scan_out_gate_* [[$iterm getInst] getName]])} {
            return $iterm
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^sg13g2_(buf_|inv_|dlygate)} [[$inst getMaster] getName]]} continue
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal]} {
                set found [scan_successor [$out getNet] [expr {$depth + 1}]]
                if {$found ne ""} {
                    return $found
                }
            }
        }
    }
    return ""
}

# NEW FLOPS
# None may be clocked from tck, whose registers stay off the chains.
set tap_registers [clocked_from $block tck]
foreach name $new_flops {
    if {[dict exists $tap_registers $name]} {
        error "scan: new flop $name is clocked from tck"
    }
}

# CHAINS
# Each chain is traced from its scan_in port to its scan-out gate, as a list
# of flops in shift order.
set chains {}
for {set index 0} {$index < $scan_chains} {incr index} {
    set members {}
    set net [port_net $block "scan_in\[$index\]"]
    while 1 {
        set successor [scan_successor $net 0]
        if {$successor eq ""} {
            error "scan: chain $index ends without its scan-out gate after [llength $members] flops"
        }
        set inst [$successor getInst]
        if {[[$successor getMTerm] getName] ne "SCD"} {
            if {[$inst getName] ne "scan_out_gate_$index"} {
                error "scan: chain $index reaches [$inst getName]"
            }
            break
        }
        lappend members $inst
        set net [[$inst findITerm Q] getNet]
    }
    lappend chains $members
}
set lengths_before [lmap members $chains {llength $members}]

# SHARES
# The chains must stay within one flop of each other, so each takes at
# least its share of the new flops less one and at most its share.
set total [expr {[tcl::mathop::+ {*}$lengths_before] + [llength $new_flops]}]
set longest [expr {($total + $scan_chains - 1) / $scan_chains}]
set shortest [expr {$total / $scan_chains}]
set floor {}
set ceiling {}
foreach length $lengths_before {
    if {$length > $longest} {
        error "scan: a chain of $length flops is longer than the $longest that balance allows"
    }
    lappend floor [expr {max(0, $shortest - $length)}]
    lappend ceiling [expr {$longest - $length}]
}
set room [tcl::mathop::+ {*}$ceiling]
if {$room < [llength $new_flops] || [tcl::mathop::+ {*}$floor] > [llength $new_flops]} {
    error "scan: [llength $new_flops] new flops cannot balance chains of $lengths_before"
}

# ASSIGNMENT
# Pairs of new flop and chain are taken nearest first. A pair is refused
# when its chain is full, or when it would leave too few flops for the
# chains still below their share.
set pairs {}
foreach name $new_flops {
    lassign [scan_centre [$block findInst $name]] x y
    for {set index 0} {$index < $scan_chains} {incr index} {
        set best {}
        foreach inst [lrange [lindex $chains $index] 0 end-1] {
            lassign [scan_centre $inst] cx cy
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$best eq "" || $distance < $best} {
                set best $distance
            }
        }
        lappend pairs [list $name $index $best]
    }
}
set taken [lrepeat $scan_chains 0]
set chain_of {}
foreach pair [lsort -integer -index 2 $pairs] {
    lassign $pair name index distance
    if {[dict exists $chain_of $name] || [lindex $taken $index] >= [lindex $ceiling $index]} continue
    set left [expr {[llength $new_flops] - [dict size $chain_of] - 1}]
    set short 0
    for {set other 0} {$other < $scan_chains} {incr other} {
        set count [lindex $taken $other]
        if {$other == $index} {
            incr count
        }
        incr short [expr {max(0, [lindex $floor $other] - $count)}]
    }
    if {$short > $left} continue
    dict set chain_of $name $index
    lset taken $index [expr {[lindex $taken $index] + 1}]
}
if {[dict size $chain_of] != [llength $new_flops]} {
    error "scan: only [dict size $chain_of] of [llength $new_flops] new flops found a chain"
}

# INSERTION
# A new flop goes in after the nearest flop of its chain that is not the
# last, so that no chain ends on a new flop. It takes that flop's scan
# enable and the net that fed the next flop's SCD, and its Q feeds that SCD.
foreach name $new_flops {
    set flop [$block findInst $name]
    set index [dict get $chain_of $name]
    set members [lindex $chains $index]
    lassign [scan_centre $flop] x y
    set position -1
    set best {}
    for {set k 0} {$k < [llength $members] - 1} {incr k} {
        lassign [scan_centre [lindex $members $k]] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set position $k
        }
    }
    set previous [lindex $members $position]
    set next [lindex $members [expr {$position + 1}]]

    set enable [[$previous findITerm SCE] getNet]
    [$flop findITerm SCE] connect $enable
    lappend touched_nets $enable

    set scan_data [$next findITerm SCD]
    set feed [$scan_data getNet]
    $scan_data disconnect
    [$flop findITerm SCD] connect $feed
    set q [[$flop findITerm Q] getNet]
    if {$q eq "NULL"} {
        set q [odb::dbNet_create $block "${name}_scan_q"]
        [$flop findITerm Q] connect $q
        lappend new_nets [$q getName]
    }
    $scan_data connect $q
    lappend touched_nets $feed $q

    lset chains $index [linsert $members [expr {$position + 1}] $flop]
    puts [format "scan: %s into chain %d after %s, %.1f um away" $name $index [$previous getName] \
        [expr {$best / 1000.0}]]
}

set lengths_after [lmap members $chains {llength $members}]
puts "scan: chains of [join $lengths_before {, }] flops become [join $lengths_after {, }]"
set report [open $report_dir/eco_scan.txt w]
puts $report "scan_chains [join $lengths_after { }]"
close $report
