source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]

proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

proc snap_up {value step} {
    expr {ceil($value / $step - 1e-9) * $step}
}

# SRAMS BY QUERY
set report_tables {}
set contract_tables {}
set burst_table {}
set map_tables {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] ni $sram_masters} continue
    if {[regexp {u_ctx_gen\\?\[(\d+)\\?\]\.u_ctx\.u_rpt_ram\.} $name -> tenant]} {
        dict set report_tables $tenant $inst
    } elseif {[regexp {u_ctx_gen\\?\[(\d+)\\?\]\.u_ctx\.u_ctr_ram\.} $name -> tenant]} {
        dict set contract_tables $tenant $inst
    } elseif {[string match u_overhead.u_burst_ram.* $name]} {
        set burst_table $inst
    } elseif {[regexp {u_map\.u_map_ram_gen\\?\[(\d)\\?\]\.} $name -> bank]} {
        dict set map_tables $bank $inst
    } else {
        error "floorplan: SRAM $name fits no table of the floorplan"
    }
}
set tenants [dict size $report_tables]
if {$tenants < 1 || $tenants > $tenant_slots || [dict size $contract_tables] != $tenants
    || $burst_table eq "" || [dict size $map_tables] != 2} {
    error "floorplan: drawn for up to $tenant_slots tenants, one burst table and two map tables;\
           found $tenants report, [dict size $contract_tables] contract and [dict size $map_tables] map tables"
}

# OUTLINE
# A row holds the west channel, two tenant pairs and the spine. The height
# stacks four macro rows, two logic channels, the middle band and its gaps.
lassign [master_size [[[dict get $report_tables 0] getMaster] getName]] report_width sram_height
lassign [master_size [[[dict get $contract_tables 0] getMaster] getName]] contract_width
lassign [master_size [[[dict get $map_tables 0] getMaster] getName]] map_width map_height
lassign [master_size [[$burst_table getMaster] getName]] burst_width
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL" && $site ne ""} break
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set pair_width [expr {$report_width + $pair_gap + $contract_width}]
set core_width [snap_up [expr {$west_channel + 2 * $pair_width + $spine_min}] $site_width]
set core_height [snap_up [expr {4 * $sram_height + 2 * $logic_channel + $middle_band + 2 * $band_gap}] $row_height]
set spine_west [expr {$west_channel + $pair_width}]
set spine_east [expr {$core_width - $pair_width}]
initialize_floorplan -die_area [list 0 0 $core_width $core_height] \
    -core_area [list 0 0 $core_width $core_height] -site $site_name
puts [format "floorplan: core %.2f x %.2f um, spine %.2f um" $core_width $core_height [expr {$spine_east - $spine_west}]]

# TRACKS
# Metal1 to Metal5 follow the cells' grid: 0.48 um across the sites and
# 0.42 um along the rows, whatever the layer's preferred direction.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch [expr {$row_height / 9}]
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# MACRO ROWS
# Tenants 0 to 3 sit in the north quarters, 4 to 7 in the south, two to a
# quarter. Of a pair the even tenant faces down (R0) and the odd one up (MX),
# so each channel sees the pins of both. A tenant alone in its quarter takes
# the outer row and leaves the inner row to the middle band. West pairs put
# the report table at the west channel, east pairs at the core edge.
set row_y [dict create \
    north_outer [expr {$core_height - $sram_height}] \
    north_inner [expr {$core_height - 2 * $sram_height - $logic_channel}] \
    south_inner [expr {$sram_height + $logic_channel}] \
    south_outer 0.0]
