if {![info exists sdc_mode] || $sdc_mode ni {func mbist shift flow}} {
    error "kolyma_dba.sdc: set sdc_mode to func, mbist, shift or flow before sourcing it"
}
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# CORE CLOCK
set core_period [expr {$sdc_mode eq "shift" ? 40.0 : 8.0}]
create_clock -name clk -period $core_period [get_ports clk]

# RING CLOCK
create_clock -name ring_clk -period 32.0 [get_ports ring_clk]

# TEST ACCESS CLOCK
create_clock -name tck -period 50.0 [get_ports tck]

# RING CLOCK MUX
# The flow leaves test_mode free, so both clocks pass the mux. Each gets a clock
# of its own at the mux output, and the two are declared physically exclusive
# because only one of them can reach the ring registers in any mode.
set ring_edge ring_clk
if {$sdc_mode eq "flow"} {
    set ring_clock_mux [get_cells -filter "ref_name =~ sg13g2_mux2_*" u_ring_clock_mux.*]
    set ring_clock [get_pins -of_objects $ring_clock_mux -filter "direction == output"]
    create_generated_clock -name ring_clk_mux -source [get_ports ring_clk] -master_clock ring_clk \
        -combinational $ring_clock
    create_generated_clock -name clk_ring_mux -source [get_ports clk] -master_clock clk \
        -combinational -add $ring_clock
    # Exclusive clocks behind the ring clock mux: test_mode selects one of them.
    set_clock_groups -physically_exclusive -group ring_clk_mux -group clk_ring_mux
    set ring_edge ring_clk_mux
}

set_clock_uncertainty -setup 0.24 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {$tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROLS
set mbist_enable [get_pins -of_objects [get_nets u_mbist.mbist_enable] -filter "direction == output"]
switch $sdc_mode {
    func {
        # Functional mode: no test clock at the ring mux, no shift, no memory test.
        set_case_analysis 0 [get_ports test_mode]
        # Functional mode: scan enable held low.
        set_case_analysis 0 [get_ports scan_en]
        # Functional mode: the MBIST enable register stays cleared.
        set_case_analysis 0 $mbist_enable
    }
    mbist {
        # Memory test at speed: ring mux on ring_clk and no shift, as in func.
        set_case_analysis 0 [get_ports test_mode]
        # Memory test at speed: scan enable held low.
        set_case_analysis 0 [get_ports scan_en]
        # Memory test at speed: the MBIST enable register is set.
        set_case_analysis 1 $mbist_enable
    }
    shift {
        # Scan: clk drives the ring registers through the mux and the reset
        # synchronizers are bypassed. scan_en stays free so that shift and
        # capture are both timed.
        set_case_analysis 1 [get_ports test_mode]
    }
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk ring_clk tck}]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set quarter [expr {$core_period / 4}]

# FRAMER LINKS
set framer_inputs [get_ports {rpt_valid rpt_data[*] frame_sync map_ready}]
set framer_outputs [get_ports {rpt_ready map_valid map_data[*] map_last}]
if {$sdc_mode eq "shift"} {
    set_input_delay {*}$core_edge -max $quarter $framer_inputs
    set_output_delay {*}$core_edge -max $quarter $framer_outputs
} else {
    set_input_delay {*}$core_edge -max 3.6 $framer_inputs
    set_output_delay {*}$core_edge -max 3.2 $framer_outputs
}
set_input_delay {*}$core_edge -min 0.0 $framer_inputs
set_output_delay {*}$core_edge -min 0.0 $framer_outputs

# CONFIGURATION RING
set ring_inputs [get_ports {ring_in[*] ring_in_frame}]
set ring_outputs [get_ports {ring_out[*] ring_out_frame}]
if {$sdc_mode eq "shift"} {
    set_input_delay {*}$core_edge -max $quarter $ring_inputs
    set_output_delay {*}$core_edge -max $quarter $ring_outputs
    set_input_delay {*}$core_edge -min 0.0 $ring_inputs
    set_output_delay {*}$core_edge -min 0.0 $ring_outputs
} else {
    set ring_port_edge [at_mean_arrival $ring_edge]
    set_input_delay {*}$ring_port_edge -max 14.4 $ring_inputs
    set_output_delay {*}$ring_port_edge -max 14.4 $ring_outputs
    set_input_delay {*}$ring_port_edge -min 0.0 $ring_inputs
    set_output_delay {*}$ring_port_edge -min 0.0 $ring_outputs
}
if {$sdc_mode eq "flow"} {
    # The flow also times the ring ports against clk, as shift does through the
    # ring clock mux, so that hold repair sees the shift paths as well.
    set_input_delay {*}$core_edge -max $quarter -add_delay $ring_inputs
    set_input_delay {*}$core_edge -min 0.0 -add_delay $ring_inputs
    set_output_delay {*}$core_edge -max $quarter -add_delay $ring_outputs
    set_output_delay {*}$core_edge -min 0.0 -add_delay $ring_outputs
}

