source flow/settings.tcl

# BAR
# The specification's 62% within 2 points holds from RTL freeze on. Until then
# UTILIZATION_BAR (low and high, in percent) may name a looser one.
set bar [split [expr {[info exists ::env(UTILIZATION_BAR)] ? $::env(UTILIZATION_BAR) : "60:64"}] ":"]
if {[llength $bar] != 2 || ![string is double -strict [lindex $bar 0]] || ![string is double -strict [lindex $bar 1]]} {
    puts "UTILIZATION FAIL: UTILIZATION_BAR is '$::env(UTILIZATION_BAR)', not LOW:HIGH"
    exit 1
}
lassign $bar bar_low bar_high

# DESIGN
set layout $::env(CHECK_IN)
if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    read_lef [kit_view lef sg13g2_tech.lef]
    read_lef [kit_view lef sg13g2_stdcell.lef]
    foreach master $sram_masters {
        read_lef [kit_view lef $master.lef]
    }
    read_def $layout
}
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
    puts "UTILIZATION FAIL: no design in $layout"
    exit 1
}

proc um2 {dbu2} {
    set unit [[ord::get_db_block] getDbUnitsPerMicron]
    expr {double($dbu2) / $unit / $unit}
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
    expr {$dx > 0 && $dy > 0 ? wide($dx) * $dy : 0}
}

proc box_of {box} {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# The core is drawn as large as the die, but a DEF carries only the die and
# the rows, and the rows leave out the die edges.
set core [box_of [$block getDieArea]]
lassign $core core_x0 core_y0 core_x1 core_y1

# INSTANCES
# Fill and decap (CORE_SPACER) are left out, every other cell counts.
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros [box_of [$inst getBBox]]
    } elseif {[$master getType] ne "CORE_SPACER"} {
        if {![$inst isPlaced]} {
            puts "UTILIZATION FAIL: [$inst getName] is not placed"
            exit 1
        }
        lappend cells [box_of [$inst getBBox]]
    }
}
if {![llength $macros] || ![llength $cells]} {
    puts "UTILIZATION FAIL: [llength $macros] macros and [llength $cells] cells in $layout"
    exit 1
}

# MACRO ROWS
# The outer rows touch the south and north core edges. Each inner row is the
# nearest row of macros towards the centre that shares columns with its
# outer row.
proc shares_columns {box row} {
    foreach other $row {
        if {[lindex $box 2] > [lindex $other 0] && [lindex $other 2] > [lindex $box 0]} {
            return 1
        }
    }
    return 0
}
set south_outer {}
set north_outer {}
foreach box $macros {
    if {[lindex $box 1] == $core_y0} { lappend south_outer $box }
    if {[lindex $box 3] == $core_y1} { lappend north_outer $box }
}
if {![llength $south_outer] || ![llength $north_outer]} {
    puts "UTILIZATION FAIL: no macro row on the [expr {[llength $south_outer] ? {north} : {south}}] core edge"
    exit 1
}
set south_outer_top [tcl::mathfunc::max {*}[lmap box $south_outer {lindex $box 3}]]
set north_outer_bottom [tcl::mathfunc::min {*}[lmap box $north_outer {lindex $box 1}]]
set south_inner_bottom $core_y1
set north_inner_top $core_y0
foreach box $macros {
    lassign $box x0 y0 x1 y1
    if {$y0 >= $south_outer_top && [shares_columns $box $south_outer]} {
        set south_inner_bottom [expr {min($south_inner_bottom, $y0)}]
    }
    if {$y1 <= $north_outer_bottom && [shares_columns $box $north_outer]} {
        set north_inner_top [expr {max($north_inner_top, $y1)}]
    }
}
set south_inner {}
set north_inner {}
foreach box $macros {
    if {[lindex $box 1] == $south_inner_bottom} { lappend south_inner $box }
    if {[lindex $box 3] == $north_inner_top} { lappend north_inner $box }
}
if {![llength $south_inner] || ![llength $north_inner] || $north_inner_top >= $north_outer_bottom
    || $south_inner_bottom <= $south_outer_top} {
    puts "UTILIZATION FAIL: no inner macro row found in the [expr {[llength $south_inner] ? {north} : {south}}]"
    exit 1
}
set south_inner_top [tcl::mathfunc::max {*}[lmap box $south_inner {lindex $box 3}]]
set north_inner_bottom [tcl::mathfunc::min {*}[lmap box $north_inner {lindex $box 1}]]

