# Stitches the scan flops into chains by location, after the first global
# placement. Sourced by place.tcl.
source [file join [file dirname [info script]] scan.tcl]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc q_net {block inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $q connect $net
    }
    return $net
}

# A flop whose Q reaches another flop's D, through nothing but buffers and
# inverters, may be a synchronizer's first stage, which must not end a chain.
proc reaches_register {net depth} {
    if {$net eq "NULL" || $depth > 8} { return 0 }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[[$iterm getMTerm] getName] eq "D" && [$master isSequential]} {
            return 1
        }
        if {[regexp {^sg13g2_(buf|dlygate|inv)_} [$master getName]]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [reaches_register [$out getNet] [expr {$depth + 1}]]} {
                    return 1
                }
            }
        }
    }
    return 0
}
proc feeds_register {inst} {
    reaches_register [[$inst findITerm Q] getNet] 0
}

# Cells left driving nothing once a port is taken from them.
proc sweep_driver {block net} {
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0} return
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            sweep_driver $block $input
        }
    }
}

# CHAIN MEMBERS
set scan_masters [dict values $scan_twins]
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} {
        lassign [centre $inst] x y
        lappend flops [list $inst $x $y]
    }
}
set flop_count [llength $flops]
if {$flop_count < $scan_chains} {
    error "scan: $flop_count scan flops for $scan_chains chains"
}

# CHAIN ORDER
# The die is cut into one horizontal band a chain, each with an equal share
# of the flops. A chain runs east through the lower half of its band and back
# west through the upper half, so that both of its ends lie near the west
# edge, where the scan pins are.
set flops [lsort -real -index 2 $flops]
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set size [expr {$flop_count / $scan_chains + ($chain < $flop_count % $scan_chains)}]
    set band [lrange $flops $start [expr {$start + $size - 1}]]
    incr start $size
    set half [expr {$size / 2}]
    set outward [lsort -real -index 1 [lrange $band 0 [expr {$half - 1}]]]
    set homeward [lsort -real -decreasing -index 1 [lrange $band $half end]]
    set order [lmap entry [concat $outward $homeward] {lindex $entry 0}]
    set last [expr {[llength $order] - 1}]
    if {[feeds_register [lindex $order end]]} {
        set tail [lsearch -exact -not -all [lmap flop $order {feeds_register $flop}] 1]
        if {![llength $tail]} {
            error "scan: every flop of chain $chain feeds a register directly"
        }
        set move [lindex $tail end]
        set order [concat [lreplace $order $move $move] [lindex $order $move]]
    }
    lappend chains $order
}

# SCAN PORTS
# Chains take the pin pairs in the order of their bands, south to north.
set pairs {}
for {set index 0} {$index < $scan_chains} {incr index} {
    set pin [lindex [[$block findBTerm "scan_in\[$index\]"] getBPins] 0]
    lappend pairs [list $index [[$pin getBBox] yMin]]
}
set pairs [lsort -integer -index 1 $pairs]

# STITCHING
# Each chain leaves through an AND with test_mode, so that scan_out stays at
# 0 in functional use, as the interface states.
set and_master [[ord::get_db] findMaster sg13g2_and2_1]
set test_mode_net [port_net $block test_mode]
set lengths {}
foreach order $chains pair $pairs {
    set index [lindex $pair 0]
    set previous [port_net $block "scan_in\[$index\]"]
    foreach flop $order {
        [$flop findITerm SCD] connect $previous
        set previous [q_net $block $flop]
    }

    set gate [odb::dbInst_create $block $and_master "scan_out_gate_$index"]
    lassign [centre [lindex $order end]] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $test_mode_net
    set gated [odb::dbNet_create $block "scan_out_gated_$index"]
    [$gate findITerm X] connect $gated

    set out [$block findBTerm "scan_out\[$index\]"]
    set tied [$out getNet]
    $out disconnect
    $out connect $gated
    if {$tied ne "NULL"} {
        sweep_driver $block $tied
    }
    lappend lengths [llength $order]
}
puts "scan: $scan_chains chains of [join $lengths {, }] flops"
