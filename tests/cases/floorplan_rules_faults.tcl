# A supply stripe that runs past the north edge of the die, and a clock net
# with one wire straight across the first SRAM.
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set supply [$block findNet VDD]
set swire [lindex [$supply getSWires] 0]
odb::dbSBox_create $swire [$tech findLayer TopMetal1] 100000 [expr {[$die yMax] - 5000}] 106000 [expr {[$die yMax] + 600}] STRIPE

set macro ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro $inst
        break
    }
}
set box [$macro getBBox]
set net [odb::dbNet_create $block fault_clock]
$net setSigType CLOCK
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [$tech findLayer Metal5] ROUTED
set y [expr {([$box yMin] + [$box yMax]) / 2}]
$encoder addPoint [expr {[$box xMin] - 1000}] $y
$encoder addPoint [expr {[$box xMax] + 1000}] $y
$encoder end
