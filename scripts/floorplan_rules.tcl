source flow/settings.tcl
set utilization_limit 64.0     ;# 62% within 2 points, of the routed core
set soft_blockage_fill 10.0    ;# percent of a soft blockage that repair may fill
set placement_share 95.0       ;# percent of a unit's registers that must sit in its place
set arbiter_reach 600.0        ;# from the core centre, east or west

read_lef [kit_view lef sg13g2_tech.lef]
read_lef [kit_view lef sg13g2_stdcell.lef]
foreach master $sram_masters {
    read_lef [kit_view lef $master.lef]
}
read_def $::env(FLOW_IN)
set block [ord::get_db_block]
set failures 0

# A failing case may change the database here, before the rules.
if {[info exists ::env(RULES_EDIT)] && $::env(RULES_EDIT) ne ""} {
    source $::env(RULES_EDIT)
}

proc rule {name ok text} {
    if {$ok} {
        puts "PASS $name: $text"
    } else {
        puts "FAIL $name: $text"
        incr ::failures
    }
}

proc um {dbu} {
    ord::dbu_to_microns $dbu
}

# Wire shapes of a net as {via level xMin yMin xMax yMax}, the level being
# the routing level of a segment's layer, 0 for a via.
proc wire_boxes {wire} {
    set boxes {}
    set walker [odb::new_dbWirePathItr]
    set path [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    $walker begin $wire
    while {[$walker getNextPath $path]} {
        while {[$walker getNextShape $piece]} {
            set shape [$piece cget -shape]
            set via [$shape isVia]
            set level [expr {$via ? 0 : [[$shape getTechLayer] getRoutingLevel]}]
            lappend boxes [list $via $level [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    odb::delete_dbWirePathItr $walker
    return $boxes
}

proc box_text {box} {
    format "(%.2f %.2f %.2f %.2f)" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# The core is drawn as large as the die, but a DEF carries only the die and
# the rows, and the rows leave out the die edges.
set core [$block getDieArea]
set die [$block getDieArea]
set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL}} {
        set cell_area [expr {$cell_area + $area}]
    }
}

# UTILIZATION
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
rule utilization [expr {$utilization <= $utilization_limit}] \
    [format "%.1f%% of %.0f um2 (cells %.0f, macros %.0f), limit %.0f%%" \
        $utilization $core_area $cell_area $macro_area $utilization_limit]

# MACROS
set tenants [llength [lsearch -all -glob [lmap inst $macros {$inst getName}] *u_rpt_ram.*]]
rule macro_count [expr {$tenants >= 1 && $tenants <= $tenant_slots && [llength $macros] == 2 * $tenants + 3}] \
    "[llength $macros] SRAMs for $tenants tenants"
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    rule macro_inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin]
        && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] "$name [box_text $box]"
    rule macro_fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] \
        "$name is [$inst getPlacementStatus]"
    foreach other $macros {
        if {$other eq $inst} continue
        set them [$other getBBox]
        if {[$box xMax] > [$them xMin] && [$them xMax] > [$box xMin]
            && [$box yMax] > [$them yMin] && [$them yMax] > [$box yMin]} {
            rule macro_overlap 0 "$name overlaps [$other getName]"
        }
    }
}

# MACRO ORIENTATION
# The kit's SRAMs have every signal pin on their bottom edge. R0 turns that
# edge down and MX up; either way it must face cells, not the core edge or
# another macro closer than a routing channel.
foreach inst $macros {
    set name [$inst getName]
    set orient [$inst getOrient]
    set box [$inst getBBox]
    if {$orient ni {R0 MX}} {
        rule macro_orientation 0 "$name is $orient, only R0 and MX keep the pins on a long edge"
        continue
    }
    set pin_y [expr {$orient eq "R0" ? [$box yMin] : [$box yMax]}]
    set open [expr {$orient eq "R0" ? $pin_y > [$core yMin] : $pin_y < [$core yMax]}]
    foreach other $macros {
        if {$other eq $inst} continue
        set them [$other getBBox]
        if {[$them xMax] <= [$box xMin] || [$them xMin] >= [$box xMax]} continue
        set gap [expr {$orient eq "R0" ? $pin_y - [$them yMax] : [$them yMin] - $pin_y}]
        if {$gap >= 0 && $gap < [ord::microns_to_dbu $soft_gap_limit]} {
            set open 0
        }
    }
    rule macro_orientation $open "$name $orient, pins at y [format %.2f [um $pin_y]]"
}

