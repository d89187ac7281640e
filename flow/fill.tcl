source [file join [file dirname [info script]] fill_rules.tcl]
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(FLOW_THREADS)
read_db $::env(FLOW_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
if {[llength [$block getFills]] > 0} {
    error "fill: $::env(FLOW_IN) already has [llength [$block getFills]] fill shapes"
}
set report_dir $::env(FLOW_REPORTS)
file mkdir $report_dir
set start [clock milliseconds]

# RULES AND KEEP-OUTS
set rules_path [file rootname $::env(FLOW_OUT)].fill.json
write_fill_rules $rules_path
set dbu [$block getDbUnitsPerMicron]
set keepout [add_fill_keepouts $block]

# FILL
set die [$block getDieArea]
density_fill -rules $rules_path -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

odb::dbNet_destroy $keepout

# REPORT
# Fill area by layer, and any shape that leaves the die.
set outside 0
set count {}
set area {}
dict for {layer shapes} $fill_shapes {
    dict set count $layer 0
    dict set area $layer 0.0
}
foreach fill [$block getFills] {
    set box [$fill getRect]
    set layer [[$fill getTechLayer] getName]
    dict incr count $layer
    dict set area $layer [expr {[dict get $area $layer] + [$box dx] * double([$box dy]) / ($dbu * $dbu)}]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        incr outside
    }
}
set die_area [expr {[$die dx] * double([$die dy]) / ($dbu * $dbu)}]
set report [open $report_dir/fill.txt w]
puts $report [format "%-10s %9s %12s %8s" layer shapes um2 "% die"]
dict for {layer shapes} $fill_shapes {
    set layer_count [dict get $count $layer]
    set layer_area [dict get $area $layer]
    puts $report [format "%-10s %9d %12.0f %8.2f" $layer $layer_count $layer_area [expr {100.0 * $layer_area / $die_area}]]
}
puts $report "fill shapes outside the die: $outside"
puts $report "fill time: [expr {([clock milliseconds] - $start) / 1000}] s"
close $report
puts [exec cat $report_dir/fill.txt]
if {$outside > 0} {
    error "fill: $outside fill shapes leave the die"
}

write_db $::env(FLOW_OUT)
