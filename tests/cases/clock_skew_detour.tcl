# Three delay cells in front of one register's clock pin, far more skew than
# the tree may have.
set detour_names {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1" && [string match u_arbiter.* [$inst getName]]} {
        lappend detour_names [$inst getName]
    }
}
if {![llength $detour_names]} {
    error "clock_skew_detour: no arbiter scan flop"
}
set detour_pin "[lindex [lsort $detour_names] 0]/CLK"
for {set index 0} {$index < 3} {incr index} {
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins $detour_pin] \
        -buffer_name clock_detour_$index -net_name clock_detour_$index
}
puts "clock_skew_detour: three delay cells before $detour_pin"