# KEEP-OUTS
# Every gap under the limit between two macros is under a soft blockage.
set blockages [lmap blockage [$block getBlockages] {
    expr {[$blockage isSoft] ? [$blockage getBBox] : [continue]}
}]
proc covered {blockages x0 y0 x1 y1} {
    foreach box $blockages {
        if {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1} {
            return 1
        }
    }
    return 0
}
set limit [ord::microns_to_dbu $soft_gap_limit]
set narrow_gaps 0
foreach a $macros {
    foreach b $macros {
        if {$a eq $b} continue
        set one [$a getBBox]
        set two [$b getBBox]
        set gap [expr {[$two xMin] - [$one xMax]}]
        set low [expr {max([$one yMin], [$two yMin])}]
        set high [expr {min([$one yMax], [$two yMax])}]
        if {$gap > 0 && $gap < $limit && $high > $low} {
            incr narrow_gaps
            rule keep_out [covered $blockages [$one xMax] $low [$two xMin] $high] \
                "[format %.1f [um $gap]] um between [$a getName] and [$b getName]"
        }
        set gap [expr {[$two yMin] - [$one yMax]}]
        set low [expr {max([$one xMin], [$two xMin])}]
        set high [expr {min([$one xMax], [$two xMax])}]
        if {$gap > 0 && $gap < $limit && $high > $low} {
            incr narrow_gaps
            rule keep_out [covered $blockages $low [$one yMax] $high [$two yMin]] \
                "[format %.1f [um $gap]] um between [$a getName] and [$b getName]"
        }
    }
}
rule keep_out_count [expr {$narrow_gaps > 0}] "$narrow_gaps macro gaps under [format %.0f $soft_gap_limit] um"
# Repair may still put buffers under a soft blockage, so the rule bounds
# their share of its area.
set blocked_area 0.0
set intruder_area 0.0
foreach blockage $blockages {
    set blocked_area [expr {$blocked_area + [um [$blockage getDX]] * [um [$blockage getDY]]}]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced] || [[$inst getMaster] getType] eq "CORE_SPACER"} continue
    set box [$inst getBBox]
    foreach blockage $blockages {
        set dx [expr {min([$box xMax], [$blockage xMax]) - max([$box xMin], [$blockage xMin])}]
        set dy [expr {min([$box yMax], [$blockage yMax]) - max([$box yMin], [$blockage yMin])}]
        if {$dx > 0 && $dy > 0} {
            set intruder_area [expr {$intruder_area + [um $dx] * [um $dy]}]
        }
    }
}
set blocked_share [expr {$blocked_area > 0 ? 100.0 * $intruder_area / $blocked_area : 0.0}]
rule keep_out_cells [expr {$blocked_share <= $soft_blockage_fill}] \
    [format "cells cover %.1f%% of the soft blockages, limit %.0f%%" $blocked_share $soft_blockage_fill]