proc place_sram {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus FIRM
}
set lone_quarters {}
for {set tenant 0} {$tenant < $tenants} {incr tenant} {
    set quarter [expr {$tenant / 2}]
    set half [expr {$quarter < 2 ? "north" : "south"}]
    set lone [expr {$tenant % 2 == 0 && $tenant + 1 == $tenants}]
    if {$lone} {
        lappend lone_quarters $quarter
        set row ${half}_outer
    } elseif {$half eq "north"} {
        set row [expr {$tenant % 2 == 0 ? "north_outer" : "north_inner"}]
    } else {
        set row [expr {$tenant % 2 == 0 ? "south_inner" : "south_outer"}]
    }
    set y [dict get $row_y $row]
    set orient [expr {$row in {north_outer south_inner} ? "R0" : "MX"}]
    if {$quarter % 2 == 0} {
        set report_x $west_channel
        set contract_x [expr {$west_channel + $report_width + $pair_gap}]
    } else {
        set contract_x $spine_east
        set report_x [expr {$core_width - $report_width}]
    }
    place_sram [dict get $report_tables $tenant] $report_x $y $orient
    place_sram [dict get $contract_tables $tenant] $contract_x $y $orient
}

# LOGIC LABELS
# Gates carry no path in their names, so each takes the unit of its nearest
# registers: labels spread from every unit's own cells through gates, never
# through registers, macros or wide nets, and a gate that two units reach
# at the same depth stays unlabelled. The two tenants of a quarter share one
# label, since they share one channel.
set labels {}
set depth {}
set cells {}
set queue {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set label ""
    if {[regexp {^u_ctx_gen\\?\[(\d+)\\?\]\.} $name -> tenant]} {
        set label q[expr {$tenant / 2}]
    } elseif {[regexp {^(u_[a-z_]+)\.} $name -> unit]} {
        set label $unit
    }
    if {$label ne ""} {
        set id [$inst getId]
        dict set labels $id $label
        dict set depth $id 0
        dict set cells $id $inst
        lappend queue $inst
    }
}
set conflict -1
for {set head 0} {$head < [llength $queue]} {incr head} {
    set inst [lindex $queue $head]
    set id [$inst getId]
    set label [dict get $labels $id]
    if {$label eq $conflict || [dict get $depth $id] >= $tenant_label_depth} continue
    set next [expr {[dict get $depth $id] + 1}]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set pins [$net getITerms]
        if {[llength $pins] > $tenant_net_limit} continue
        foreach pin $pins {
            set other [$pin getInst]
            set master [$other getMaster]
            if {[$master isSequential] || [$master isBlock]} continue
            set other_id [$other getId]
            if {![dict exists $labels $other_id]} {
                dict set labels $other_id $label
                dict set depth $other_id $next
                dict set cells $other_id $other
                lappend queue $other
            } elseif {[dict get $depth $other_id] == $next && [dict get $labels $other_id] ne $label} {
                dict set labels $other_id $conflict
            }
        }
    }
}

