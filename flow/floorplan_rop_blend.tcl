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

source flow/partition_pins.tcl
