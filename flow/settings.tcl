# KIT AND MACROS
set kit_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_masters {
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_1P_512x64_c2_bm_bist
}

# Views as sign-off reads them: the flow platform's copy of a kit file where
# it has one, else the kit's own. With SRAM_LIBERTY=kit the SRAM timing views
# are the kit's, because the platform's 256x64 and 512x64 copies give the
# A_DOUT capacitance limit as 6.4e-14 in a library whose unit is 1 pF.
set sram_liberty platform
if {[info exists ::env(SRAM_LIBERTY)] && $::env(SRAM_LIBERTY) ne ""} {
    set sram_liberty $::env(SRAM_LIBERTY)
}
if {$sram_liberty ni {platform kit}} {
    error "SRAM_LIBERTY is platform or kit, not $sram_liberty"
}
proc kit_view {kind file} {
    set folders [list $::platform_dir/$kind $::kit_ref/sg13g2_stdcell/$kind $::kit_ref/sg13g2_sram/$kind]
    if {$kind eq "lib" && $::sram_liberty eq "kit" && [string match RM_IHPSG13_* $file]} {
        set folders [list $::kit_ref/sg13g2_sram/$kind]
    }
    foreach folder $folders {
        if {[file exists $folder/$file]} {
            return $folder/$file
        }
    }
    error "no $kind view $file"
}

set design_top kolyma_dba
set tenant_slots 8             ;# two rows in each quarter

# FLOORPLAN
set site_name CoreSite
set west_channel 79.68         ;# clock trunk, west pins and the wires past the inner rows
                               ;# (a whole number of sites, so the rows abut the macros)
set pair_gap 29.6              ;# between a report and a contract macro, wires only
                               ;# (with the two macros, a whole number of sites)
set spine_min 365.0            ;# north-south head buses
set logic_channel 352.0        ;# two contexts and four collars at about 65%
set middle_band 590.0          ;# ring, arbiter, ingest, map builder
set band_gap 20.0              ;# between an inner macro row and the middle band
set throat_margin 15.0         ;# rows left out beyond each spine throat's mouths
set map_channel 167.0          ;# map builder between the two map macros
set arbiter_density 0.55       ;# fill of the merge arbiter's region
set soft_gap_limit 40.0        ;# gaps narrower than this get soft blockages
set tenant_label_depth 12      ;# gates between a tenant register and the gates that join it
set tenant_net_limit 24        ;# wider nets (resets, enables, broadcasts) do not spread labels

# PINS
set pin_layer_side Metal3
set pin_layer_clock Metal4

# GRID
set rail_width 0.44
set top1_width 6.0
set top1_spacing 4.0
set top1_pitch 60.0
set top2_width 6.0
set top2_spacing 4.0
set top2_pitch_target 50.0
set sram_strap_width 2.0
set sram_strap_spacing 2.0
set sram_strap_pitch 20.0
set stack_columns 2            ;# via columns from the rails up to TopMetal1

# SCAN
set scan_chains 8

# PLACEMENT
set place_density 0.65
set signal_layers Metal2-Metal5
set setup_margin 0.1            ;# sign-off's extraction read 0.3 ns worse on the longest nets
set hold_margin 0.05
set slew_margin 20              ;# percent, so that routed nets stay within the limits
set cap_margin 20

# CLOCK TREE
set trunk_buffer sg13g2_buf_16
set trunk_step 1000.0          ;# between trunk buffers
set trunk_foot 20.0             ;# first trunk buffer above the clk pin
set leaf_buffer sg13g2_buf_8
set tree_buffers {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
set tree_skew 0.3
set clock_skew_target 0.6
set insertion_target 3.0
set insertion_tolerance 0.3
set trim_limit 8               ;# root buffers added to reach the insertion target
set insertion_estimate_offset 0.34   ;# ns the placement estimate reads above sign-off's extraction (run 07b: 2.978 against 2.636)
set balance_buffer sg13g2_buf_4
set balance_stage 0.13          ;# ns, a balance buffer at the slow corner
set balance_limit 16           ;# buffers ahead of one region's buffer
set ring_tap_reach 400.0       ;# um from the ring clock mux to its clk tap

# ROUTING
set routing_adjustments {Metal2 0.15 Metal3 0.15 Metal4 0.15 Metal5 0.15}   ;# detailed routing's own margin
set pin_access_share 0.52      ;# Metal2 over rows, from 7.3 pins a gcell of 14 tracks
set congestion_iterations 50
set antenna_rounds 5
set antenna_margin 30

# DETAILED ROUTING
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# EXTRACTION
# Layer scales are fitted by make extraction-fit, net by net against
# sign-off's extraction of one routed layout.
set extraction_rules $platform_dir/rcx_patterns.rules
set extraction_context 0       ;# metal layers above and below that count
set extraction_scales {slow 1.12 fast 0.88}   ;# capacitance, as sign-off reads its corners
set via_resistance {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}   ;# ohms a cut, the technology LEF's
set layer_scales {
    Metal2 {1.004 1.123}
    Metal3 {1.010 1.075}
    Metal4 {1.002 1.174}
    Metal5 {1.002 1.058}
}                              ;# resistance and capacitance on the rules
