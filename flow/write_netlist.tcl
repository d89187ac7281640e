source [file join [file dirname [info script]] settings.tcl]
read_db $::env(FLOW_IN)
write_verilog -remove_cells $fill_cells $::env(FLOW_OUT)
