source flow/settings.tcl
source flow/view_corners.tcl
set corner $::env(VIEWS_CORNER)
read_corner_liberty $corner
read_db $::env(CHECK_IN)

# CONSTRAINTS AND PARASITICS
# The same SDC and extraction as the Liberty view of this corner, read flat.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
source $platform_dir/setRC.tcl
read_spef $::env(VIEWS_SPEF)

# Every figure comes from the slack of the worst path, with zero port delays
# and no uncertainty, so that it can be set against the model's arcs.
set_clock_uncertainty 0 [all_clocks]

set out [open $::env(CHECK_OUT) w]
puts $out "clock\tport\tkind\ttransition\tvalue_ns"
proc figure {clock port kind transition value} {
    puts $::out [format "%s\t%s\t%s\t%s\t%.6f" $clock $port $kind $transition $value]
}

proc worst_slack {args} {
    set slacks [lmap path [find_timing_paths {*}$args] {get_property $path slack}]
    if {![llength $slacks]} {
        return ""
    }
    return [tcl::mathfunc::min {*}$slacks]
}

set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set inputs [lmap port [all_inputs] {
    if {[get_full_name $port] in $clock_ports} continue
    set port
}]
set outputs [all_outputs]

# The models hold the raw resets' recovery checks against the clock, not the
# SDC's set_max_delay -ignore_clock_latency bound on them, which the chip SDC
# carries. The bound is taken back here so that the checks can be compared.
unset_path_exceptions -setup -from $inputs

foreach clock [all_clocks] {
    set name [get_name $clock]
    set period [get_property $clock period]
    set half [expr {$period / 2}]

    # INPUT CHECKS
    # Launched at the clock's rising edge; a falling-edge register captures
    # half a period later.
    set_input_delay 0 -clock $clock $inputs
    foreach port $inputs {
        set label [get_full_name $port]
        foreach transition {rise fall} {
            foreach capture {rise fall} kind {rising falling} offset [list $period $half] {
                set setup [worst_slack -${transition}_from $port -${capture}_to $clock -path_delay max]
                if {$setup ne ""} {
                    figure $name $label setup_$kind $transition [expr {$offset - $setup}]
                }
                set hold [worst_slack -${transition}_from $port -${capture}_to $clock -path_delay min]
                if {$hold ne ""} {
                    figure $name $label hold_$kind $transition [expr {-$hold - ($period - $offset)}]
                }
            }
        }
    }

    # CLOCK TO OUTPUT
    # Captured by the same edge that launches, a period later for the late
    # figure and at once for the early one.
    foreach launch {rise fall} kind {rising_edge falling_edge} {
        set edge [expr {$launch eq "fall" ? "-clock_fall" : ""}]
        set_output_delay 0 -clock $clock {*}$edge $outputs
        foreach port $outputs {
            set label [get_full_name $port]
            foreach transition {rise fall} {
                set late [worst_slack -${launch}_from $clock -${transition}_to $port -path_delay max]
                if {$late ne ""} {
                    figure $name $label $kind,late $transition [expr {$period - $late}]
                }
                set early [worst_slack -${launch}_from $clock -${transition}_to $port -path_delay min]
                if {$early ne ""} {
                    figure $name $label $kind,early $transition $early
                }
            }
        }
    }

    # PORT TO PORT
    set_output_delay 0 -clock $clock $outputs
    foreach port $outputs {
        set label [get_full_name $port]
        foreach transition {rise fall} {
            if {[worst_slack -from $inputs -${transition}_to $port -path_delay max] eq ""
                && [worst_slack -from $inputs -${transition}_to $port -path_delay min] eq ""} {
                continue
            }
            foreach input $inputs {
                set late [worst_slack -from $input -${transition}_to $port -path_delay max]
                if {$late ne ""} {
                    figure $name [get_full_name $input]>$label combinational,late $transition [expr {$period - $late}]
                }
                set early [worst_slack -from $input -${transition}_to $port -path_delay min]
                if {$early ne ""} {
                    figure $name [get_full_name $input]>$label combinational,early $transition $early
                }
            }
        }
    }
}

# INSERTION DELAY
# Mean early and late arrival at the registers of each clock, on its rising
# edge and, for the inverted branch, on its falling edge, and the sign-off
# helper's own mean of the rising edge, midway between early and late.
set block [ord::get_db_block]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set half [expr {[get_property $clock period] / 2}]
    foreach sense {positive negative} active {-rise_clock -fall_clock} {
        set times {}
        foreach pin [all_registers $active $clock -edge_triggered -clock_pins] {
            set cell [get_cells -of_objects $pin]
            if {[[[$block findInst [get_full_name $cell]] getMaster] isBlock]} continue
            if {1 in [lmap output [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $output}]} continue
            with_output_to_variable text {report_arrival -digits 6 $pin}
            set up [regexp -line -inline "^\\($name \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $text]
            set down [regexp -line -inline "^\\($name v\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $text]
            if {![llength $up] || ![llength $down]} continue
            if {$sense eq "positive"} {
                set arrivals [list [lindex $up 1] [lindex $up 2] [lindex $down 3] [lindex $down 4]]
                set shifts [list 0 0 $half $half]
            } else {
                set arrivals [list [lindex $down 1] [lindex $down 2] [lindex $up 3] [lindex $up 4]]
                set shifts [list $half $half 0 0]
            }
            if {"---" in $arrivals} continue
            foreach key {rise,early rise,late fall,early fall,late} time $arrivals shift $shifts {
                dict lappend times $key [expr {$time - $shift}]
            }
        }
        dict for {key values} $times {
            lassign [split $key ,] transition side
            set kind [expr {$sense eq "positive" ? "insertion,$side" : "insertion,$side,inverted"}]
            figure $name $name $kind $transition [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        }
    }
    figure $name $name insertion,helper rise [mean_clock_arrival $name]
}
close $out
