# Functional ECO on the routed top: the cells that eco_logic.py lists go into
# free rows around a locked layout, join the clock tree and a scan chain, and
# only the touched nets are routed again.

set ::clock_tree_built 1
source flow/load.tcl
load_design $::env(ECO_START)
source $::env(REPAIR_SETTINGS_SCRIPT)
source $::env(ECO_CELLS)
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set report [open $build/eco.rpt w]

proc note {text} {
    global report
    puts $text
    puts $report $text
}

# Placed utilization of the spine, the core between the partitions' columns
proc spine_utilization {} {
    set block [ord::get_db_block]
    set west {}
    set east {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "rop_blend"} continue
        lappend west [[$inst getBBox] xMax]
        lappend east [[$inst getBBox] xMin]
    }
    set left [tcl::mathfunc::min {*}$west]
    set right [tcl::mathfunc::max {*}$east]
    set core [$block getCoreArea]
    set free [expr {double($right - $left) * ([$core yMax] - [$core yMin])}]
    set cells 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller]} continue
        lassign [$inst getLocation] x y
        if {$x < $left || $x >= $right} continue
        set area [expr {double([$master getWidth]) * [$master getHeight]}]
        if {[$master isBlock]} {
            set free [expr {$free - $area}]
        } else {
            set cells [expr {$cells + $area}]
        }
    }
    expr {100.0 * $cells / $free}
}

# Start of the ECO: every cell's place, kept to compare at the end
remove_fillers
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
}
set spine_before [spine_utilization]
note "start: [dict size $start_cells] cells, spine placed utilization [format %.2f $spine_before]%"

set start_nets [lmap net [$block getNets] { $net getName }]
global_route -start_incremental

# New nets and cells
proc eco_net {reference} {
    set block [ord::get_db_block]
    switch [lindex $reference 0] {
        new {
            set net [$block findNet [lindex $reference 1]]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block [lindex $reference 1]]
            }
            return $net
        }
        pin {
            lassign $reference - name pin
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "no cell $name in the start layout"
            }
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL"} {
                error "$name/$pin is not connected in the start layout"
            }
            return $net
        }
        port {
            return [[$block findBTerm [lindex $reference 1]] getNet]
        }
        clock {
            return NULL
        }
    }
}

# Some nets of the start (the scan_en tree) are marked dont_touch in the
# database; a new load is connected through the mark
proc connect_pin {iterm net} {
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $kept
}

# New registers become their scan twins at once, as the flow's scan swap does
set new_cells {}
set new_registers {}
foreach cell $eco_cells {
    lassign $cell name master_name kind connections
    if {$kind eq "register"} {
        regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master_name -> drive suffix
        set master_name SDFHx${drive}_$suffix
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    foreach connection $connections {
        lassign $connection pin reference
        set net [eco_net $reference]
        if {$net ne "NULL"} {
            connect_pin [$inst findITerm $pin] $net
        }
    }
    lappend new_cells $inst
    if {$kind eq "register"} {
        lappend new_registers $inst
    }
}
note "added: [llength $new_cells] cells of logic, [llength $new_registers] of them registers"

# Rewired pins leave their tie cells, which stay in place with nothing to
# drive, since the ECO removes no cell
set rerouted {}
set untied 0
foreach entry $eco_rewired {
    lassign $entry name pin reference
    set iterm [[$block findInst $name] findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        odb::dbWire_destroy [$old getWire]
        dict set rerouted [$old getName] 1
        incr untied
    }
    connect_pin $iterm [eco_net $reference]
}
note "rewired: [llength $eco_rewired] pins, $untied of them taken off a tie cell"

# Rough places: each new cell at the mean of the pins on its nets, settled
# over a few rounds, then legalized in free rows
proc pin_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    list $x $y
}

set core [$block getCoreArea]
foreach inst $new_cells {
    $inst setLocation [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]
}
for {set round 0} {$round < 20} {incr round} {
    foreach inst $new_cells {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                if {[$other getInst] eq $inst} continue
                lassign [pin_point $other] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs]} {
            $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        }
    }
}
foreach inst $new_cells {
    $inst setPlacementStatus PLACED
}
detailed_placement

