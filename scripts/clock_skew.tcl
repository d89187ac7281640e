source flow/settings.tcl
set skew_limit 0.6              ;# ns
set insertion_low 2.7           ;# ns, 3.0 within 0.3
set insertion_high 3.3

# CORNER
# Skew is judged at both corners. The insertion target is the slow
# corner's, where the framers' figure is given.
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "slow"}]
switch $corner {
    slow {
        read_liberty [kit_view lib sg13g2_stdcell_slow_1p08V_125C.lib]
        foreach master $sram_masters {
            read_liberty [kit_view lib ${master}_slow_1p08V_125C.lib]
        }
    }
    fast {
        read_liberty [kit_view lib sg13g2_stdcell_fast_1p32V_m40C.lib]
        foreach master $sram_masters {
            read_liberty [kit_view lib ${master}_fast_1p32V_m55C.lib]
        }
    }
    default {
        puts "CLOCK SKEW FAIL: CLOCK_CORNER is '$corner', not slow or fast"
        exit 1
    }
}
set layout $::env(CHECK_IN)
read_db $layout

# A failing case may change the database here, before timing.
if {[info exists ::env(CLOCK_EDIT)] && $::env(CLOCK_EDIT) ne ""} {
    source $::env(CLOCK_EDIT)
}

# CONSTRAINTS AND PARASITICS
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
set parasitics [expr {[info exists ::env(CLOCK_PARASITICS)] ? $::env(CLOCK_PARASITICS) : "placement"}]
switch $parasitics {
    placement {
        estimate_parasitics -placement
    }
    global_routing {
        estimate_parasitics -global_routing
    }
    spef {
        read_spef $::env(CLOCK_SPEF)
    }
    default {
        puts "CLOCK SKEW FAIL: CLOCK_PARASITICS is '$parasitics', not placement, global_routing or spef"
        exit 1
    }
}

# ARRIVALS
# A register can see more than one clock (the ring registers pass clk or
# ring_clk through the mux), so the arrival is read per clock edge from
# report_arrival. Its early and late figures carry the 5% OCV derates of
# the SDC, and the arrival taken is midway between them. SRAM clock pins
# are listed but not judged.
set block [ord::get_db_block]
set arrivals {}
set sram_arrivals {}
set other_clock 0
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    with_output_to_variable text {report_arrival -digits 6 $pin}
    if {![regexp -line {^\(clk \^\) r (\S+):(\S+) } $text -> early late]} {
        if {![regexp -line {^\(\S+ [\^v]\) r } $text]} {
            puts "CLOCK SKEW FAIL: cannot read the arrival at [get_full_name $pin]: $text"
            exit 1
        }
        set early ---
        set late ---
    }
    if {$early eq "---" || $late eq "---"} {
        incr other_clock
        continue
    }
    set arrival [expr {($early + $late) / 2}]
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[[$inst getMaster] isBlock]} {
        lappend sram_arrivals $arrival
    } else {
        lappend arrivals [list [get_full_name $pin] $arrival]
    }
}
if {![llength $arrivals]} {
    puts "CLOCK SKEW FAIL: no register clock pins on clk in $layout"
    exit 1
}

# FIGURES
set arrivals [lsort -real -index 1 $arrivals]
lassign [lindex $arrivals 0] earliest_pin earliest
lassign [lindex $arrivals end] latest_pin latest
set total 0.0
foreach entry $arrivals {
    set total [expr {$total + [lindex $entry 1]}]
}
set mean [expr {$total / [llength $arrivals]}]
set skew [expr {$latest - $earliest}]

puts "Clock clk at the $corner corner, $parasitics parasitics, $layout"
puts ""
puts [format "%-24s %10s %16s" Figure Measured Target]
puts [format "%-24s %10d %16s" "Register clock pins" [llength $arrivals] ""]
if {$other_clock} {
    puts [format "%-24s %10d %16s" "On other clocks in func" $other_clock "not judged"]
}
puts [format "%-24s %8.3f ns %16s" "Mean insertion delay" $mean [expr {$corner eq "slow" ? "2.700 to 3.300" : "not judged"}]]
puts [format "%-24s %8.3f ns %16s" "Skew (latest - earliest)" $skew "0.600 at most"]
puts [format "%-24s %8.3f ns  %s" "Earliest" $earliest $earliest_pin]
puts [format "%-24s %8.3f ns  %s" "Latest" $latest $latest_pin]
if {[llength $sram_arrivals]} {
    puts [format "%-24s %8.3f to %.3f ns at %d SRAMs, not judged" "SRAM clock pins" \
        [tcl::mathfunc::min {*}$sram_arrivals] [tcl::mathfunc::max {*}$sram_arrivals] [llength $sram_arrivals]]
}
puts ""

set failures {}
if {$skew > $skew_limit} {
    lappend failures [format "skew %.3f ns over %.1f ns" $skew $skew_limit]
}
if {$corner eq "slow" && ($mean < $insertion_low || $mean > $insertion_high)} {
    lappend failures [format "mean insertion %.3f ns outside %.1f to %.1f ns" $mean $insertion_low $insertion_high]
}
if {[llength $failures]} {
    puts "CLOCK SKEW FAIL: [join $failures {, }]"
    exit 1
}
puts "CLOCK SKEW PASS"