# ARBITER REGION
# The merge arbiter's one-cycle loop is drawn to the core centre by a region
# sized from its own cell area, with the scan flops that replace its
# registers. It keeps to the middle band, growing wider where a square
# would not fit the band's height.
set arbiter_cells {}
set arbiter_area 0.0
dict for {id label} $labels {
    if {$label eq "u_arbiter"} {
        set inst [dict get $cells $id]
        lappend arbiter_cells $inst
        set master [$inst getMaster]
        if {[dict exists $scan_twins [$master getName]]} {
            set master [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]]
        }
        set arbiter_area [expr {$arbiter_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
}
set band_bottom [expr {2 * $sram_height + $logic_channel + $band_gap}]
set band_top [expr {$band_bottom + $middle_band}]
set region_area [expr {$arbiter_area / $arbiter_density}]
set region_height [expr {min(sqrt($region_area), $middle_band - 2 * $soft_gap_limit)}]
set region_height [snap_up $region_height $row_height]
set region_width [snap_up [expr {$region_area / $region_height}] $site_width]
set centre_x [expr {($spine_west + $spine_east) / 2}]
set centre_y [expr {($band_bottom + $band_top) / 2}]
set arbiter_box [list [expr {$centre_x - $region_width / 2}] [expr {$centre_y - $region_height / 2}] \
    [expr {$centre_x + $region_width / 2}] [expr {$centre_y + $region_height / 2}]]
set region [odb::dbRegion_create $block arbiter_region]
odb::dbBox_create $region {*}[lmap value $arbiter_box {ord::microns_to_dbu $value}]
$region setRegionType INCLUSIVE
set arbiter_group [odb::dbGroup_create $region arbiter]
foreach inst $arbiter_cells {
    $arbiter_group addInst $inst
}
puts [format "floorplan: arbiter region %.1f x %.1f um, %d cells" $region_width $region_height [llength $arbiter_cells]]

# MIDDLE BAND MACROS
# The map pair sits at the east edge with its pins facing the builder across
# the map channel. The burst table sits west of the arbiter's region and of
# the south spine mouth, pins up towards the overhead stage.
set map_margin [expr {($middle_band - 2 * $map_height - $map_channel) / 2}]
set map_x [expr {$core_width - $map_width}]
set map_low_y [expr {$band_bottom + $map_margin}]
set map_high_y [expr {$map_low_y + $map_height + $map_channel}]
place_sram [dict get $map_tables 0] $map_x $map_low_y MX
place_sram [dict get $map_tables 1] $map_x $map_high_y R0
set burst_east [expr {min($spine_west, [lindex $arbiter_box 0] - $soft_gap_limit)}]
place_sram $burst_table [expr {floor(($burst_east - $burst_width) / $site_width) * $site_width}] $map_low_y MX
set map_channel_low [expr {$map_low_y + $map_height}]
set map_channel_high $map_high_y

cut_rows

# WELL SPACING AT MACROS
# A row whose N-well side faces a macro edge less than a row away leaves
# too little P-well between its well and the SRAM's (NW.b1, 1.8 um). Such
# rows are cut along the macro, and 2.4 um beyond either end: a cell's
# N-well reaches 0.24 um past its site, and in run 07c a row that stopped
# 2 um short of a macro corner left 1.76 um of P-well there. Rows beside a
# macro's side edge abut it, since the macros stand on the site grid.
set well_margin [ord::microns_to_dbu 2.4]
set row_pitch [ord::microns_to_dbu $row_height]
set well_cut_sites 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set macro [$inst getBBox]
    set x0 [expr {[$macro xMin] - $well_margin}]
    set x1 [expr {[$macro xMax] + $well_margin}]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMax] <= $x0 || [$box xMin] >= $x1} continue
        set orient [$row getOrient]
        set below [expr {[$box yMax] <= [$macro yMin] && [$macro yMin] - [$box yMax] < $row_pitch && $orient eq "R0"}]
        set above [expr {[$box yMin] >= [$macro yMax] && [$box yMin] - [$macro yMax] < $row_pitch && $orient eq "MX"}]
        if {!$below && !$above} continue
        set site [$row getSite]
        set step [$site getWidth]
        set name [$row getName]
        set row_x0 [$box xMin]
        set row_x1 [$box xMax]
        set row_bottom [$box yMin]
        odb::dbRow_destroy $row
        set west_sites [expr {max(0, ($x0 - $row_x0) / $step)}]
        if {$west_sites > 0} {
            odb::dbRow_create $block ${name}_wa $site $row_x0 $row_bottom $orient HORIZONTAL $west_sites $step
        }
        set east_x [expr {$row_x0 + int(ceil(double($x1 - $row_x0) / $step)) * $step}]
        set east_sites [expr {max(0, ($row_x1 - $east_x) / $step)}]
        if {$east_sites > 0} {
            odb::dbRow_create $block ${name}_ea $site $east_x $row_bottom $orient HORIZONTAL $east_sites $step
        }
        incr well_cut_sites [expr {($row_x1 - $row_x0) / $step - $west_sites - $east_sites}]
    }
}
puts "floorplan: $well_cut_sites sites taken out beside macro wells"

# DIE EDGE ROWS
# The outer rail of a row on the die edge, and the via stacks that the grid
# drops onto it, would stand half outside the die, where the abstract and
# the chip read the block's boundary. Rows on the top and bottom edges are
# left out.
set die_top [[$block getDieArea] yMax]
set edge_sites 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == 0 || [$box yMax] == $die_top} {
        incr edge_sites [$row getSiteCount]
        odb::dbRow_destroy $row
    }
}
puts "floorplan: $edge_sites sites taken out on the die edges"

