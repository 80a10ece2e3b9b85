# Port registers in the west strip, beside their pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip_left [[$block getCoreArea] xMin]
set strip_right [expr {$strip_left + round($west_strip * $dbu)}]

set strip_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $strip_right} {
        lappend strip_rows $row
    }
}
if {![llength $strip_rows]} {
    error "no rows in the west strip"
}

# Taps and spares stay where they are
set taken {}
foreach inst [$block getInsts] {
    if {![$inst isFixed]} continue
    set box [$inst getBBox]
    if {[$box xMin] < $strip_right} {
        lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc free_at {x y width height} {
    global taken
    foreach box $taken {
        lassign $box x0 y0 x1 y1
        if {$x < $x1 && $x + $width > $x0 && $y < $y1 && $y + $height > $y0} {
            return 0
        }
    }
    return 1
}

# Register of each port bit, by name
set registers {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach {port prefix} $strip_registers {
        if {[string first $prefix $name] != 0} continue
        set rest [string range $name [string length $prefix] end]
        if {[regexp {^\\?\[([0-9]+)\\?\]\$} $rest -> bit]} {
            dict set registers "$port\[$bit\]" $inst
        } elseif {[string index $rest 0] eq "\$"} {
            dict set registers $port $inst
        }
    }
}

set placed 0
dict for {pin_name inst} $registers {
    set bterm [$block findBTerm $pin_name]
    if {$bterm eq "NULL"} {
        error "register [$inst getName] has no port $pin_name"
    }
    set box [$bterm getBBox]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]

    set rows [lsort -integer -index 0 [lmap row $strip_rows {
        set row_box [$row getBBox]
        list [expr {abs(([$row_box yMin] + [$row_box yMax]) / 2 - $pin_y)}] $row
    }]]
    set spot ""
    foreach entry $rows {
        set row [lindex $entry 1]
        set row_box [$row getBBox]
        set step [$row getSpacing]
        for {set x [$row_box xMin]} {$x + $width <= [$row_box xMax]} {incr x $step} {
            if {[free_at $x [$row_box yMin] $width $height]} {
                set spot [list $x [$row_box yMin] [$row getOrient]]
                break
            }
        }
        if {$spot ne ""} break
    }
    if {$spot eq ""} {
        error "no room in the west strip for [$inst getName]"
    }

    lassign $spot x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend taken [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
    incr placed
    puts [format "port register %s at %.3f %.3f, %.2f um from its pin" [$inst getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {abs($y + $height / 2 - $pin_y) / double($dbu)}]]
}

set expected 0
foreach bterm [$block getBTerms] {
    foreach {port prefix} $strip_registers {
        if {[regexp "^$port\\\[\[0-9\]+\\\]\$|^$port\$" [$bterm getName]]} {
            incr expected
        }
    }
}
if {$placed != $expected} {
    error "placed $placed port registers for $expected port bits"
}
puts "port registers: $placed placed in the west strip"
