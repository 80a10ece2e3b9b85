# Gate on a placed checkpoint: constraints that match nothing, unconstrained
# endpoints, illegal macros and supply pins off the grid. Exits 1 on any fault.

source flow/load.tcl
load_design $build/$::env(CHECK_STAGE).odb
set faults {}

# Constraints that match nothing: read the SDC again with the object queries
# counting empty answers.
set unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
    rename $query ::checked_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [::checked_QUERY {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            lappend ::unmatched "QUERY $args"
        }
        return $found
    }]
}
read_sdc $::env(SDC_FILE)
foreach query $queries {
    rename $query {}
    rename ::checked_$query $query
}
foreach query $unmatched {
    lappend faults "constraint matches nothing: $query"
}

# Unconstrained endpoints
with_output_to_variable text { check_setup -unconstrained_endpoints -verbose }
if {[regexp {There (are|is) ([0-9]+) unconstrained endpoint} $text -> - count]} {
    lappend faults "$count unconstrained endpoints, such as [lrange [split [string trim $text] \n] 1 5]"
}

# Macros: inside the core, on the grid, upright, fixed and apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [expr {int(round(0.001 * [$block getDbUnitsPerMicron]))}]
set macros [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set inst
}]
foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "macro $name is not fixed ([$macro getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend faults "macro $name is off the manufacturing grid"
    }
    if {[$macro getOrient] ni {R0 MX MY R180}} {
        lappend faults "macro $name is turned ([$macro getOrient]) and its M4 pins lose their tracks"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend faults "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}

# Supplies: every supply pin on its net, and each net in one piece
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr floating
        }
    }
}
if {$floating} {
    lappend faults "$floating supply pins are on no net"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend faults "grid $net is not in one piece: $message"
    }
}

# Scan chains as stitched
set lengths {}
set chains [open $build/scan_chains.txt]
foreach line [split [read $chains] \n] {
    if {[regexp {^([0-9]+) [0-9]+ } $line -> chain]} {
        dict incr lengths $chain
    }
}
close $chains
if {[dict size $lengths] != $scan_chains} {
    lappend faults "[dict size $lengths] scan chains, expected $scan_chains"
}
dict for {chain length} $lengths {
    if {$length > $scan_max_flops} {
        lappend faults "scan chain $chain has $length flops, over $scan_max_flops"
    }
}

foreach fault $faults {
    puts "FAULT $fault"
}
puts "check_place: [llength $faults] faults on $::env(CHECK_STAGE)"
exit [expr {[llength $faults] > 0}]
