source flow/fill_rules.tcl
source flow/settings.tcl
set_thread_count $::env(FLOW_THREADS)
read_db $::env(FLOW_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set eco_name [expr {[info exists ::env(ECO_NAME)] ? $::env(ECO_NAME) : "refill"}]
if {[llength [$block getFills]] > 0} {
    error "$eco_name: $::env(FLOW_IN) already has [llength [$block getFills]] fill shapes"
}
set report_dir $::env(FLOW_REPORTS)
file mkdir $report_dir
set start [clock milliseconds]
set saved_fill [file rootname $::env(FLOW_IN)].fill.tsv
set changes [file rootname $::env(FLOW_IN)].changes.tsv

# SETTINGS
set tile 50.0                  ;# um, removed shapes of one layer and tile make one window

proc read_rows {path} {
    set file [open $path r]
    set rows [lmap line [split [string trimright [read $file] \n] \n] { split $line \t }]
    close $file
    return $rows
}

proc bin_keys {layer x1 y1 x2 y2} {
    set keys {}
    for {set bx [expr {$x1 / $::bin}]} {$bx <= $x2 / $::bin} {incr bx} {
        for {set by [expr {$y1 / $::bin}]} {$by <= $y2 / $::bin} {incr by} {
            lappend keys "$layer $bx $by"
        }
    }
    return $keys
}

# NEW METAL
# Each new wire and cell shape with the space that fill keeps to it: the
# rules' space to other metal, and the wider space to clock wires. A shape
# goes into every bin that its space reaches.
set bin [expr {round($tile * $dbu)}]
set near {}
set change_count 0
foreach row [read_rows $changes] {
    lassign $row kind layer x1 y1 x2 y2
    if {![dict exists $fill_shapes $layer]} {
        continue
    }
    if {[string match TopMetal* $layer]} {
        set space $top_fill_space
    } elseif {$kind eq "clock"} {
        set space $clock_fill_space
    } else {
        set space $signal_fill_space
    }
    set margin [expr {round($space * $dbu)}]
    foreach key [bin_keys $layer [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]] {
        dict lappend near $key [list $x1 $y1 $x2 $y2 $margin]
    }
    incr change_count
}
puts "$eco_name: $change_count new wire and cell shapes"

# A fill shape clashes with new metal that lies closer than its space, as
# the rules measure it, corner to corner too. Returns the first such shape.
proc clash {layer x1 y1 x2 y2} {
    foreach key [bin_keys $layer $x1 $y1 $x2 $y2] {
        if {![dict exists $::near $key]} {
            continue
        }
        foreach shape [dict get $::near $key] {
            lassign $shape sx1 sy1 sx2 sy2 margin
            set dx [expr {max(0, $sx1 - $x2, $x1 - $sx2)}]
            set dy [expr {max(0, $sy1 - $y2, $y1 - $sy2)}]
            if {$dx * $dx + $dy * $dy < $margin * $margin} {
                return $shape
            }
        }
    }
    return ""
}

# FILL BACK
# Saved shapes that keep their space go back as they were. The others are
# gathered by layer and tile into the windows that are filled again.
set saved {}
set removed {}
set windows {}
dict for {layer shapes} $fill_shapes {
    dict set saved $layer 0
    dict set removed $layer 0
}
foreach row [read_rows $saved_fill] {
    lassign $row layer x1 y1 x2 y2 opc mask
    dict incr saved $layer
    if {[clash $layer $x1 $y1 $x2 $y2] ne ""} {
        dict incr removed $layer
        set key "$layer [expr {($x1 + $x2) / 2 / $bin}] [expr {($y1 + $y2) / 2 / $bin}]"
        if {[dict exists $windows $key]} {
            lassign [dict get $windows $key] wx1 wy1 wx2 wy2
            dict set windows $key [list [expr {min($wx1, $x1)}] [expr {min($wy1, $y1)}] \
                [expr {max($wx2, $x2)}] [expr {max($wy2, $y2)}]]
        } else {
            dict set windows $key [list $x1 $y1 $x2 $y2]
        }
        continue
    }
    odb::dbFill_create $block $opc $mask [$tech findLayer $layer] $x1 $y1 $x2 $y2
}

# REFILL
# density_fill with the release's rules for that layer alone, over each
# window, with the SRAM and clock keep-outs in place. It keeps its space to
# the fill that stayed.
set keepout [add_fill_keepouts $block]
set layers_refilled [lsort -unique [lmap key [dict keys $windows] { lindex $key 0 }]]
foreach layer $layers_refilled {
    set rules_path [file rootname $::env(FLOW_OUT)].$layer.fill.json
    write_fill_rules $rules_path [list $layer]
    dict for {key box} $windows {
        if {[lindex $key 0] ne $layer} {
            continue
        }
        density_fill -rules $rules_path -area [lmap value $box { expr {$value / double($dbu)} }]
    }
}
odb::dbNet_destroy $keepout

# CHECK AND REPORT
# No fill shape may leave the die or come within its space of the new metal.
set die [$block getDieArea]
set count {}
set area {}
dict for {layer shapes} $fill_shapes {
    dict set count $layer 0
    dict set area $layer 0.0
}
set outside 0
set clashing {}
foreach fill [$block getFills] {
    set box [$fill getRect]
    set layer [[$fill getTechLayer] getName]
    dict incr count $layer
    dict set area $layer [expr {[dict get $area $layer] + [$box dx] * double([$box dy]) / ($dbu * $dbu)}]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        incr outside
    }
    set shape [clash $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$shape ne ""} {
        lappend clashing [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] $shape]
    }
}
set die_area [expr {[$die dx] * double([$die dy]) / ($dbu * $dbu)}]
set report [open $report_dir/${eco_name}_fill.txt w]
puts $report [format "%-10s %9s %9s %9s %9s %12s %8s" layer before removed added after um2 "% die"]
dict for {layer shapes} $fill_shapes {
    set kept_layer [expr {[dict get $saved $layer] - [dict get $removed $layer]}]
    puts $report [format "%-10s %9d %9d %9d %9d %12.0f %8.2f" $layer [dict get $saved $layer] [dict get $removed $layer] \
        [expr {[dict get $count $layer] - $kept_layer}] [dict get $count $layer] [dict get $area $layer] \
        [expr {100.0 * [dict get $area $layer] / $die_area}]]
}
puts $report "windows filled again [dict size $windows] ([format %.0f $tile] um tiles)"
puts $report "fill shapes outside the die: $outside"
puts $report "fill shapes within their space of new wires or cells: [llength $clashing]"
foreach entry [lrange $clashing 0 9] {
    puts $report "  $entry"
}
puts $report "fill time: [expr {([clock milliseconds] - $start) / 1000}] s"
close $report
puts [exec cat $report_dir/${eco_name}_fill.txt]
if {$outside > 0 || [llength $clashing] > 0} {
    error "$eco_name: $outside fill shapes leave the die, [llength $clashing] lie within their space of new wires or cells"
}

write_db $::env(FLOW_OUT)
