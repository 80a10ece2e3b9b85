# Top macros and pins: four partitions 2x2 around a vertical spine, the tile
# banks in the spine's outer columns and the color queue in its centre column.

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core_left [expr {[$core xMin] / $dbu}]
set core_right [expr {[$core xMax] / $dbu}]
set core_bottom [expr {[$core yMin] / $dbu}]
set core_top [expr {[$core yMax] / $dbu}]
set middle [expr {($core_bottom + $core_top) / 2.0}]

# Partitions: one outline in four orientations, so that each copy's pin edge
# faces the spine and its dispatch end faces the middle channel
set partitions [macros_of rop_blend]
if {[llength $partitions] != 4} {
    error "expected four partitions, found $partitions"
}
set partition_width [macro_width [lindex $partitions 0]]
set partition_height [macro_height [lindex $partitions 0]]
set west_x [expr {$core_left + $west_strip}]
set east_x [expr {$core_right - $partition_width}]
set south_y $core_bottom
# Rows that the outline leaves over stay at the north edge, above the north
# partitions
set north_rows [expr {[info exists north_spare_rows] ? $north_spare_rows * $row_height : 0.0}]
set north_y [expr {$core_top - $north_rows - $partition_height}]
set channel [expr {$north_y - $south_y - $partition_height}]
if {$channel > $max_channel} {
    error "channel of $channel um between partitions, over $max_channel"
}

foreach name $partitions {
    regexp {_(sw|nw|se|ne)$} $name -> corner
    switch $corner {
        sw { place_macro_inside $name $west_x $south_y R0 }
        nw { place_macro_inside $name $west_x $north_y MX }
        se { place_macro_inside $name $east_x $south_y MY }
        ne { place_macro_inside $name $east_x $north_y R180 }
    }
}

# Tile banks: pairs 0 and 1 in the west column, 2 and 3 in the east, each pair
# stacked against the core edge so that the middle band stays free for the
# dispatcher. Pins face the centre of the spine. A gap between a bank column and
# the partitions leaves room to reach the partitions' M4 pins.
set spine_left [expr {$west_x + $partition_width}]
set spine_right $east_x
set bank_width [macro_width [lindex [macros_of fakeregfile_128x64] 0]]
set bank_height [macro_height [lindex [macros_of fakeregfile_128x64] 0]]
set column_x(west) [expr {$spine_left + $spine_pin_gap}]
set column_x(east) [expr {$spine_right - $spine_pin_gap - $bank_width}]
set facing(west) MY
set facing(east) R0

foreach {pair column end} {0 west south 1 west north 2 east south 3 east north} {
    set low u_tile_buffer.u_bank_${pair}_low.u_macro
    set high u_tile_buffer.u_bank_${pair}_high.u_macro
    if {$end eq "south"} {
        set stack [list $low $core_bottom $high [expr {$core_bottom + $bank_height + $bank_gap}]]
    } else {
        set stack [list $high [expr {$core_top - $bank_height}] $low [expr {$core_top - 2 * $bank_height - $bank_gap}]]
    }
    foreach {name y} $stack {
        if {[$block findInst $name] eq "NULL"} {
            error "no tile bank $name"
        }
        place_macro_inside $name $column_x($column) $y $facing($column)
    }
}

# Color queue: the centre column, two SRAMs above and two below the middle band,
# pins towards the west lane where the ingress writes arrive
set queues [macros_of fakeregfile_64x64]
set queue_height [macro_height [lindex $queues 0]]
set queue_x [expr {($spine_left + $spine_right) / 2.0 - $bank_width / 2.0}]
set band_top [expr {$core_top - 2 * $bank_height - $bank_gap - $macro_halo}]
set band_bottom [expr {$core_bottom + 2 * $bank_height + $bank_gap + $macro_halo}]
foreach name $queues y [list \
        [expr {$band_top + $queue_gap + $queue_height}] $band_top \
        [expr {$band_bottom - $queue_height}] [expr {$band_bottom - 2 * $queue_height - $queue_gap}]] {
    place_macro_inside $name $queue_x $y R0
}

# Pins. West: the fragment port, clock, reset and scan around the middle, with
# the clock at its centre, and the kill and retire ports at the south end. East:
# the resolve port around the middle.
proc expand {groups} {
    set names {}
    foreach group $groups {
        lappend names {*}[interleave $group]
    }
    return $names
}

set pin_layer $west_pin_layer
place_pin -pin_name clk -layer $pin_layer -location [list 0 $middle] -force_to_die_boundary
set around_clock [expand $pins_west_middle]
set half [expr {[llength $around_clock] / 2}]
place_pin_column [lreverse [lrange $around_clock 0 [expr {$half - 1}]]] 0 \
    [expr {$middle - $west_middle_span / 2.0}] [expr {$middle - $clock_keepout}]
place_pin_column [lrange $around_clock $half end] 0 \
    [expr {$middle + $clock_keepout}] [expr {$middle + $west_middle_span / 2.0}]
set south_end [expand $pins_west_south]
place_pin_column $south_end 0 $pin_end_margin [expr {$pin_end_margin + $west_south_span}]

set pin_layer $east_pin_layer
set resolve [expand $pins_east_middle]
place_pin_column $resolve [lindex $die_size 0] \
    [expr {$middle - $east_middle_span / 2.0}] [expr {$middle + $east_middle_span / 2.0}]

set placed [llength [concat clk $around_clock $south_end $resolve]]
set ports [llength [$block getBTerms]]
if {$placed != $ports} {
    error "placed $placed of $ports pins: a port is missing from the pin lists"
}
