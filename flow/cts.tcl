# Clock tree, then setup and hold repair against it

source flow/load.tcl
load_design $build/place.odb
set block [ord::get_db_block]

set_wire_rc -clock -layer $clock_wire_layer

# The tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of the flops. Each SRAM clock pin sits behind its own clock gate,
# so the gates' clock inputs come off the net here and are hung on the
# register tree once it is built. Arrivals are still judged at the SRAM pins.
# A gate can't drive the 25 fF of an SRAM clock pin (an ICGx1 gave 387 ps of
# slew), so a BUFx12 beside the pin takes the load from it.
set macro_clock_pins {}
set macro_gate_pins {}
set pin_buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
        dict lappend macro_clock_pins [$inst getName] $iterm
        set gate ""
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} {
                set gate [$other getInst]
            }
        }
        if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
            error "[$inst getName]/[[$iterm getMTerm] getName] is not driven by a clock gate"
        }
        set gate_clock [$gate findITerm CLK]
        dict lappend macro_gate_pins [$inst getName] $gate_clock
        $gate_clock disconnect

        set label [string map {. _} [$inst getName]]_[[$iterm getMTerm] getName]
        set buffer [odb::dbInst_create $block $pin_buffer_master clkbuf_sram_pin_$label]
        set box [$iterm getBBox]
        $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect [$iterm getNet]
        set pin_net [odb::dbNet_create $block clknet_sram_pin_$label]
        $pin_net setSigType CLOCK
        [$buffer findITerm Y] connect $pin_net
        $iterm disconnect
        $iterm connect $pin_net
    }
}

# A partition's own latency, midway between the earliest and the latest flop
# of its slow model
proc block_latency {master} {
    global block_libs
    foreach file [string map {CORNER slow} $block_libs] {
        set channel [open $file]
        set text [read $channel]
        close $channel
        if {![regexp "cell *\\(\"?$master\"?\\)" $text]} continue
        set pattern {timing_type : %s_clock_tree_path;\s*cell_rise\([^)]*\) *\{\s*values\("([0-9.]+)}
        if {[regexp [format $pattern min] $text -> early] && [regexp [format $pattern max] $text -> late]} {
            return [expr {($early + $late) / 2}]
        }
    }
    error "no clock tree latency for $master in $block_libs"
}

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew \
    {*}$clock_tree_options

# Port budgets follow the tree from here on
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# Each SRAM gets a BUFx12 of its own beside its pins, which drives the SRAM's
# clock gates. Its pins aim at the flops' mean arrival less sram_clock_lead.
# In a partition the buffer hangs on the tree net within reach whose arrival
# lands the pins nearest that target. The buffers and gate are counted as a
# fixed delay and the wire to them as a delay per micron, both at SS, until
# they can be measured.
proc arrival_at {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return ""
    }
    expr {($early + $late) / 2}
}

# Candidates are the buffers of the ungated part of the tree only, since a
# branch behind a clock gate would stop the SRAM's clock with it
set flop_mean [mean_clock_arrival clk slow]
set dbu [$block getDbUnitsPerMicron]
set tree_nets {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [[$inst getMaster] getName] ni $clock_buffers} continue
        set output [[$inst findITerm Y] getNet]
        lappend nets $output
        set arrival [arrival_at [get_pins [$inst getName]/Y] slow]
        if {$arrival ne ""} {
            lappend tree_nets [list [$output getName] {*}[$inst getLocation] $arrival]
        }
    }
}

