# The extraction counts cell pins and macro obstructions next to a wire as
# metal, and sign-off's extraction does not. With no layers above and below
# in context, and each layer's capacitance scaled back up, pin access and
# wires over the SRAMs read as sign-off reads them. The scales go into a copy
# of the rules beside the SPEF.
proc write_scaled_rules {target} {
    set source [open $::extraction_rules r]
    set copy [open $target w]
    set layer ""
    set table ""
    while {[gets $source line] >= 0} {
        if {[regexp {^Metal (\d+) (\S+)} $line -> number table]} {
            set layer Metal$number
        } elseif {[dict exists $::layer_scales $layer] && [llength $line] == 4
                  && [string is double -strict [lindex $line 0]]} {
            lassign [dict get $::layer_scales $layer] resistance_scale capacitance_scale
            lassign $line distance coupling fringe resistance
            if {$table eq "RESOVER"} {
                set resistance [expr {$resistance * $resistance_scale}]
            } else {
                set coupling [expr {$coupling * $capacitance_scale}]
                set fringe [expr {$fringe * $capacitance_scale}]
            }
            set line [join [lmap value [list $distance $coupling $fringe $resistance] { format %.6g $value }]]
        }
        puts $copy $line
    }
    close $source
    close $copy
}

# Timing sees extracted wires only once they come back as SPEF. Sign-off
# reads the slow corner with the extracted capacitance scaled by 1.12 and the
# fast corner by 0.88, so each corner gets a copy with that unit. Returns the
# copies by corner.
# The platform's setRC.tcl leaves 2 ohms a cut on the via layers of the
# database, and the extraction takes its via resistance from there. Sign-off
# extracts with the technology LEF's values, ten times as much on Via1 to
# Via4, so those are put back first.
proc write_extraction {spef} {
    set tech [ord::get_db_tech]
    foreach {layer ohms} $::via_resistance {
        [$tech findLayer $layer] setResistance $ohms
    }
    set rules [file rootname $spef].rules
    write_scaled_rules $rules
    extract_parasitics -ext_model_file $rules -context_depth $::extraction_context
    write_spef $spef
    set file [open $spef r]
    set text [read $file]
    close $file
    set copies {}
    foreach {corner scale} $::extraction_scales {
        set copy [file rootname $spef]_$corner.spef
        set file [open $copy w]
        puts -nonewline $file [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
        close $file
        dict set copies $corner $copy
    }
    return $copies
}

# The caller defines the process corner first.
proc read_extraction {spef} {
    dict for {corner copy} [write_extraction $spef] {
        read_spef -corner $corner $copy
    }
}