# Clock: each new register joins the nearest leaf of the ungated tree that
# clocks plain top flops, so its latency matches theirs
proc ungated {net} {
    while 1 {
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set master [[$driver getInst] getMaster]
        if {![regexp {^(BUF|INV|CKINV)} [$master getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![ungated $net]} continue
    set flops 0
    set other 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            incr flops
        } else {
            incr other
        }
    }
    if {$flops && !$other} {
        lappend leaves $net
    }
}
foreach register $new_registers {
    lassign [$register getLocation] x y
    set best ""
    foreach net $leaves {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            lassign [pin_point $iterm] lx ly
            set distance [expr {abs($lx - $x) + abs($ly - $y)}]
            if {$best eq "" || $distance < [lindex $best 1]} {
                set best [list $net $distance]
            }
        }
    }
    set leaf [lindex $best 0]
    connect_pin [$register findITerm CLK] $leaf
    dict set rerouted [$leaf getName] 1
    note "clock: [$register getName] on [$leaf getName], driver [format %.1f [expr {[lindex $best 1] / double($dbu)}]] um away"
}

# Scan: the new registers go into the chain of the nearest flop, after it,
# and take that flop's scan_en leaf
set anchor ""
lassign [[lindex $new_registers 0] getLocation] x y
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || $inst in $new_registers} continue
    lassign [$inst getLocation] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$anchor eq "" || $distance < [lindex $anchor 1]} {
        set anchor [list $inst $distance]
    }
}
set anchor [lindex $anchor 0]
set anchor_out [[$anchor findITerm QN] getNet]
set scan_enable [[$anchor findITerm SE] getNet]
set next_in {}
foreach iterm [$anchor_out getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend next_in $iterm
    }
}
foreach bterm [$anchor_out getBTerms] {
    lappend next_in $bterm
}
if {[llength $next_in] != 1} {
    error "[$anchor getName] feeds [llength $next_in] scan inputs"
}
set next_in [lindex $next_in 0]
$next_in disconnect
set previous $anchor_out
foreach register [lsort -command {apply {{a b} {
        expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $new_registers] {
    connect_pin [$register findITerm SI] $previous
    connect_pin [$register findITerm SE] $scan_enable
    set previous [[$register findITerm QN] getNet]
}
if {[string match *ITerm* $next_in]} {
    connect_pin $next_in $previous
} else {
    $next_in connect $previous
}
foreach net [list $anchor_out $scan_enable] {
    dict set rerouted [$net getName] 1
}
note "scan: [llength $new_registers] registers after [$anchor getName] on [$scan_enable getName]"

# Chain record with the new registers in place
set chains [open $::env(ECO_CHAINS_IN)]
set lines [split [string trimright [read $chains] \n] \n]
close $chains
set chains [open $build/scan_chains.txt w]
set anchor_name [$anchor getName]
set shift 0
set inserted 0
foreach line $lines {
    if {[string match #* $line]} {
        puts $chains $line
        continue
    }
    regexp {^(\S+) (\S+) (\S+)$} $line -> chain position name
    if {$inserted && $chain != $anchor_chain} {
        set shift 0
    }
    puts $chains "$chain [expr {$position + $shift}] $name"
    if {$name eq $anchor_name} {
        set anchor_chain $chain
        foreach register [lsort -command {apply {{a b} {
                expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $new_registers] {
            incr shift
            puts $chains "$chain [expr {$position + $shift}] [$register getName]"
        }
        set inserted 1
    }
}
close $chains
if {!$inserted} {
    error "$anchor_name is missing from the chain record"
}

# New nets: buffered to their slew, capacitance and fanout limits. Every
# cell and net of the start stays as it is.
set_dont_touch [get_cells [dict keys $start_cells]]
set_dont_touch [get_nets $start_nets]
set_max_fanout $repair_max_fanout [current_design]

# The SRAM views' 227 ps input limit, which the constraints give the whole
# design. The start's nets are dont_touch and keep what they have.
set pin_slew_limit 227
set_max_transition $pin_slew_limit [current_design]
estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
detailed_placement

# Hold on the new paths, with the partition's margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent {*}$hold_repair_options
detailed_placement
check_placement -verbose

# The start's cells and nets are free again for routing and fill
unset_dont_touch [get_cells [dict keys $start_cells]]
unset_dont_touch [get_nets $start_nets]

# Every cell that the ECO added, and every net that it touched, loses its
# wires and is routed again
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set rerouted [$net getName] 1
        }
    }
}
foreach name [dict keys $rerouted] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $build/eco.congestion.rpt

# The same M5 strips along the SRAMs' pin edges as in routing, so that the
# SRAM pins are reached along M4 from outside the macro. They only steer the
# router and go again afterwards.
set m5 [[ord::get_db_tech] findLayer M5]
set strip [expr {round(1.0 * $dbu)}]
foreach inst [$block getInsts] {
    if {![string match fakeregfile* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    if {[$inst getOrient] in {MY R180}} {
        odb::dbObstruction_create $block $m5 [expr {[$box xMax] - $strip}] [$box yMin] [$box xMax] [$box yMax]
    } else {
        odb::dbObstruction_create $block $m5 [$box xMin] [$box yMin] [expr {[$box xMin] + $strip}] [$box yMax]
    }
}
detailed_route -output_drc $build/eco.drc.rpt -droute_end_iter $droute_iterations \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
}

# Restore the start's placement states, then fill
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name]} {
        $inst setPlacementStatus [lindex [dict get $start_cells $name] 2]
    }
}
filler_placement $filler_masters
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $build/eco.check.rpt
set router_violations [regexp -all -line {^\s*violation type} [read [set file [open $build/eco.check.rpt]]]]
close $file

# What moved, what went, what came
set moved 0
set removed 0
foreach name [dict keys $start_cells] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        if {![string match FILLER* [lindex [dict get $start_cells $name] 0]]} {
            incr removed
        }
        continue
    }
    lassign [dict get $start_cells $name] location orient
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        incr moved
    }
}
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]] && ![[$inst getMaster] isFiller]} {
        dict incr added [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] ""]
    }
}
set added_total [tcl::mathop::+ 0 {*}[dict values $added]]
set spine_after [spine_utilization]
note "cells added $added_total ([join [lmap {master count} $added { list $master $count }] {, }])"
note "cells moved $moved, removed $removed (fill aside)"
note "nets rerouted [dict size $rerouted]"
note "spine placed utilization [format %.2f $spine_before]% before, [format %.2f $spine_after]% after"
note "router violations $router_violations"

