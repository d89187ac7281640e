# Timing sees extracted wires only once they come back as SPEF. Sign-off
# reads the slow corner with the extracted capacitance scaled by 1.12 and the
# fast corner by 0.88, so each corner here gets a copy with that unit.
proc read_extraction {spef} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $spef
    set file [open $spef r]
    set text [read $file]
    close $file
    foreach {corner scale} $::extraction_scales {
        set copy [file rootname $spef]_$corner.spef
        set file [open $copy w]
        puts -nonewline $file [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
        close $file
        read_spef -corner $corner $copy
    }
}
define_process_corner -ext_model_index 0 X
