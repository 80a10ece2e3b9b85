# The partitions' port budgets as path constraints of the top's repair
#
# A partition's timing model only asks of the top what the routed partition
# needs, which is less than its port budgets allow, so the top's repair never
# sees a path that overruns a budget while the flat path still meets. This
# turns each -max budget into a set_max_delay and each -min budget into a
# set_min_delay on the partition pin, for the sessions that repair the top
# after its clock tree. Sign-off's constraints carry none of them.
#
# Budgets count from the mean clock arrival at the partition's flops, which is
# taken here as its clock pin's arrival plus its model's own latency, at the
# slow corner for -max and at the fast corner for -min. For an input pin with
# budget B the data must arrive by mean + B, or for a -min budget not before;
# for an output pin the top may take B of the cycle from mean, or for a -min
# budget need the data held until mean - B at most. Outputs that run straight
# to the top's own ports keep only the top's port budget. Each constraint is
# computed from the capture (input) or launch (output) side only, so it stays
# right while repair changes the data path between.

# The budgets of the partition's constraints, as {direction bound pattern ps}
# with bound max or min
proc read_block_budgets {sdc_file} {
    interp create budget_reader
    budget_reader eval {
        set budgets {}
        proc unknown {args} {}
        proc source {args} {}
        proc at_mean_arrival {clock} { list -clock $clock }
        proc get_ports {args} { lindex $args end }
        proc all_inputs {} { return * }
        proc all_outputs {} { return * }
        proc record {direction args} {
            set bounds [expr {"-min" in $args ? "min" : "-max" in $args ? "max" : "max min"}]
            foreach bound $bounds {
                foreach pattern [lindex $args end] {
                    lappend ::budgets [list $direction $bound $pattern [lindex $args end-1]]
                }
            }
        }
        proc set_input_delay {args} { record in {*}$args }
        proc set_output_delay {args} { record out {*}$args }
    }
    set channel [open $sdc_file]
    budget_reader eval [read $channel]
    close $channel
    set budgets [budget_reader eval { set budgets }]
    interp delete budget_reader
    if {![llength $budgets]} {
        error "no port budgets in $sdc_file"
    }
    return $budgets
}

# A block's own latency, midway between its earliest and latest flop in the
# slow model
proc block_model_latency {lib_file master} {
    set channel [open $lib_file]
    set text [read $channel]
    close $channel
    set pattern {timing_type : %s_clock_tree_path;\s*cell_rise\([^)]*\) *\{\s*values\("([0-9.]+)}
    if {![regexp "cell *\\(\"?$master\"?\\)" $text]
            || ![regexp [format $pattern min] $text -> early]
            || ![regexp [format $pattern max] $text -> late]} {
        error "no clock tree latency for $master in $lib_file"
    }
    expr {($early + $late) / 2}
}

# Late arrival and required time of a pin at the slow corner, worst edge
proc pin_late_times {pin} {
    set arrival ""
    set required ""
    foreach edge {rise fall} {
        set a [get_property $pin arrival_max_$edge]
        set s [get_property $pin slack_max_$edge]
        if {$a in {"" INF -INF} || $s in {"" INF -INF}} continue
        if {$arrival eq "" || $a > $arrival} {
            set arrival $a
        }
        if {$required eq "" || $a + $s < $required} {
            set required [expr {$a + $s}]
        }
    }
    list $arrival $required
}

# Early arrival and hold required time of a pin at the fast corner, worst edge
proc pin_early_times {pin} {
    set arrival ""
    set required ""
    foreach edge {rise fall} {
        set a [get_property $pin arrival_min_$edge]
        set s [get_property $pin slack_min_$edge]
        if {$a in {"" INF -INF} || $s in {"" INF -INF}} continue
        if {$arrival eq "" || $a < $arrival} {
            set arrival $a
        }
        if {$required eq "" || $a - $s > $required} {
            set required [expr {$a - $s}]
        }
    }
    list $arrival $required
}

# A clock pin's rising arrival at one corner, midway between early and late
proc clock_pin_mean {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin] at the $scene corner"
    }
    expr {($early + $late) / 2}
}