# TEST ACCESS PORT
set tap_edge [at_mean_arrival tck]
set_input_delay {*}$tap_edge -max 25.0 [get_ports {tms tdi}]
set_input_delay {*}$tap_edge -min 0.0 [get_ports {tms tdi}]
set_output_delay {*}$tap_edge -clock_fall -max 25.0 [get_ports {tdo tdo_en}]
set_output_delay {*}$tap_edge -clock_fall -min 0.0 [get_ports {tdo tdo_en}]

# SCAN PORTS
set scan_inputs {scan_in[*]}
if {$sdc_mode in {shift flow}} {
    lappend scan_inputs scan_en
}
set scan_inputs [get_ports $scan_inputs]
set_input_delay {*}$core_edge -max $quarter $scan_inputs
set_input_delay {*}$core_edge -min 0.0 $scan_inputs
set_output_delay {*}$core_edge -max $quarter [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {scan_out[*]}]

if {$sdc_mode eq "flow"} {
    # test_mode is static: every sign-off mode holds it by case analysis, and
    # it never changes while a clock runs.
    set_false_path -from [get_ports test_mode]
    # scan_en moves only in test mode, when the ring registers run on clk, so
    # its paths into the ring_clk branch of the mux never occur.
    set_false_path -from [get_ports scan_en] -to [get_clocks ring_clk_mux]
}

# RESETS
set raw_resets [get_ports {rst_n ring_rst_n}]
if {$sdc_mode eq "shift"} {
    set_input_delay {*}$core_edge -max $quarter $raw_resets
    set_input_delay {*}$core_edge -min 0.0 $raw_resets
} else {
    # Reset release: both raw resets reach only the reset synchronizers of the
    # core and ring sides. Bounded at one core period, the shorter destination.
    set_max_delay 8.0 -ignore_clock_latency -from $raw_resets
    if {$sdc_mode eq "flow"} {
        # The flow keeps the removal check of the release against clk, as shift
        # has it through the reset bypass, so that repair pads those paths too.
        set_input_delay {*}$core_edge -min 0.0 $raw_resets
    } else {
        # The synchronizers resolve each edge that they sample, so no hold check.
        set_false_path -hold -from $raw_resets
    }
}
# trst_n resets the test access port at once, and its release reaches the
# TAP through a two-flop synchronizer on tck, which test mode bypasses.
# Bounded at one tck period, with no hold check.
set_max_delay 50.0 -ignore_clock_latency -from [get_ports trst_n]
# Asynchronous TAP reset: no hold check, as above.
set_false_path -hold -from [get_ports trst_n]

# RING TO CORE CROSSINGS
if {$sdc_mode ne "shift"} {
    # Request and reply FIFOs between the ring and the core: Gray pointers and
    # FIFO words. Bounded at one core period so that a pointer settles within a
    # cycle of either side.
    set_max_delay 8.0 -ignore_clock_latency -from [get_clocks $ring_edge] -to [get_clocks clk]
    # FIFOs, as above, in the other direction.
    set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks $ring_edge]
    # FIFO crossings: the synchronizers stand in for a hold check.
    set_false_path -hold -from [get_clocks $ring_edge] -to [get_clocks clk]
    # FIFO crossings, as above, in the other direction.
    set_false_path -hold -from [get_clocks clk] -to [get_clocks $ring_edge]
}

# TAP TO CORE CROSSINGS
# MBIST start bit from the TAP into a synchronizer on clk. Bounded at one core period.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
# MBIST status held on clk and read by the TAP once a synchronized done is seen.
# Bounded at one core period, shorter than the tck period it lands in.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
# TAP crossings: the synchronizer and the qualified hold stand in for a hold check.
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
# TAP crossings, as above, in the other direction.
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
