source [file join [file dirname [info script]] settings.tcl]

# The layout comes as DEF, since this tool reads no database of the router's.
read_lef [kit_view lef sg13g2_tech.lef]
read_lef [kit_view lef sg13g2_stdcell.lef]
foreach master $sram_masters {
    read_lef [kit_view lef $master.lef]
}
read_def $::env(FLOW_IN)

set options {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2 Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
    lappend options -display_option [list Layers/$layer [expr {$layer in $::env(FLOW_IMAGE_LAYERS)}]]
}
lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
save_image -width 1600 {*}$options $::env(FLOW_IMAGE)
