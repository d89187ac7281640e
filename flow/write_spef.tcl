source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] view_corners.tcl]
read_db $::env(FLOW_IN)

# EXTRACTION
# The routing stage's extraction: the platform's rules, one run, and a copy
# for each corner whose capacitance unit carries the corner's scale.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set prefix [file rootname $::env(FLOW_OUT)]
set nominal $prefix.nominal.spef
write_spef $nominal

set file [open $nominal r]
set text [read $file]
close $file
file delete $nominal
if {![regexp {\*C_UNIT 1 PF} $text]} {
    error "$nominal has no '*C_UNIT 1 PF' line to scale"
}
dict for {corner views} $view_corners {
    set file [open ${prefix}_$corner.spef w]
    puts -nonewline $file [regsub {\*C_UNIT 1 PF} $text "*C_UNIT [dict get $views scale] PF"]
    close $file
}
