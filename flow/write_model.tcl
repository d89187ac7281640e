source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] view_corners.tcl]
set corner $::env(VIEWS_CORNER)
read_corner_liberty $corner
read_db $::env(FLOW_IN)

# CONSTRAINTS AND PARASITICS
# The SDC is the func mode's without set_driving_cell: a driver on the clock
# port would count its delay into every arc of the model.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
source $platform_dir/setRC.tcl
read_spef $::env(VIEWS_SPEF)

# MODEL
write_timing_model -library_name kolyma_dba_$corner -cell_name $design_top $::env(FLOW_OUT)

# DERATES
# The model's checks carry the SDC's derates but its clock-to-output delays
# do not, so timing_model.py scales those by the factors written here. That
# is exact only while one early and one late factor hold for cells and nets.
write_sdc $::env(FLOW_OUT).sdc
set file [open $::env(FLOW_OUT).sdc r]
set lines [split [read $file] \n]
close $file
set derates [open $::env(FLOW_OUT).derates w]
puts $derates "side\tfactor"
foreach line $lines {
    if {[regexp {^set_timing_derate -(early|late) (\S+)$} $line -> side factor]} {
        puts $derates "$side\t$factor"
    } elseif {[string match set_timing_derate* $line]} {
        error "derate '$line' is not one factor for cells and nets alike"
    }
}
close $derates

# INSERTION DELAY
# Mean early and late arrival of each clock at its registers, the figure that
# the port budgets count from. Registers on the falling edge (tck's, behind an
# inverter) stand for the model's negative-unate tree paths. SRAMs and clock
# gates are no sinks of the tree and are left out, as in sign-off.
set block [ord::get_db_block]
set figures [open $::env(FLOW_OUT).insertion w]
puts $figures "clock\tsense\tedge\tside\tmean_ns\tpins"
foreach clock [all_clocks] {
    set name [get_name $clock]
    set half [expr {[get_property $clock period] / 2}]  ;# no clock has its own waveform
    foreach sense {positive negative} active {-rise_clock -fall_clock} {
        set times {}
        foreach pin [all_registers $active $clock -edge_triggered -clock_pins] {
            set cell [get_cells -of_objects $pin]
            if {[[[$block findInst [get_full_name $cell]] getMaster] isBlock]} {
                continue
            }
            if {1 in [lmap output [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $output}]} {
                continue
            }
            # The ring registers are listed under clk too, but the ring clock
            # mux passes only ring_clk in this mode.
            with_output_to_variable text {report_arrival -digits 6 $pin}
            set rising [regexp -line -inline "^\\($name \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $text]
            set falling [regexp -line -inline "^\\($name v\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $text]
            if {![llength $rising] || ![llength $falling]} {
                continue
            }
            lassign $rising -> rise_early rise_late fall_early fall_late
            lassign $falling -> down_rise_early down_rise_late down_fall_early down_fall_late
            if {$sense eq "positive"} {
                set arrivals [list $rise_early $rise_late $down_fall_early $down_fall_late]
            } else {
                set arrivals [list $down_rise_early $down_rise_late $fall_early $fall_late]
            }
            if {"---" in $arrivals} {
                continue
            }
            if {$sense eq "positive"} {
                lset arrivals 2 [expr {[lindex $arrivals 2] - $half}]
                lset arrivals 3 [expr {[lindex $arrivals 3] - $half}]
            } else {
                lset arrivals 0 [expr {[lindex $arrivals 0] - $half}]
                lset arrivals 1 [expr {[lindex $arrivals 1] - $half}]
            }
            foreach key {rise,early rise,late fall,early fall,late} time $arrivals {
                dict lappend times $key $time
            }
        }
        if {$sense eq "positive" && ![dict size $times]} {
            error "no rising-edge register clock pins on $name"
        }
        dict for {key values} $times {
            lassign [split $key ,] edge side
            puts $figures [format "%s\t%s\t%s\t%s\t%.6f\t%d" $name $sense $edge $side \
                [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [llength $values]]
        }
    }
}
close $figures
