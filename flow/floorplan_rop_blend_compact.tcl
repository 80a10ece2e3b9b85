# Partition macros and pins of the compact outline, drawn for the SW copy (R0)

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

set ucode [macros_of fakeram_256x64]
set regfiles [macros_of fakeregfile_128x64]
if {[llength $ucode] != 1 || [llength $regfiles] != 2} {
    error "expected one microcode RAM and two register file copies, found $ucode $regfiles"
}

# Register file copies stacked in the west column, pins east towards operand
# select. The rows between them run the full width and get their own taps.
place_macro_inside [lindex $regfiles 0] $core_left $core_bottom MY
set regfile_y [expr {$core_top - [macro_height [lindex $regfiles 1]]}]
place_macro_inside [lindex $regfiles 1] $core_left $regfile_y MY

# Microcode RAM against the north or south edge east of the column, pins
# east towards fetch and the scheduler. The strip between it and the column
# carries the register reads of the copy that it faces.
set ucode_x [expr {$core_left + [macro_width [lindex $regfiles 0]] + $ucode_gap}]
if {$ucode_edge eq "north"} {
    set ucode_y [expr {$core_top - [macro_height $ucode]}]
} else {
    set ucode_y $core_bottom
}
place_macro_inside $ucode $ucode_x $ucode_y MY

source flow/partition_pins.tcl