proc pin_center {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The tree net within reach whose arrival, plus the buffer's delay and the
# wire to it, comes nearest the target
proc choose_tree_net {iterm buffer_delay target} {
    global tree_nets dbu sram_clock_reach sram_clock_wire_delay
    lassign [pin_center $iterm] pin_x pin_y
    set chosen ""
    set best 1e12
    foreach candidate $tree_nets {
        lassign $candidate net x y arrival
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
        if {$distance > $sram_clock_reach} continue
        set miss [expr {abs($arrival + $buffer_delay + $sram_clock_wire_delay * $distance - $target)}]
        if {$miss < $best} {
            set best $miss
            set chosen [list {*}$candidate $distance]
        }
    }
    if {$chosen eq ""} {
        error "no clock tree net within $sram_clock_reach um of [[$iterm getInst] getName]"
    }
    return $chosen
}

set buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set target [expr {$flop_mean - $sram_clock_lead}]

proc hang_sram {name net} {
    global block buffer_master macro_clock_pins macro_gate_pins
    set iterms [dict get $macro_clock_pins $name]
    set buffer [odb::dbInst_create $block $buffer_master "clkbuf_macro_[string map {. _} $name]"]
    $buffer setLocation {*}[pin_center [lindex $iterms 0]]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set output [odb::dbNet_create $block "clknet_macro_[string map {. _} $name]"]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    foreach gate_clock [dict get $macro_gate_pins $name] {
        $gate_clock connect $output
    }
    return $buffer
}

if {![info exists sram_tap_groups]} {
    set macro_buffers {}
    dict for {name iterms} $macro_clock_pins {
        set chosen [choose_tree_net [lindex $iterms 0] $sram_clock_buffer_delay $target]
        set buffer [hang_sram $name [$block findNet [lindex $chosen 0]]]
        dict set macro_buffers $name [list $buffer $chosen $target]
    }
    detailed_placement
    estimate_parasitics -placement

    # Second pass: each SRAM's own buffer delay is now measured, and its buffer
    # moves to another tree net where that lands nearer the target
    dict for {name entry} $macro_buffers {
        lassign $entry buffer chosen target
        set iterm [lindex [dict get $macro_clock_pins $name] 0]
        set pin [get_pins $name/[[$iterm getMTerm] getName]]
        set buffer_delay [expr {[arrival_at $pin slow] - [lindex $chosen 3] - $sram_clock_wire_delay * [lindex $chosen 4]}]
        set better [choose_tree_net $iterm $buffer_delay $target]
        if {[lindex $better 0] ne [lindex $chosen 0]} {
            [$buffer findITerm A] disconnect
            [$buffer findITerm A] connect [$block findNet [lindex $better 0]]
            set chosen $better
        }
        puts "clock tree: $name on [lindex $chosen 0], [format %.1f [lindex $chosen 3]] ps there,\
            buffer [format %.1f $buffer_delay] ps, aiming at [format %.1f $target] ps"
    }
} else {
    # Spine SRAMs: a leaf net within reach of a bank often arrives too late
    # for it, and no earlier one is near. So the SRAMs hang in groups, north
    # and south of the die's middle, on a tap buffer each. A tap takes the
    # latest tree net, from any level and from further away, that still lands
    # its SRAMs before the target, and delay buffers in front of the tap then
    # bring the group up to it.
    proc choose_tap_net {x y path_delay target} {
        global tree_nets dbu sram_tap_reach sram_clock_wire_delay
        set chosen ""
        set best -1e12
        foreach candidate $tree_nets {
            lassign $candidate net net_x net_y arrival
            set distance [expr {(abs($net_x - $x) + abs($net_y - $y)) / double($dbu)}]
            if {$distance > $sram_tap_reach} continue
            set predicted [expr {$arrival + $sram_clock_wire_delay * $distance + $path_delay}]
            if {$predicted <= $target && $predicted > $best} {
                set best $predicted
                set chosen [list {*}$candidate $distance]
            }
        }
        if {$chosen eq ""} {
            error "no clock tree net within $sram_tap_reach um of the SRAM tap at $x $y lands before $target ps"
        }
        return $chosen
    }

    proc group_arrivals {names} {
        global macro_clock_pins
        set arrivals {}
        foreach name $names {
            foreach iterm [dict get $macro_clock_pins $name] {
                lappend arrivals [arrival_at [get_pins $name/[[$iterm getMTerm] getName]] slow]
            }
        }
        return $arrivals
    }

    proc mean {values} {
        expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
    }

    set die [$block getDieArea]
    set middle [expr {([$die yMin] + [$die yMax]) / 2}]
    set groups {}
    dict for {name iterms} $macro_clock_pins {
        lassign [pin_center [lindex $iterms 0]] x y
        dict lappend groups [expr {$y > $middle ? "north" : "south"}] $name
    }

    set tap_master [[ord::get_db] findMaster $sram_tap_buffer]
    set taps {}
    dict for {group names} $groups {
        set tap_net [odb::dbNet_create $block clknet_sram_tap_$group]
        $tap_net setSigType CLOCK
        set xs {}
        set ys {}
        foreach name $names {
            set buffer [hang_sram $name $tap_net]
            lassign [$buffer getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        set x [expr {round([mean $xs])}]
        set y [expr {round([mean $ys])}]
        set tap [odb::dbInst_create $block $tap_master clkbuf_sram_tap_$group]
        $tap setLocation $x $y
        $tap setPlacementStatus PLACED
        [$tap findITerm Y] connect $tap_net
        set chosen [choose_tap_net $x $y [expr {$sram_tap_delay + $sram_clock_buffer_delay}] $target]
        [$tap findITerm A] connect [$block findNet [lindex $chosen 0]]
        dict set taps $group [list $tap $chosen $names]
    }
    detailed_placement
    estimate_parasitics -placement

    # Second pass: the path from the tree net to the SRAMs is now measured,
    # and the tap moves to the latest net that still lands them before the target
    dict for {group entry} $taps {
        lassign $entry tap chosen names
        lassign [$tap getLocation] x y
        set path [expr {[mean [group_arrivals $names]] - [lindex $chosen 3] - $sram_clock_wire_delay * [lindex $chosen 4]}]
        set better [choose_tap_net $x $y $path $target]
        if {[lindex $better 0] ne [lindex $chosen 0]} {
            [$tap findITerm A] disconnect
            [$tap findITerm A] connect [$block findNet [lindex $better 0]]
        }
        dict set taps $group [list $tap $better $names]
    }
    estimate_parasitics -placement

    dict for {group entry} $taps {
        lassign $entry tap chosen names
        lassign [$tap getLocation] x y
        set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        for {set count 0} {$count < $sram_tap_delay_buffers} {incr count} {
            set before [mean [group_arrivals $names]]
            if {$target - $before <= $sram_tap_tolerance} break
            set input [[$tap findITerm A] getNet]
            insert_buffer -buffer_cell $sram_tap_delay_buffer -load_pins [get_pins [$tap getName]/A] -location $location \
                -buffer_name clkdelay_sram_tap_${group}_$count -net_name clknet_delay_sram_tap_${group}_$count
            estimate_parasitics -placement
            set after [mean [group_arrivals $names]]

            # A step that lands further past the target than the group was
            # short of it is taken back: an SRAM clocked late costs the tile
            # path more than one clocked early
            if {$after - $target > $target - $before} {
                set added [[$tap findITerm A] getNet]
                foreach iterm [$added getITerms] {
                    if {[$iterm isOutputSignal]} {
                        set buffer [$iterm getInst]
                    }
                }
                [$tap findITerm A] disconnect
                [$tap findITerm A] connect $input
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $added
                estimate_parasitics -placement
                break
            }
        }
        set arrivals [group_arrivals $names]
        puts "clock tree: SRAM tap $group ([llength $names] SRAMs) on [lindex $chosen 0],\
            [format %.1f [lindex $chosen 3]] ps there, behind $count buffers: SRAMs at\
            [format %.1f [tcl::mathfunc::min {*}$arrivals]] to [format %.1f [tcl::mathfunc::max {*}$arrivals]] ps,\
            aiming at [format %.1f $target] ps"
    }
}

# The builder balances a partition by the latest flop of its model, which
# leaves the partition's flops early against the top's. Buffers go in front of
# such a partition's clock pin, one at a time, until its flops' mean is within
# half a buffer of the top's.
estimate_parasitics -placement
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] in $sram_masters} continue
    set name [$inst getName]
    set latency [block_latency [[$inst getMaster] getName]]
    lassign [pin_center [$inst findITerm clk]] pin_x pin_y
    set location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]]
    set step 0.0
    for {set count 0} {$count < $block_clock_buffers} {incr count} {
        set early [expr {$flop_mean - $latency - [arrival_at [get_pins $name/clk] slow]}]
        if {$early <= max($step / 2, $block_clock_tolerance)} break
        set before [arrival_at [get_pins $name/clk] slow]
        insert_buffer -buffer_cell $block_clock_buffer -load_pins [get_pins $name/clk] -location $location \
            -buffer_name clkdelay_[string map {. _} $name]_$count -net_name clknet_delay_[string map {. _} $name]_$count
        estimate_parasitics -placement
        set step [expr {[arrival_at [get_pins $name/clk] slow] - $before}]
    }
    puts "clock tree: $name behind $count buffers, flops land [format %.1f $early] ps ahead of the mean"
}

