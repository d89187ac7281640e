source flow/settings.tcl

read_liberty [kit_view lib sg13g2_stdcell_slow_1p08V_125C.lib]
foreach master $sram_masters {
    read_liberty [kit_view lib ${master}_slow_1p08V_125C.lib]
}
read_db $::env(CHECK_IN)

# Fill and decap carry no logic and have no model.
set spacers {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] eq "CORE_SPACER"} {
            lappend spacers [$master getName]
        }
    }
}
write_verilog -remove_cells $spacers $::env(CHECK_OUT)
