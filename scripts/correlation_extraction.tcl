source flow/settings.tcl
source flow/extraction.tcl
if {[info exists ::env(CORRELATION_SETTINGS)] && $::env(CORRELATION_SETTINGS) ne ""} {
    source $::env(CORRELATION_SETTINGS)
}
set_thread_count $::env(FLOW_THREADS)

read_db $::env(CHECK_IN)

# A failing case may change the extraction settings here.
if {[info exists ::env(CORRELATION_EDIT)] && $::env(CORRELATION_EDIT) ne ""} {
    source $::env(CORRELATION_EDIT)
}

define_process_corner -ext_model_index 0 X
dict for {corner copy} [write_extraction $::env(CHECK_OUT)] {
    puts "extraction $corner $copy"
}
