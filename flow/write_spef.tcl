source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] view_corners.tcl]
source [file join [file dirname [info script]] extraction.tcl]
read_db $::env(FLOW_IN)

# EXTRACTION
# The routing stage's extraction, one run, with a copy for each corner whose
# capacitance unit carries the corner's scale. The unscaled run is the
# typical corner's.
define_process_corner -ext_model_index 0 X
set prefix [file rootname $::env(FLOW_OUT)]
set copies [write_extraction $prefix.nominal.spef]
file rename -force $prefix.nominal.spef ${prefix}_typical.spef
file delete $prefix.nominal.rules
dict for {corner copy} $copies {
    file rename -force $copy ${prefix}_$corner.spef
}
foreach corner [dict keys $view_corners] {
    if {![file exists ${prefix}_$corner.spef]} {
        error "no extraction written for the $corner corner"
    }
}
