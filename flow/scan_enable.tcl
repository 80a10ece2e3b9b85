# Scan enable tree, built before placement repair and again after the clock tree

# Both modes hold scan_en constant, so the timer gives its net no slew and
# repair never sees it. We build its tree by location, size it with the case
# lifted, and mark it so that no later repair resizes or rebuffers it. The
# clock tree builder moves clock gates by up to 60 um, which stretches their
# leaves, so the tree is built again once the clock tree stands.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port [$block findBTerm scan_en]
set port_net [$port getNet]

proc iterm_center {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Splits items {x y object} into groups of at most size whose bounding box
# spans at most span (half its perimeter), cutting each set across its
# longer side
proc location_groups {items size span} {
    set xs [lmap item $items { lindex $item 0 }]
    set ys [lmap item $items { lindex $item 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set count [expr {max(int(ceil([llength $items] / double($size))), $width + $height > $span ? 2 : 1)}]
    if {$count <= 1 || [llength $items] == 1} {
        return [list $items]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
    set cut [expr {round([llength $items] * ($count / 2) / double($count))}]
    concat [location_groups [lrange $sorted 0 [expr {$cut - 1}]] $size $span] \
        [location_groups [lrange $sorted $cut end] $size $span]
}

proc centroid {items} {
    set xs [lmap item $items { lindex $item 0 }]
    set ys [lmap item $items { lindex $item 1 }]
    list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}

proc add_driver {name x y loads} {
    global block scan_enable_buffers
    set master [[ord::get_db] findMaster [lindex $scan_enable_buffers 0]]
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_out]
    [$buffer findITerm Y] connect $net
    foreach iterm $loads {
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
        $iterm connect $net
    }
    return $buffer
}

# The buffers and inverters already on the net, from timing-driven global
# placement or an earlier build of this tree, go. Their loads (scan flops,
# clock gates, and at the top the partitions' scan_en pins) return to the
# port net.
set loads {}
set old_cells {}
set old_nets {}
set nets [list [list $port_net 0]]
while {[llength $nets]} {
    lassign [lindex $nets 0] net inverted
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $master]} {
            lappend old_cells $inst
            lappend old_nets [[$inst findITerm Y] getNet]
            lappend nets [list [[$inst findITerm Y] getNet] [expr {$inverted ^ [string match INV* $master]}]]
        } elseif {$inverted} {
            error "scan_en reaches [$inst getName] inverted"
        } else {
            lappend loads $iterm
        }
    }
}
$port_net setDoNotTouch 0
foreach net $old_nets {
    $net setDoNotTouch 0
}
foreach inst $old_cells {
    $inst setDoNotTouch 0
}
foreach iterm $loads {
    if {[$iterm getNet] ne $port_net} {
        $iterm disconnect
        $iterm connect $port_net
    }
}
foreach inst $old_cells {
    odb::dbInst_destroy $inst
}
foreach net $old_nets {
    odb::dbNet_destroy $net
}
puts "scan_en tree: [llength $old_cells] buffers and inverters taken out"

set items [lmap iterm $loads { list {*}[iterm_center $iterm] $iterm }]
set load_count [llength $items]

# A load further than the repeater distance from its driver gets repeaters
# on the straight line between them. Returns the pin that the driver takes.
proc repeat_toward {x y item} {
    global buffers repeater_distance
    lassign $item load_x load_y load
    set pieces [expr {max(1, int(ceil((abs($load_x - $x) + abs($load_y - $y)) / double($repeater_distance))))}]
    for {set piece [expr {$pieces - 1}]} {$piece > 0} {incr piece -1} {
        set buffer [add_driver scan_enable_repeater_[llength $buffers] \
            [expr {round($x + ($load_x - $x) * $piece / double($pieces))}] \
            [expr {round($y + ($load_y - $y) * $piece / double($pieces))}] [list $load]]
        lappend buffers $buffer
        set load [$buffer findITerm A]
    }
    return $load
}

# Leaves, each on loads within the leaf span, then branches grouped by count,
# each buffer at the centre of what it drives, until one buffer drives the
# whole tree
set buffers {}
set repeater_distance [expr {round($scan_enable_repeater_distance * $dbu)}]
set level 0
set fanout $scan_enable_leaf_fanout
set span [expr {round($scan_enable_leaf_span * $dbu)}]
while {$level == 0 || [llength $items] > 1} {
    set next {}
    foreach group [location_groups $items $fanout $span] {
        set name [expr {$level == 0 ? "scan_enable_leaf_[llength $next]" : "scan_enable_branch_${level}_[llength $next]"}]
        set center [centroid $group]
        set buffer [add_driver $name {*}$center [lmap item $group { repeat_toward {*}$center $item }]]
        lappend next [list {*}$center [$buffer findITerm A]]
        lappend buffers $buffer
    }
    puts "scan_en tree: level $level has [llength $next] buffers on [llength $items] loads"
    set items $next
    set fanout $scan_enable_branch_fanout
    set span 1e12
    incr level
}

# The port buffer stands at the pin, one row inside the core
set box [[lindex [$port getBPins] 0] getBBox]
set core [$block getCoreArea]
set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2 * $dbu)}]
set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - $dbu)}]
set port_buffer [add_driver scan_enable_port $x $y [list [repeat_toward $x $y [lindex $items 0]]]]
[$port_buffer findITerm A] connect $port_net
lappend buffers $port_buffer

# Sizing: each driver steps up the list until every pin it drives meets the
# slew target at SS on the placement estimate. The target is well under the
# 320 ps limit because routed wire and extraction read slower than the
# estimate, and the leaf nets then cost the most.
proc worst_load_slew {buffer} {
    set worst {0.0 ""}
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set slew [get_property $pin slew_max]
            if {$slew > [lindex $worst 0]} {
                set worst [list $slew [get_full_name $pin]]
            }
        }
    }
    return $worst
}

unset_case_analysis [get_ports scan_en]
for {set round 1} {$round <= 2 * [llength $scan_enable_buffers]} {incr round} {
    estimate_parasitics -placement
    set resized 0
    foreach buffer $buffers {
        set step [lsearch -exact $scan_enable_buffers [[$buffer getMaster] getName]]
        if {[lindex [worst_load_slew $buffer] 0] > $scan_enable_slew_target
                && $step < [llength $scan_enable_buffers] - 1} {
            $buffer swapMaster [[ord::get_db] findMaster [lindex $scan_enable_buffers [expr {$step + 1}]]]
            incr resized
        }
    }
    if {!$resized} break
}

set worst {0.0 ""}
set sizes {}
foreach buffer $buffers {
    dict incr sizes [[$buffer getMaster] getName]
    set slew [worst_load_slew $buffer]
    if {[lindex $slew 0] > [lindex $worst 0]} {
        set worst $slew
    }
}
lassign $worst slew pin
puts "scan_en tree: $load_count loads, [llength $buffers] buffers ($sizes), sized in $round rounds,\
    worst slew [format %.1f $slew] ps at $pin"
if {$slew > $scan_enable_slew_target} {
    error "scan_en tree misses its slew target of $scan_enable_slew_target ps at $pin"
}

# Kept from later repair, and the case goes back on
foreach buffer $buffers {
    set_dont_touch [get_cells [$buffer getName]]
    set_dont_touch [get_nets [[[$buffer findITerm Y] getNet] getName]]
}
set_dont_touch [get_nets [$port_net getName]]
read_sdc $::env(SDC_FILE)
