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
# Supply nets are drawn only in the picture of the top supply layers.
set supply [expr {[info exists ::env(FLOW_IMAGE_SUPPLY)] && $::env(FLOW_IMAGE_SUPPLY)}]
lappend options -display_option [list Nets/Power $supply] -display_option [list Nets/Ground $supply]
set width [expr {[info exists ::env(FLOW_IMAGE_WIDTH)] ? $::env(FLOW_IMAGE_WIDTH) : 1600}]
save_image -width $width {*}$options $::env(FLOW_IMAGE)
