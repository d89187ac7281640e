source flow/settings.tcl
set_thread_count $::env(FLOW_THREADS)

# MODE AND CORNER
set mode $::env(CORRELATION_MODE)
set corner $::env(CORRELATION_CORNER)
set corner_views {
    slow {slow_1p08V_125C slow_1p08V_125C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $corner_views $corner] || ![file exists constraints/$mode.sdc]} {
    puts "TIMING CORRELATION FAIL: no corner '$corner' or no constraints/$mode.sdc"
    exit 1
}
lassign [dict get $corner_views $corner] cell_view sram_view

# LIBRARIES AND DESIGN
# One corner a session, as sign-off times it: with both loaded, generated
# clocks take the slow corner's latency at the fast one too.
define_corners $corner
read_liberty -corner $corner [kit_view lib sg13g2_stdcell_$cell_view.lib]
foreach master $sram_masters {
    read_liberty -corner $corner [kit_view lib ${master}_$sram_view.lib]
}
read_db $::env(CHECK_IN)
set spef $::env(CORRELATION_SPEF)
read_spef -corner $corner $spef

# CONSTRAINTS
# The port budgets of the SDC read clock arrivals on the extracted wires, and
# the timer keeps what it reduced then, so the SPEF is read once more after
# the SDC, as sign-off does.
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
set sta_recovery_removal_checks_enabled 1
read_spef -corner $corner $spef

# ENDPOINT SLACK
set out [open $::env(CHECK_OUT) w]
foreach side {max min} {
    set count 0
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
        puts $out [join [list slack $side [$end check_role] [format %.6f [expr {[$end slack] * 1e9}]] \
            [get_full_name [$end pin]]] \t]
        incr count
    }
    puts "$mode $corner $side: $count path ends"
}
close $out