# SOFT BLOCKAGES
# Narrow gaps between macros would fill with cells that cannot be routed out.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_boxes [$inst getBBox]
    }
}
set soft_gaps 0
foreach a $macro_boxes {
    foreach b $macro_boxes {
        if {$a eq $b} continue
        set gap [expr {[$b xMin] - [$a xMax]}]
        set low [expr {max([$a yMin], [$b yMin])}]
        set high [expr {min([$a yMax], [$b yMax])}]
        if {$gap > 0 && $gap < [ord::microns_to_dbu $soft_gap_limit] && $high > $low} {
            set blockage [odb::dbBlockage_create $block [$a xMax] $low [$b xMin] $high]
            $blockage setSoft
            incr soft_gaps
        }
        set gap [expr {[$b yMin] - [$a yMax]}]
        set low [expr {max([$a xMin], [$b xMin])}]
        set high [expr {min([$a xMax], [$b xMax])}]
        if {$gap > 0 && $gap < [ord::microns_to_dbu $soft_gap_limit] && $high > $low} {
            set blockage [odb::dbBlockage_create $block $low [$a yMax] $high [$b yMin]]
            $blockage setSoft
            incr soft_gaps
        }
    }
}
puts "floorplan: $soft_gaps soft blockages between macros"

# SPINE THROATS
# Beside the inner macro rows every wire between the middle band and a
# north or south quarter passes through the spine or the west channel. The
# rows are taken out of these throats, and a margin beyond their mouths
# where the wires fan out, so that no cell pin takes Metal2 there, and with
# no rails the grid drops no via stacks into them. The gaps between the two
# macros of a tenant pass wires alone and lose their rows too, including
# the rows that straddle the macros' edges, whose via stacks would stand
# too close to the SRAM straps.
set north_throat [list [expr {$band_top - $throat_margin}] [expr {[dict get $row_y north_inner] + $sram_height + $throat_margin}]]
set south_throat [list [expr {[dict get $row_y south_inner] - $throat_margin}] [expr {$band_bottom + $throat_margin}]]
set throats {}
foreach span [list $north_throat $south_throat] {
    lappend throats [list 0 [lindex $span 0] $west_channel [lindex $span 1]]
    lappend throats [list $spine_west [lindex $span 0] $spine_east [lindex $span 1]]
}
foreach row_name [dict keys $row_y] {
    set low [dict get $row_y $row_name]
    set high [expr {$low + $sram_height}]
    foreach gap_west [list [expr {$west_channel + $report_width}] [expr {$spine_east + $contract_width}]] {
        foreach box $macro_boxes {
            if {[$box xMax] == [ord::microns_to_dbu $gap_west] && [$box yMin] == [ord::microns_to_dbu $low]} {
                lappend throats [list $gap_west [expr {$low - $row_height}] [expr {$gap_west + $pair_gap}] [expr {$high + $row_height}]]
            }
        }
    }
}
set cut_sites 0
foreach throat $throats {
    lassign [lmap value $throat {ord::microns_to_dbu $value}] x0 y0 x1 y1
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] < $y0 || [$box yMax] > $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} continue
        set site [$row getSite]
        set step [$site getWidth]
        set name [$row getName]
        set orient [$row getOrient]
        set row_x0 [$box xMin]
        set row_x1 [$box xMax]
        set row_bottom [$box yMin]
        odb::dbRow_destroy $row
        set west_sites [expr {max(0, ($x0 - $row_x0) / $step)}]
        if {$west_sites > 0} {
            odb::dbRow_create $block ${name}_w $site $row_x0 $row_bottom $orient HORIZONTAL $west_sites $step
        }
        set east_x [expr {$row_x0 + int(ceil(double($x1 - $row_x0) / $step)) * $step}]
        set east_sites [expr {max(0, ($row_x1 - $east_x) / $step)}]
        if {$east_sites > 0} {
            odb::dbRow_create $block ${name}_e $site $east_x $row_bottom $orient HORIZONTAL $east_sites $step
        }
        incr cut_sites [expr {($row_x1 - $row_x0) / $step - $west_sites - $east_sites}]
    }
}
puts "floorplan: $cut_sites sites taken out of the spine throats"

