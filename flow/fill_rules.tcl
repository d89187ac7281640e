# FILL SETTINGS
# Metal fill shapes are 1 um (the smallest of the kit's own generator) to
# 5 um (MFil.a2) wide, and 0.42 um from drawn metal (MFil.c). The kit's decks
# check only those two. The 0.6 um between fill shapes is the kit's value
# for MFil.b, which they leave out. TopMetal fill is 5 by 10 um, 3 um from
# drawn TopMetal and from other fill (TM1Fil.b, TM1Fil.c and the same for
# TopMetal2).
set metal_fill_gap 0.6         ;# between two metal fill shapes
set signal_fill_space 0.42     ;# to any other metal of the layer, signal wires included (MFil.c)
set clock_fill_space 1.5       ;# to clock wires
set top_fill_gap 3.05          ;# TM1Fil.b plus a grid step, as the kit's own generator keeps
set top_fill_space 3.05
set sram_fill_halo 1.0         ;# around an SRAM on Metal1 to Metal4
set die_fill_margin 1.0        ;# inside the die outline

# Signal wires keep only the rule's 0.42 um, twice the wire space, because
# Metal2 clears its global floor of 35% with some margin only so (35.5% at
# 0.5 um, 36.9% at 0.42 um). Clock wires keep 1.5 um, so that fill adds next
# to nothing to the tree's load and skew, which were balanced without it.

# Fill sizes in um (width by height), largest first. Metal2 and Metal4 run
# north to south, so their narrow shapes stand upright between the wires.
set fill_shapes {
    Metal1 {{5.0 5.0} {5.0 2.0} {5.0 1.0} {2.0 1.0} {1.0 1.0}}
    Metal2 {{5.0 5.0} {3.0 5.0} {2.0 5.0} {1.0 5.0} {2.0 2.0} {1.0 2.0} {1.0 1.0}}
    Metal3 {{5.0 5.0} {5.0 2.0} {5.0 1.0} {2.0 1.0} {1.0 1.0}}
    Metal4 {{5.0 5.0} {3.0 5.0} {2.0 5.0} {1.0 5.0} {2.0 2.0} {1.0 2.0} {1.0 1.0}}
    Metal5 {{5.0 5.0} {5.0 2.0} {5.0 1.0} {2.0 1.0} {1.0 1.0}}
    TopMetal1 {{5.0 10.0}}
    TopMetal2 {{10.0 5.0}}
}
set stream_layers {Metal1 8 Metal2 10 Metal3 30 Metal4 50 Metal5 67 TopMetal1 126 TopMetal2 134}   ;# the kit's layer map
set sram_fill_layers {Metal1 Metal2 Metal3 Metal4}   ;# the SRAMs' own layout is drawn on these

# RULES FILE
# One entry for each filled layer, or for the layers given.
proc microns {value} {
    format %.3f $value
}

proc write_fill_rules {path {layers {}}} {
    set entries {}
    dict for {layer shapes} $::fill_shapes {
        if {[llength $layers] > 0 && $layer ni $layers} {
            continue
        }
        if {[string match TopMetal* $layer]} {
            set gap $::top_fill_gap
            set space $::top_fill_space
        } else {
            set gap $::metal_fill_gap
            set space $::signal_fill_space
        }
        set widths [join [lmap size $shapes { microns [lindex $size 0] }] ", "]
        set heights [join [lmap size $shapes { microns [lindex $size 1] }] ", "]
        lappend entries "  \"$layer\": {\"layer\": [dict get $::stream_layers $layer], \"datatype\": 0, \"name\": \"$layer\",\
            \"space_to_outline\": [microns $::die_fill_margin],\
            \"non-opc\": {\"datatype\": 22, \"width\": \[$widths\], \"height\": \[$heights\],\
            \"space_to_fill\": [microns $gap], \"space_to_non_fill\": [microns $space]}}"
    }
    set file [open $path w]
    puts $file "{\"layers\": {\n[join $entries ",\n"]\n},\n\"outline\": {\"layer\": 189, \"datatype\": 4}}"
    close $file
}

# KEEP-OUTS
# Boxes of a temporary special net stand in for the SRAMs' own layout and
# for the clock wires' wider space while the fill is placed. density_fill
# keeps its space to special wires but ignores obstructions. The caller
# removes the net again after the fill. An SRAM's LEF obstructs only part of
# Metal2 and Metal4, though its layout covers them.
proc keep_out {layer x1 y1 x2 y2} {
    odb::dbSBox_create $::keepout_wire $layer $x1 $y1 $x2 $y2 STRIPE
    incr ::keepouts
}

proc add_fill_keepouts {block} {
    set tech [ord::get_db_tech]
    set keepout [odb::dbNet_create $block fill_keepout]
    $keepout setSpecial
    set ::keepout_wire [odb::dbSWire_create $keepout ROUTED]
    set ::keepouts 0

    set dbu [$block getDbUnitsPerMicron]
    set halo [expr {round($::sram_fill_halo * $dbu)}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        foreach layer $::sram_fill_layers {
            keep_out [$tech findLayer $layer] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
        }
    }

    set widen [expr {round(($::clock_fill_space - $::signal_fill_space) * $dbu)}]
    set clock_nets 0
    set shape [odb::dbShape]
    set wire_shapes [odb::dbWireShapeItr]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
            continue
        }
        incr clock_nets
        $wire_shapes begin [$net getWire]
        while {[$wire_shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set shape_layers [list [$via getBottomLayer] [$via getTopLayer]]
            } else {
                set shape_layers [list [$shape getTechLayer]]
            }
            foreach layer $shape_layers {
                if {[dict exists $::fill_shapes [$layer getName]]} {
                    keep_out $layer [expr {[$shape xMin] - $widen}] [expr {[$shape yMin] - $widen}] \
                        [expr {[$shape xMax] + $widen}] [expr {[$shape yMax] + $widen}]
                }
            }
        }
    }
    puts "fill: $::keepouts keep-outs, $clock_nets clock nets"
    return $keepout
}
