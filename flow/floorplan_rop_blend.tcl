# Partition macros and pins, drawn for the SW copy (R0): the spine is to the east
# and the middle of the die to the north.

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Macros on the west side, mirrored (MY) so that their pins face east. The
# microcode RAM sits in the SW corner and the first register file copy in the NW
# corner, both flush with the core edges, so no short rows are left beside them.
# The second copy stands on the north edge with a strip of logic rows between the
# copies that is wide enough to get its own taps.
set ucode [macros_of fakeram_256x64]
set regfiles [macros_of fakeregfile_128x64]
if {[llength $ucode] != 1 || [llength $regfiles] != 2} {
    error "expected one microcode RAM and two register file copies, found $ucode $regfiles"
}

place_macro_inside $ucode $core_left $core_bottom MY
set regfile_y [expr {$core_top - [macro_height [lindex $regfiles 0]]}]
place_macro_inside [lindex $regfiles 0] $core_left $regfile_y MY
set second_x [expr {$core_left + [macro_width [lindex $regfiles 0]] + $regfile_gap}]
place_macro_inside [lindex $regfiles 1] $second_x $regfile_y MY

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
