source [file join [file dirname [info script]] settings.tcl]
read_db $::env(FLOW_IN)

# Every layer in use is blocked over the whole die. The supply taps and the
# final obstructions are drawn from this by abstract_lef.py.
write_abstract_lef -bloat_occupied_layers $::env(FLOW_OUT)
