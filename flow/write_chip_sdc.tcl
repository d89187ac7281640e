source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] view_corners.tcl]
read_corner_liberty slow
read_db $::env(FLOW_IN)

# CONSTRAINTS
# Read as before the clock tree, so that clocks stay ideal and each port delay
# counts from its clock's edge rather than from a register's clock pin.
set mode $::env(VIEWS_MODE)
set ::clock_tree_built 0
read_sdc constraints/$mode.sdc
set written $::env(FLOW_OUT).full
write_sdc -digits 4 $written

# PORTS AND CLOCKS ONLY
# Commands are joined across their continuation lines and kept only when they
# name ports, clocks and library cells. Derates are the chip's own.
set file [open $written r]
set commands {}
set command ""
foreach line [split [read $file] \n] {
    if {$command eq "" && [string match #* $line]} {
        continue
    }
    append command $line
    if {[string index $command end] eq "\\"} {
        set command [string range $command 0 end-1]
        continue
    }
    if {[string trim $command] ne ""} {
        lappend commands [regsub -all {\s+} [string trim $command] " "]
    }
    set command ""
}
close $file
file delete $written

set kept {}
set dropped [dict create]
foreach command $commands {
    set name [lindex [split $command] 0]
    if {[regexp {get_(pins|cells|nets)} $command] || $name eq "set_timing_derate"} {
        dict incr dropped $name
    } else {
        lappend kept $command
    }
}

set file [open $::env(FLOW_OUT) w]
puts $file "# Kolyma-DBA, mode $mode, as the chip reads it. Written by flow/write_chip_sdc.tcl"
puts $file "# (make views) from constraints/$mode.sdc. Port delays count from the clock at"
puts $file "# the block's registers, which the Liberty views put at the mean insertion delay."
dict for {name count} $dropped {
    puts $file "# Left out: $count $name, on the block's inside or the chip's own."
}
puts $file [join $kept \n]
close $file
