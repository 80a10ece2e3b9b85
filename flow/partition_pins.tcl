# Pins: every signal on the east edge, the clock at its middle. The dispatch,
# done and scan pins take the north half, towards the dispatcher in the middle of
# the spine. The tile read and write bits alternate down the south half, since
# both go to the same bank pairs.
set middle [expr {[lindex $die_size 1] / 2.0}]
set east [lindex $die_size 0]
place_pin -pin_name clk -layer $pin_layer -location [list $east $middle] -force_to_die_boundary

set north {}
foreach group $pins_north {
    lappend north {*}[interleave $group]
}
set south {}
foreach group $pins_south {
    lappend south {*}[interleave $group]
}
place_pin_column [lreverse $north] $east \
    [expr {$middle + $clock_keepout}] [expr {[lindex $die_size 1] - $pin_end_margin}]
place_pin_column $south $east \
    [expr {$middle - $clock_keepout}] $pin_end_margin

set placed [llength [concat $north $south clk]]
set ports [llength [$block getBTerms]]
if {$placed != $ports} {
    error "placed $placed of $ports pins: a port is missing from the pin lists"
}
