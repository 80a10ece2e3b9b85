# Partition port budgets against the flat paths at one corner

source checks/flat_load.tcl

set side [expr {$corner eq "SS" ? "max" : "min"}]
set block_sdc [setting BUDGET_SDC constraints/rop_blend.$mode.sdc]
need_file $block_sdc "partition constraints"

# The budgets as the partition's constraints state them. The file is
# evaluated in an interpreter of its own, where port queries return their
# patterns and the delay commands record what they are given.
interp create reader
reader eval {
    set budgets {}
    set uncertainty {setup 0 hold 0}
    proc unknown {args} {}
    proc source {args} {}
    proc at_mean_arrival {clock} { list -clock $clock }
    proc get_ports {args} { lindex $args end }
    proc all_inputs {} { return * }
    proc all_outputs {} { return * }
    proc set_clock_uncertainty {which value args} { dict set ::uncertainty [string trimleft $which -] $value }
    proc record {direction args} {
        set bound [expr {"-min" in $args ? "min" : "max"}]
        set value [lindex $args end-1]
        foreach pattern [lindex $args end] {
            lappend ::budgets [list $direction $pattern $bound $value]
        }
    }
    proc set_input_delay {args} { record in {*}$args }
    proc set_output_delay {args} { record out {*}$args }
}
set handle [open $block_sdc]
reader eval [read $handle]
close $handle
set budgets [reader eval { set budgets }]
set uncertainty [reader eval { set uncertainty }]
interp delete reader
if {![llength $budgets]} {
    puts "FAIL  no port budgets found in $block_sdc"
    exit 2
}

set period [get_property [get_clocks clk] period]
set report [open $out_dir/budgets_$tag.rpt w]

line "Partition port budgets, mode $mode, corner $corner, -$side bounds from $block_sdc"
line [format "%-11s %-14s %-3s %7s %8s %8s  %s" instance ports dir budget used margin "worst pin"]

set faults {}
set flops_by_instance {}
foreach sink [clock_sinks] {
    lassign $sink name owner kind pin
    set arrival [clock_arrival $pin]
    if {$kind eq "flop" && $owner ne "top" && [llength $arrival]} {
        dict lappend flops_by_instance $owner [lindex $arrival 1]
    }
}

# Late arrivals at SS go against the -max budgets, early ones at FF against
# the -min budgets. Like the budgets, every figure counts from the mean clock
# arrival at the instance's own flops.
foreach instance $partitions {
    if {![dict exists $flops_by_instance $instance]} {
        puts "FAIL  no clocked flops in $instance"
        exit 2
    }
    set arrivals [dict get $flops_by_instance $instance]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

    # Port bits of the instance, by bus name
    set bits {}
    foreach pin [get_pins $instance/*] {
        set name [string range [get_full_name $pin] [string length $instance/] end]
        dict lappend bits [regsub {\[[0-9]+\]$} $name {}] $pin
    }

    foreach budget $budgets {
        lassign $budget direction pattern bound value
        if {$bound ne $side} continue
        set worst ""
        set untimed 0
        dict for {bus pins} $bits {
            if {![string match $pattern $bus]} continue
            foreach pin $pins {
                # Inputs: the arrival at the pin. Outputs: what the top's side
                # takes of the cycle, from the required time at the pin.
                set used ""
                foreach edge {rise fall} {
                    set arrival [get_property $pin arrival_${side}_$edge]
                    set slack [get_property $pin slack_${side}_$edge]
                    if {$arrival in {"" INF -INF} || $slack in {"" INF -INF}} continue
                    if {$direction eq "in"} {
                        set this [expr {$arrival - $mean}]
                    } elseif {$side eq "max"} {
                        set this [expr {$period + $mean - [dict get $uncertainty setup] - ($arrival + $slack)}]
                    } else {
                        set this [expr {$mean + [dict get $uncertainty hold] - ($arrival - $slack)}]
                    }
                    if {$used eq "" || ($side eq "max" ? $this > $used : $this < $used)} {
                        set used $this
                    }
                }
                if {$used eq ""} {
                    incr untimed
                    continue
                }
                set margin [expr {$side eq "max" ? $value - $used : $used - $value}]
                if {$worst eq "" || $margin < [lindex $worst 1]} {
                    set worst [list $used $margin [get_full_name $pin]]
                }
            }
        }
        if {$worst eq ""} {
            line [format "%-11s %-14s %-3s %7s %8s %8s  %s" $instance $pattern $direction $value - - "no timed path"]
            # Scan ports carry no path while scan_en is held at 0
            if {!($mode eq "func" && [string match scan_* $pattern])} {
                lappend faults "$instance $pattern: no timed path"
            }
            continue
        }
        lassign $worst used margin pin
        line [format "%-11s %-14s %-3s %7s %8.1f %8.1f  %s%s" $instance $pattern $direction $value $used $margin \
            $pin [expr {$untimed ? " ($untimed bits untimed)" : ""}]]
        if {$margin < 0} {
            lappend faults [format "%s %s over its %s budget by %.1f ps at %s" $instance $pattern $side [expr {-$margin}] $pin]
        }
    }
}

foreach fault $faults {
    line "FAULT $fault"
}
line "BUDGET CHECK [expr {[llength $faults] ? "FAIL" : "PASS"}] $mode $corner"
close $report
exit [expr {[llength $faults] > 0}]
