source [file join [file dirname [info script]] settings.tcl]
read_db $::env(FLOW_IN)
write_def $::env(FLOW_OUT)
