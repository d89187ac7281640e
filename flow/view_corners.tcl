# VIEW CORNERS
# Suffixes of the cell and SRAM Liberty files, and the capacitance scale of the
# extraction, for each corner of the block's views. The slow and fast scales
# are the routing stage's own. The SRAMs are characterized at -55 C where the
# cells are at -40 C.
set view_corners [dict create \
    slow    [dict create cells slow_1p08V_125C sram slow_1p08V_125C scale [dict get $extraction_scales slow]] \
    typical [dict create cells typ_1p20V_25C sram typ_1p20V_25C scale 1.0] \
    fast    [dict create cells fast_1p32V_m40C sram fast_1p32V_m55C scale [dict get $extraction_scales fast]]]

# Only the named corner's views are loaded, so that no figure of another
# corner can leak into a view.
proc read_corner_liberty {corner} {
    if {![dict exists $::view_corners $corner]} {
        error "no view corner '$corner': [dict keys $::view_corners]"
    }
    set views [dict get $::view_corners $corner]
    read_liberty [kit_view lib sg13g2_stdcell_[dict get $views cells].lib]
    foreach master $::sram_masters {
        read_liberty [kit_view lib ${master}_[dict get $views sram].lib]
    }
}
