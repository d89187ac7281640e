# Latest slow-corner arrival at each net's driver in a routed database, one
# net a line (net, ns), for the release 1.4 plan, which reads a term from
# the earliest of the start's nets that carry it.
set clock_tree_built 1
source flow/setup.tcl
source flow/extraction.tcl
if {[info exists ::env(ECO_EXTRACTION)] && $::env(ECO_EXTRACTION) ne ""} {
    source $::env(ECO_EXTRACTION)
}
read_extraction [file join $::env(FLOW_REPORTS) start.spef]
set file [open $::env(FLOW_OUT).new w]
set count 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            set pin [get_pins -quiet [$term getName]]
            if {$pin ne ""} {
                set arrival [get_property $pin arrival_max]
                if {[string is double -strict $arrival]} {
                    puts $file [format "%s\t%.4f" [$net getName] $arrival]
                    incr count
                }
            }
            break
        }
    }
}
close $file
if {$count == 0} {
    error "arrivals: no arrival read"
}
file rename -force $::env(FLOW_OUT).new $::env(FLOW_OUT)
puts "arrivals: $count nets"