# TENANT AND ARBITER PLACEMENT
# The placement regions are gone after global placement, so the rule holds
# the registers themselves: each tenant's in the channel that its SRAM pins
# face, the arbiter's in the middle band near the core centre.
proc share_inside {insts x0 y0 x1 y1} {
    set inside 0
    foreach inst $insts {
        lassign [$inst getLocation] x y
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            incr inside
        }
    }
    expr {[llength $insts] ? 100.0 * $inside / [llength $insts] : 0.0}
}
set registers {}
set tenant_macros {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[regexp {^u_ctx_gen\\?\[(\d+)\\?\]\.} $name -> tenant]} {
        if {[$master isBlock]} {
            dict lappend tenant_macros $tenant $inst
        } elseif {[string match sg13g2_*df* [$master getName]]} {
            dict lappend registers $tenant $inst
        }
    } elseif {[string match u_arbiter.* $name] && [string match sg13g2_*df* [$master getName]]} {
        dict lappend registers arbiter $inst
    }
}
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set channel [ord::microns_to_dbu $logic_channel]
set band_low [$core yMin]
set band_high [$core yMax]
dict for {tenant insts} $tenant_macros {
    set x0 [$core xMax]
    set x1 [$core xMin]
    foreach inst $insts {
        set box [$inst getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        if {[$box yMax] < $centre_y} {
            set band_low [expr {max($band_low, [$box yMax])}]
        } else {
            set band_high [expr {min($band_high, [$box yMin])}]
        }
    }
    if {$x0 < $centre_x} {
        set x0 [$core xMin]
    }
    set box [[lindex $insts 0] getBBox]
    if {[[lindex $insts 0] getOrient] eq "R0"} {
        lassign [list [expr {[$box yMin] - $channel}] [$box yMin]] y0 y1
    } else {
        lassign [list [$box yMax] [expr {[$box yMax] + $channel}]] y0 y1
    }
    set share [share_inside [dict get $registers $tenant] $x0 $y0 $x1 $y1]
    rule tenant_channel [expr {$share >= $placement_share}] \
        [format "tenant %d: %.1f%% of %d registers in its channel (%.0f %.0f %.0f %.0f)" $tenant $share \
            [llength [dict get $registers $tenant]] [um $x0] [um $y0] [um $x1] [um $y1]]
}
set reach [ord::microns_to_dbu $arbiter_reach]
set share [share_inside [dict get $registers arbiter] [expr {$centre_x - $reach}] $band_low \
    [expr {$centre_x + $reach}] $band_high]
rule arbiter_centre [expr {$share >= $placement_share}] \
    [format "%.1f%% of %d arbiter registers in the middle band within %.0f um of the centre" \
        $share [llength [dict get $registers arbiter]] $arbiter_reach]

# PIN SIDES
proc pin_side {block bterm} {
    set pin [lindex [$bterm getBPins] 0]
    if {$pin eq ""} { return {none none} }
    set box [lindex [$pin getBoxes] 0]
    set die [$block getDieArea]
    set layer [[$box getTechLayer] getName]
    if {[$box xMax] >= [$die xMax]} { return [list east $layer [$box yMin]] }
    if {[$box xMin] <= [$die xMin]} { return [list west $layer [$box yMin]] }
    if {[$box yMin] <= [$die yMin]} { return [list south $layer [$box xMin]] }
    if {[$box yMax] >= [$die yMax]} { return [list north $layer [$box xMin]] }
    return [list inside $layer 0]
}
set wrong {}
set signal_ports 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr signal_ports
    lassign [pin_side $block $bterm] side layer at
    if {[regexp {^(rpt_|map_|frame_sync)} $name]} {
        set want [list east $pin_layer_side]
    } elseif {$name eq "clk"} {
        set want [list south $pin_layer_clock]
        if {[um $at] > $west_channel} {
            lappend wrong "clk at x [format %.1f [um $at]], east of the west channel"
        }
    } else {
        set want [list west $pin_layer_side]
    }
    if {[list $side $layer] ne $want} {
        lappend wrong "$name on $side $layer, not $want"
    }
}
rule pin_sides [expr {$signal_ports > 0 && ![llength $wrong]}] \
    "$signal_ports signal ports; [expr {[llength $wrong] ? [join [lrange $wrong 0 9] {; }] : {all on their planned edge and layer}}]"

# ROUTING LAYERS
set top_signal [lindex [split $signal_layers -] 1]
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $top_signal] getRoutingLevel]
rule routing_layers [expr {$top_level <= [[$tech findLayer Metal5] getRoutingLevel]}] \
    "signals on $signal_layers"
set high_wires 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [wire_boxes $wire] {
        lassign $shape via level
        if {!$via && $level > $top_level} {
            incr high_wires
        }
    }
}
rule routing_wires [expr {$high_wires == 0}] "$high_wires signal wire shapes above $top_signal"

# SUPPLY SHAPES
# The abstract and the chip read the die as the block's boundary, so every
# supply wire and via must lie inside it.
set outside 0
set first_outside ""
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
                || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
                incr outside
                if {$first_outside eq ""} {
                    set first_outside "[$net getName] [box_text $box]"
                }
            }
        }
    }
}
rule supply_inside [expr {$outside == 0}] \
    "$outside supply shapes outside the die[expr {$outside ? ", first $first_outside" : ""}]"