source flow/scan_enable.tcl

# Port budgets from the estimated tree
if {[info exists input_hold_extra]} {
    source flow/hold_reference.tcl
}

# The partitions' port budgets bind the top's repair
if {[llength $block_libs]} {
    source flow/block_budgets.tcl
    apply_block_budgets $block_budget_sdc [string map {CORNER slow} [lindex $block_libs 0]] $block_budget_margin
}

# Repair's own fan-out trees are kept small. On a 51-load net the flow's timer
# read 114 ps of slew where sign-off read 372 ps against a limit of 320.
set_max_fanout $repair_max_fanout [current_design]
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $closure_margin -repair_tns $repair_tns_percent
source $::env(REPAIR_SETTINGS_SCRIPT)
source flow/coupling_hold.tcl
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent {*}$hold_repair_options
detailed_placement
check_placement -verbose

# The taps aimed at the top flops' mean before the partitions' clock buffers
# and the repairs, which move the tree. In slice-gates-1 the south tap's SRAMs
# ended 70 ps before the partitions' mean leaf arrival, and the skew reached
# 91 ps of the 100 allowed. So each tap's SRAMs are brought to that mean less
# sram_tap_lead here, by taking delay steps out of the tap's chain or adding
# them.
if {[info exists sram_tap_groups]} {
    estimate_parasitics -placement
    set leaf_means {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] in $sram_masters} continue
        lappend leaf_means [expr {[arrival_at [get_pins [$inst getName]/clk] slow] + [block_latency [[$inst getMaster] getName]]}]
    }
    set tap_target [expr {[mean $leaf_means] - $sram_tap_lead}]

    dict for {group entry} $taps {
        lassign $entry tap chosen names
        lassign [$tap getLocation] x y
        set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        set steps 0
        for {set count 0} {$count < $sram_tap_delay_buffers} {incr count} {
            set before [mean [group_arrivals $names]]
            set input [[$tap findITerm A] getNet]
            set driver ""
            foreach iterm [$input getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$before - $tap_target > $sram_tap_step / 2 && $driver ne "" \
                    && [string match clkdelay_sram_tap_* [$driver getName]]} {
                set upstream [[$driver findITerm A] getNet]
                [$tap findITerm A] disconnect
                [$tap findITerm A] connect $upstream
                odb::dbInst_destroy $driver
                odb::dbNet_destroy $input
                incr steps -1
            } elseif {$tap_target - $before > $sram_tap_step / 2} {
                insert_buffer -buffer_cell $sram_tap_delay_buffer -load_pins [get_pins [$tap getName]/A] -location $location \
                    -buffer_name clkdelay_sram_tap_${group}_late$count -net_name clknet_delay_sram_tap_${group}_late$count
                incr steps
            } else {
                break
            }
            estimate_parasitics -placement
        }
        set arrivals [group_arrivals $names]
        puts "clock tree: SRAM tap $group after repair, $steps steps: SRAMs at\
            [format %.1f [tcl::mathfunc::min {*}$arrivals]] to [format %.1f [tcl::mathfunc::max {*}$arrivals]] ps,\
            aiming at [format %.1f $tap_target] ps"
    }
    detailed_placement
    check_placement -verbose
}

file delete $build/cts.clock.rpt
estimate_parasitics -placement
foreach corner {slow fast} {
    report_clock_latency -corner $corner -digits 1 >> $build/cts.clock.rpt
    report_clock_skew -corner $corner -digits 1 >> $build/cts.clock.rpt
}
report_checks -path_delay max -group_path_count $report_path_count -fields {fanout cap slew} \
    -digits 1 > $build/cts.paths.rpt
report_checks -path_delay min -group_path_count $report_path_count -digits 1 > $build/cts.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/cts.electrical.rpt
source flow/sram_slew.tcl
check_sram_slew cts
report_stage cts
save_stage cts