# PLACEMENT REGIONS
# Every cell is given a place for the first global placement: each quarter's
# tenants their channel (with the west channel beside it), the arbiter its
# region, and all other logic, including gates that tenants share, the
# middle band and the two spines. The macro rows block Metal1 to Metal4, so
# a net across a row has no way over it and the placer, which does not see
# that, would otherwise spread logic on both sides of a row.
set band_boxes [list \
    [list 0 $band_bottom [lindex $arbiter_box 0] $band_top] \
    [list [lindex $arbiter_box 2] $band_bottom $core_width $band_top] \
    [list [lindex $arbiter_box 0] $band_bottom [lindex $arbiter_box 2] [lindex $arbiter_box 1]] \
    [list [lindex $arbiter_box 0] [lindex $arbiter_box 3] [lindex $arbiter_box 2] $band_top] \
    [list $spine_west $band_top $spine_east $core_height] \
    [list $spine_west 0 $spine_east $band_bottom]]
set north_low [expr {[dict get $row_y north_inner] + $sram_height}]
set north_high [dict get $row_y north_outer]
set south_low $sram_height
set south_high [dict get $row_y south_inner]
set quarter_boxes [list \
    [list 0 $north_low $spine_west $north_high] \
    [list $spine_east $north_low $core_width $north_high] \
    [list 0 $south_low $spine_west $south_high] \
    [list $spine_east $south_low $core_width $south_high]]

# The empty inner row of a lone tenant's quarter, with its gap, joins the
# middle band.
foreach quarter $lone_quarters {
    lassign [lindex $quarter_boxes $quarter] x0 y0 x1 y1
    if {$quarter < 2} {
        lappend band_boxes [list $x0 $band_top $x1 $north_low]
    } else {
        lappend band_boxes [list $x0 $south_high $x1 $band_bottom]
    }
}

proc add_region {block name boxes} {
    set region [odb::dbRegion_create $block $name]
    foreach box $boxes {
        odb::dbBox_create $region {*}[lmap value $box {ord::microns_to_dbu $value}]
    }
    $region setRegionType INCLUSIVE
    odb::dbGroup_create $region $name
}
set groups [dict create u_arbiter $arbiter_group band [add_region $block middle_band $band_boxes]]
foreach box $quarter_boxes quarter {0 1 2 3} {
    dict set groups q$quarter [add_region $block tenant_quarter_$quarter [list $box]]
}
set counts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} continue
    set id [$inst getId]
    set label [expr {[dict exists $labels $id] ? [dict get $labels $id] : ""}]
    if {![dict exists $groups $label]} {
        set label band
    }
    [dict get $groups $label] addInst $inst
    dict incr counts $label
}
puts "floorplan: cells by region [lsort -stride 2 $counts]"

# PINS
# Framer links leave through the map channel at the east edge; ring, TAP,
# scan and reset pins take the west edge of the middle band; clk enters at
# the southwest corner, inside the west channel.
set clock_pin_width 0.6
place_pin -pin_name clk -layer $pin_layer_clock -location [list [expr {$west_channel / 2}] 0.5] \
    -pin_size [list $clock_pin_width 1.0]
set east_pins {rpt_valid rpt_data[*] rpt_ready frame_sync map_valid map_data[*] map_last map_ready}
set west_pins {ring_clk ring_rst_n ring_in[*] ring_in_frame ring_out[*] ring_out_frame
               tck trst_n tms tdi tdo tdo_en rst_n test_mode scan_en scan_in[*] scan_out[*]}
set east_names [lmap port [get_ports $east_pins] {get_full_name $port}]
set west_names [lmap port [get_ports $west_pins] {get_full_name $port}]
set_io_pin_constraint -pin_names $east_names -region right:[format %.2f-%.2f $map_channel_low $map_channel_high]
set_io_pin_constraint -pin_names $west_names -region left:[format %.2f-%.2f $band_bottom $band_top]
place_pins -hor_layers $pin_layer_side -ver_layers $pin_layer_clock -min_distance 2 -min_distance_in_tracks

write_db $::env(FLOW_OUT)