# CLOCK WIRES
# Below the trunk each region has a tree of its own, so no clock wire may
# run over a macro. The trunk nets are left out: they keep to the west
# channel and the middle band by construction. A wire that lands on an SRAM
# clock pin reaches 0.2 um into the macro, so each macro is taken 1 um
# smaller.
set pin_reach [ord::microns_to_dbu 1.0]
set clock_nets 0
set routed_clock_nets 0
set over_macros 0
set first_over ""
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [string match clock_trunk_* [$net getName]]} continue
    incr clock_nets
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr routed_clock_nets
    foreach shape [wire_boxes $wire] {
        lassign $shape via level x0 y0 x1 y1
        foreach inst $macros {
            set box [$inst getBBox]
            if {$x1 > [$box xMin] + $pin_reach && $x0 < [$box xMax] - $pin_reach
                && $y1 > [$box yMin] + $pin_reach && $y0 < [$box yMax] - $pin_reach} {
                incr over_macros
                if {$first_over eq ""} {
                    set first_over "[$net getName] over [$inst getName]"
                }
            }
        }
    }
}
if {$routed_clock_nets} {
    rule clock_wires [expr {$over_macros == 0}] \
        "$over_macros wire shapes of $routed_clock_nets clock nets over macros[expr {$over_macros ? ", first $first_over" : ""}]"
} else {
    rule clock_wires 0 "no routed clock nets among $clock_nets: the rule needs a routed layout"
}

# SCAN CHAINS
# Each chain is traced from scan_in to scan_out through Q, SCD, any buffers
# that repair put between them, and the test_mode gate at its end.
set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        dict set scan_flops [$inst getName] 0
    }
}
# Repair may put buffers, delay cells or pairs of inverters on any of these nets. Pins
# reached through an odd number of inverters come back as inverted.
proc next_pins {net {inverted 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set kind ""
        if {[regexp {^sg13g2_(buf|dlygate[0-9a-z]*|inv)_[0-9]+$} $master -> kind]
            || [string match scan_out_gate_* [$inst getName]]} {
            set flip [expr {$kind eq "inv" ? !$inverted : $inverted}]
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found {*}[next_pins [$out getNet] $flip]
                }
            }
        } else {
            lappend found [list [expr {$inverted ? "inverted" : "iterm"}] $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        lappend found [list [expr {$inverted ? "inverted" : "bterm"}] $bterm]
    }
    return $found
}
proc feeds_register {inst} {
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} { return 0 }
    foreach {kind pin} [concat {*}[next_pins [$q getNet]]] {
        if {$kind eq "iterm" && [[$pin getMTerm] getName] eq "D"
            && [string match sg13g2_*df* [[[$pin getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set head [$block findBTerm "scan_in\[$chain\]"]
    set tail "scan_out\[$chain\]"
    set net [$head getNet]
    set length 0
    set last ""
    set ended ""
    while {$net ne "NULL" && $length <= [dict size $scan_flops]} {
        set step ""
        foreach {kind pin} [concat {*}[next_pins $net]] {
            if {$kind eq "bterm" && [$pin getName] eq $tail} {
                set ended $tail
            } elseif {$kind eq "iterm" && [[$pin getMTerm] getName] eq "SCD"} {
                set step [$pin getInst]
            }
        }
        if {$ended ne "" || $step eq ""} break
        dict incr scan_flops [$step getName]
        set last $step
        incr length
        set net [[$step findITerm Q] getNet]
    }
    lappend lengths $length
    rule scan_chain [expr {$ended eq $tail}] "chain $chain: $length flops from scan_in\[$chain\] to [expr {$ended eq {} ? {a dead end} : $ended}]"
    if {$last ne ""} {
        rule scan_chain_end [expr {![feeds_register $last]}] \
            "chain $chain ends on [$last getName]"
    }
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
rule scan_balance [expr {$spread <= 1}] "chain lengths [join $lengths {, }]"
set unchained [llength [lmap {name count} $scan_flops {expr {$count == 1 ? [continue] : $name}}]]
rule scan_cover [expr {$unchained == 0 && [dict size $scan_flops] > 0}] \
    "[dict size $scan_flops] scan flops, $unchained not in exactly one chain"
set enable_net [[$block findBTerm scan_en] getNet]
set enabled {}
foreach {kind pin} [concat {*}[next_pins $enable_net]] {
    if {$kind eq "iterm" && [[$pin getMTerm] getName] eq "SCE"} {
        dict set enabled [[$pin getInst] getName] 1
    }
}
set unenabled [llength [lmap name [dict keys $scan_flops] {expr {[dict exists $enabled $name] ? [continue] : $name}}]]
rule scan_enable [expr {$unenabled == 0}] "$unenabled scan flops without scan_en on SCE"

puts [expr {$failures ? "FLOORPLAN RULES FAIL: $failures" : "FLOORPLAN RULES PASS"}]
if {$failures} {
    exit 1
}