# Timing on fresh extraction
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/final.spef
read_spef $build/final.spef
foreach side {max min} {
    set scene [dict get {max slow min fast} $side]
    note "worst $side slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd $side]]] ps"
}

# The pins the change drives: worst slew, net load, setup and hold over
# both corners
set changed_pins [get_pins $::env(ECO_PINS)]
set worst_slew 0.0
set worst_load 0.0
set worst_setup ""
set worst_hold ""
foreach pin $changed_pins {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    set load [get_property [get_nets -of_objects $pin] capacitance]
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    set worst_slew [expr {max($worst_slew, $slew)}]
    set worst_load [expr {max($worst_load, $load)}]
    if {$worst_setup eq "" || $setup < $worst_setup} {
        set worst_setup $setup
    }
    if {$worst_hold eq "" || $hold < $worst_hold} {
        set worst_hold $hold
    }
}
if {$worst_slew > $pin_slew_limit} {
    note "FAIL changed pin slew [format %.1f $worst_slew] ps over the limit of $pin_slew_limit ps"
}
note "changed pins [llength $changed_pins]: worst slew [format %.1f $worst_slew] ps, worst net load\
    [format %.1f $worst_load] fF, setup [format %.1f $worst_setup] ps, hold [format %.1f $worst_hold] ps"
report_checks -path_delay max -scenes slow -through [get_pins -of_objects [get_nets eco_*]] \
    -group_path_count 20 -fields {fanout cap slew} -digits 1 > $build/eco.paths.rpt
report_checks -path_delay min -scenes fast -through [get_pins -of_objects [get_nets eco_*]] \
    -group_path_count 20 -digits 1 > $build/eco.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/eco.electrical.rpt
close $report

save_stage final
