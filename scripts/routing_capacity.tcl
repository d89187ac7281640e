source flow/settings.tcl
read_lef [kit_view lef sg13g2_tech.lef]
read_lef [kit_view lef sg13g2_stdcell.lef]
foreach master $sram_masters {
    read_lef [kit_view lef $master.lef]
}
read_def $::env(FLOW_IN)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]

# GCELL GRID
# The router's gcell is 15 Metal3 tracks, as its log gives it.
set gcell [expr {15 * 0.42 * 0 + 15 * 0.48}]
set core [$block getCoreArea]
set columns [expr {int(ceil([ord::dbu_to_microns [$core dx]] / $gcell))}]
set lines [expr {int(ceil([ord::dbu_to_microns [$core dy]] / $gcell))}]

# PINS BY GCELL
# Every signal pin of a standard cell is a Metal1 shape that the router
# reaches by a via to Metal2, and each such via takes one Metal2 track out of
# use across its gcell.
set pins {}
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x [expr {int($gcell * $dbu)}]} {
        dict set rows [expr {int($x / ($gcell * $dbu))}],[expr {int([$box yMin] / ($gcell * $dbu))}] 1
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER}} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} continue
        set box [$iterm getBBox]
        set key [expr {int(([$box xMin] + [$box xMax]) / 2 / ($gcell * $dbu))}],[expr {int(([$box yMin] + [$box yMax]) / 2 / ($gcell * $dbu))}]
        dict incr pins $key
    }
}
set tracks [expr {int($gcell / 0.48)}]
set counts [lsort -integer [lmap key [dict keys $rows] {expr {[dict exists $pins $key] ? [dict get $pins $key] : 0}}]]
set total [llength $counts]
puts "gcells with rows $total, Metal2 tracks a gcell $tracks"
foreach share {0.5 0.8 0.9 0.95} {
    set value [lindex $counts [expr {int($share * ($total - 1))}]]
    puts [format "pins a gcell at %.0f%%: %d, Metal2 tracks taken %.2f" [expr {$share * 100}] $value [expr {min(1.0, double($value) / $tracks)}]]
}
set sum 0
set held 0
foreach value $counts {
    incr sum $value
    if {$value > 0} {
        incr held
    }
}
puts [format "mean pins a gcell %.2f, %.2f over the %d gcells that hold pins, Metal2 share %.2f" \
    [expr {double($sum) / $total}] [expr {double($sum) / $held}] $held [expr {double($sum) / $held / $tracks}]]