# SPINE
# The widest gap between the columns of the four rows.
set row_macros [concat $south_outer $south_inner $north_inner $north_outer]
set spans [lsort -integer -index 0 [lmap box $row_macros {list [lindex $box 0] [lindex $box 2]}]]
set reach [lindex $spans 0 1]
set spine {}
foreach span [lrange $spans 1 end] {
    lassign $span x0 x1
    if {$x0 > $reach && ($spine eq "" || $x0 - $reach > [lindex $spine 1] - [lindex $spine 0])} {
        set spine [list $reach $x0]
    }
    set reach [expr {max($reach, $x1)}]
}
if {$spine eq ""} {
    puts "UTILIZATION FAIL: the macro rows leave no spine"
    exit 1
}
lassign $spine spine_x0 spine_x1
set west_x0 [tcl::mathfunc::min {*}[lmap box $row_macros {lindex $box 0}]]
set east_x1 [tcl::mathfunc::max {*}[lmap box $row_macros {lindex $box 2}]]

# REGIONS
set regions [list \
    "north-west channel" [list $west_x0 $north_inner_top $spine_x0 $north_outer_bottom] \
    "north-east channel" [list $spine_x1 $north_inner_top $east_x1 $north_outer_bottom] \
    "south-west channel" [list $west_x0 $south_outer_top $spine_x0 $south_inner_bottom] \
    "south-east channel" [list $spine_x1 $south_outer_top $east_x1 $south_inner_bottom] \
    "middle band" [list $core_x0 $south_inner_top $core_x1 $north_inner_bottom]]

# The map channel lies between two middle band macros of the same columns.
set band [lindex $regions end]
set band_macros {}
foreach box $macros {
    if {[overlap $box $band] > 0} { lappend band_macros $box }
}
foreach low $band_macros {
    foreach high $band_macros {
        if {[lindex $low 0] == [lindex $high 0] && [lindex $low 2] == [lindex $high 2]
            && [lindex $high 1] > [lindex $low 3]} {
            lappend regions "map channel (in the band)" [list [lindex $low 0] [lindex $low 3] [lindex $low 2] [lindex $high 1]]
        }
    }
}

# AREAS
proc region_figures {box} {
    set area [expr {wide([lindex $box 2] - [lindex $box 0]) * ([lindex $box 3] - [lindex $box 1])}]
    set blocked 0
    foreach macro $::macros {
        incr blocked [overlap $macro $box]
    }
    set used 0
    foreach cell $::cells {
        incr used [overlap $cell $box]
    }
    list [um2 $area] [um2 [expr {$area - $blocked}]] [um2 $used]
}

set core_area [um2 [expr {wide($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]]
set macro_area 0.0
foreach box $macros {
    set macro_area [expr {$macro_area + [um2 [overlap $box $core]]}]
}
set cell_area 0.0
foreach box $cells {
    set cell_area [expr {$cell_area + [um2 [overlap $box $core]]}]
}

puts "Utilization of $layout"
puts ""
puts [format "%-28s %10s %10s %10s %8s" Region "Area mm2" "Free mm2" "Cells mm2" Density]
set counted_free 0.0
set counted_cells 0.0
foreach {name box} $regions {
    lassign [region_figures $box] area free used
    if {![string match "*(in the band)" $name]} {
        set counted_free [expr {$counted_free + $free}]
        set counted_cells [expr {$counted_cells + $used}]
    }
    puts [format "%-28s %10.3f %10.3f %10.3f %7.1f%%" $name [expr {$area / 1e6}] [expr {$free / 1e6}] \
        [expr {$used / 1e6}] [expr {$free > 0 ? 100.0 * $used / $free : 0.0}]]
}
set rest_free [expr {$core_area - $macro_area - $counted_free}]
set rest_cells [expr {max(0.0, $cell_area - $counted_cells)}]
puts [format "%-28s %10s %10.3f %10.3f %7.1f%%" "spines, west channel, gaps" "" [expr {$rest_free / 1e6}] \
    [expr {$rest_cells / 1e6}] [expr {$rest_free > 0 ? 100.0 * $rest_cells / $rest_free : 0.0}]]
puts ""

# CORE
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "core %.3f mm2, macros %.3f mm2 (%d), cells %.3f mm2 (%d)" [expr {$core_area / 1e6}] \
    [expr {$macro_area / 1e6}] [llength $macros] [expr {$cell_area / 1e6}] [llength $cells]]
set verdict [expr {$utilization >= $bar_low && $utilization <= $bar_high ? "PASS" : "FAIL"}]
puts [format "UTILIZATION %s: core %.1f%%, bar %.1f%% to %.1f%%" $verdict $utilization $bar_low $bar_high]
if {$verdict ne "PASS"} {
    exit 1
}