# Whether an output reaches a port of the level through buffers and
# inverters alone
proc drives_port {iterm {depth 0}} {
    set net [$iterm getNet]
    if {$net eq "NULL" || $depth > 50} {
        return 0
    }
    if {[llength [$net getBTerms]]} {
        return 1
    }
    foreach sink [$net getITerms] {
        if {![$sink isInputSignal]} continue
        set inst [$sink getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [drives_port $output [expr {$depth + 1}]]} {
                return 1
            }
        }
    }
    return 0
}

# Constrain every partition pin that has a budget, tightened by margin_ps for
# the estimate of the mean. Returns the number of constraints.
proc apply_block_budgets {sdc_file lib_file margin_ps} {
    set budgets [read_block_budgets $sdc_file]
    set period [get_property [get_clocks clk] period]
    set uncertainty 40
    set hold_uncertainty 8
    set fast_lib [string map {CORNER fast} [lindex $::block_libs 0]]
    set count 0
    set skipped 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] || [$master getName] in $::sram_masters} continue
        set name [$inst getName]
        set latency [block_model_latency $lib_file [$master getName]]
        set clock_arrival [get_property [get_pins $name/clk] arrival_max_rise]
        set mean [expr {$clock_arrival + $latency}]
        set early_mean [expr {[clock_pin_mean [get_pins $name/clk] fast]
            + [block_model_latency $fast_lib [$master getName]]}]
        foreach pin [get_pins $name/*] {
            set port [string range [get_full_name $pin] [string length $name/] end]
            set bus [regsub {\[[0-9]+\]$} $port {}]
            set direction [expr {[get_property $pin direction] eq "input" ? "in" : "out"}]
            set budget {}
            foreach entry $budgets {
                lassign $entry entry_direction bound pattern value
                if {$entry_direction eq $direction && [string match $pattern $bus]} {
                    dict set budget $bound [expr {$bound eq "max" ? $value - $margin_ps : $value + $margin_ps}]
                }
            }
            if {![dict size $budget]} continue

            # A pin that runs straight to one of the top's output ports is
            # left out: the port's delay counts from a reference pin, which a
            # path constraint does not carry.
            if {$direction eq "out" && [drives_port [[ord::get_db_block] findITerm [get_full_name $pin]]]} {
                incr skipped
                continue
            }

            lassign [pin_late_times $pin] arrival required
            if {[dict exists $budget max] && $arrival ne ""} {
                set limit [dict get $budget max]
                if {$direction eq "in"} {
                    # The capture side moves from required to mean + budget
                    set limit [expr {$period + $mean + $limit - $required}]
                    if {$limit < $period} {
                        set_max_delay $limit -to $pin
                        incr count
                    }
                } else {
                    # The top's side ends budget after mean, less the uncertainty
                    set limit [expr {$limit + $uncertainty + $arrival - $mean}]
                    if {$limit < $period} {
                        set_max_delay $limit -through $pin
                        incr count
                    }
                }
            }

            # A -min constraint replaces the pin's own hold check, so it is
            # set only where it asks for more than that check
            lassign [pin_early_times $pin] arrival required
            if {[dict exists $budget min] && $arrival ne ""} {
                set limit [dict get $budget min]
                if {$direction eq "in"} {
                    # The hold side moves from required to mean + budget
                    set limit [expr {$early_mean + $limit - $required}]
                } else {
                    # The top may need the data held until mean - budget, its
                    # hold uncertainty included
                    set limit [expr {$limit - $hold_uncertainty + $arrival - $early_mean}]
                }
                if {$limit > 0} {
                    set_min_delay $limit [expr {$direction eq "in" ? "-to" : "-through"}] $pin
                    incr count
                }
            }
        }
    }
    puts "partition budgets: $count constraints, $skipped outputs to top ports left out"
    return $count
}
