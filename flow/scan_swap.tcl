source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]

# The twins have two more pins, which the database's own swap refuses, so the
# flop is made anew under its name and joined pin by pin.
proc replace_master {block inst master} {
    set name [$inst getName]
    set group [$inst getGroup]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set pins [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $master $name]
    dict for {pin net} $pins {
        [$inst findITerm $pin] connect $net
    }
    if {$group ne "NULL"} {
        $group addInst $inst
    }
    return $inst
}

# SCAN FLOPS
# Every plain flop on clk becomes its scan twin with SCE on scan_en. The TAP
# registers on tck stay plain, since the test access port has to work while
# the chains shift.
set db [ord::get_db]
set tap_registers [clocked_from $block tck]
set scan_enable [port_net $block scan_en]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master]} continue
    if {[dict exists $tap_registers [$inst getName]]} {
        incr kept
        continue
    }
    set scan_flop [replace_master $block $inst [$db findMaster [dict get $scan_twins $master]]]
    [$scan_flop findITerm SCE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flops swapped, $kept TAP registers left plain"

write_db $::env(FLOW_OUT)
