# Coupling bound on flat timing: setup at SS with coupling counted twice, hold at FF with none

source checks/flat_load.tcl

set side [expr {$corner eq "SS" ? "max" : "min"}]
set check [expr {$side eq "max" ? "setup" : "hold"}]
set factor [expr {$side eq "max" ? 2 : 0}]
set report [open $out_dir/coupling_$tag.rpt w]

proc give_up {text} {
    global report
    line "FAIL  $text"
    close $report
    exit 1
}

# Coupling in a SPEF file: two-node *CAP entries against the one-node ones,
# and the net with the most coupling among those with plain names
proc coupling_of {path} {
    set file [open $path]
    fconfigure $file -buffersize 1000000
    set unit 1.0
    set names {}
    set section ""
    set net ""
    set entries 0
    set coupling 0.0
    set ground 0.0
    set probe {"" 0.0 0.0}
    set net_coupling 0.0
    set net_ground 0.0
    while {1} {
        set more [expr {[gets $file row] >= 0}]
        if {!$more || [string match {\*D_NET *} $row]} {
            if {$net_coupling > [lindex $probe 1] && [regexp {^[A-Za-z_][A-Za-z0-9_]*$} $net]} {
                set probe [list $net $net_coupling $net_ground]
            }
            set net_coupling 0.0
            set net_ground 0.0
        }
        if {!$more} break

        if {$section eq "*NAME_MAP" && [regexp {^(\*[0-9]+)\s+(\S+)} $row -> index name]} {
            dict set names $index $name
            continue
        }
        if {[string index $row 0] eq "*"} {
            set fields [split $row]
            set section [lindex $fields 0]
            switch -- $section {
                *C_UNIT {
                    set scale [dict get {FF 1.0 PF 1000.0} [string toupper [lindex $fields 2]]]
                    set unit [expr {[lindex $fields 1] * $scale}]
                }
                *D_NET {
                    set net [lindex $fields 1]
                    if {[dict exists $names $net]} {
                        set net [dict get $names $net]
                    }
                }
            }
            continue
        }
        if {$section ne "*CAP" || [string trim $row] eq ""} continue

        set fields [regexp -all -inline {\S+} $row]
        switch [llength $fields] {
            4 {
                incr entries
                set coupling [expr {$coupling + [lindex $fields 3]}]
                set net_coupling [expr {$net_coupling + [lindex $fields 3]}]
            }
            3 {
                set ground [expr {$ground + [lindex $fields 2]}]
                set net_ground [expr {$net_ground + [lindex $fields 2]}]
            }
            default {
                close $file
                give_up "unparsed capacitance line in $path: $row"
            }
        }
    }
    close $file

    lassign $probe probe_net probe_coupling probe_ground
    list $entries [expr {$coupling * $unit}] [expr {$ground * $unit}] $probe_net \
        [expr {$probe_coupling * $unit}] [expr {$probe_ground * $unit}]
}

proc reread {args} {
    global top_spef block_spef partitions
    read_spef {*}$args $top_spef
    foreach instance $partitions {
        read_spef {*}$args -path $instance $block_spef
    }
}

proc wire_cap {net} {
    with_output_to_variable text { report_net -digits 4 $net }
    if {![regexp {Wire capacitance: ([0-9.]+)\s} $text -> value]} {
        give_up "no single wire capacitance in the report of $net"
    }
    return $value
}

proc worst_paths {side count} {
    set rows {}
    foreach path [lrange [find_timing_paths -path_delay $side -group_path_count $count \
            -endpoint_path_count 1 -sort_by_slack] 0 [expr {$count - 1}]] {
        lappend rows [list [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
    return $rows
}

proc endpoint_slack {name side} {
    set object [get_pins -quiet $name]
    if {![llength $object]} {
        set object [get_ports -quiet $name]
    }
    set value [get_property $object slack_$side]
    if {$value eq "" || $value eq "INF"} {
        give_up "no $side slack at $name"
    }
    return $value
}

proc summary {side} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    with_output_to_variable text {
        report_checks -path_delay $side -slack_max 0 -group_path_count 1000000 -format end
    }
    list $worst $total [regexp -all {VIOLATED} $text]
}

line "Coupling bound on flat $check, mode $mode, corner $corner"
line "netlists: $top_netlist, $block_netlist"
line "parasitics: $top_spef, $block_spef (each partition by -path)"
line ""

# What the parasitics hold
line [format "%-10s %10s %14s %14s %8s" level entries "coupling (fF)" "ground (fF)" share]
set probe ""
foreach {level path} [list top $top_spef partition $block_spef] {
    lassign [coupling_of $path] entries coupling ground net net_coupling net_ground
    set share [expr {$coupling + $ground > 0 ? 100.0 * $coupling / ($coupling + $ground) : 0.0}]
    line [format "%-10s %10d %14.1f %14.1f %7.1f%%" $level $entries $coupling $ground $share]
    if {$entries == 0 || $coupling <= 0} {
        give_up "$path holds no coupling capacitance, so coupling delay cannot be bounded from it"
    }
    if {$level eq "top"} {
        set probe $net
        set probe_coupling $net_coupling
        set probe_ground $net_ground
    }
}
if {$probe eq "" || ![llength [get_nets -quiet $probe]]} {
    give_up "no coupled top net found in the design to confirm the factor on"
}
line "kept: coupling between wires of the same level, within the top and within the partition"
line "left out: coupling between a partition's wires and the top's wires over it, which is in neither\
level's parasitics, and coupling that the extraction grounded below its threshold"
line ""

# Nominal, as check-flat reads the files
set nominal_cap [wire_cap $probe]
lassign [summary $side] nominal_worst nominal_total nominal_violations
set nominal_paths [worst_paths $side 10]
puts $report "Ten worst $check paths, nominal"
with_output_to_variable text {
    report_checks -path_delay $side -group_path_count 10 -sort_by_slack -digits 1 -fields {slew cap}
}
puts $report $text

# Both sides of every net at the bound factor. A check against the probe
# net's wire capacitance makes sure the factor was taken.
reread -coupling_reduction_factor $factor
set bound_cap [wire_cap $probe]
set expected [expr {$probe_ground + $factor * $probe_coupling}]
line [format "factor %g on %s: wire capacitance %.4f fF, nominal %.4f fF, expected %.4f fF" \
    $factor $probe $bound_cap $nominal_cap $expected]
if {abs($bound_cap - $expected) > 0.01 * $expected + 0.001} {
    give_up "the coupling factor was not applied to $probe"
}
lassign [summary $side] bound_worst bound_total bound_violations
set bound_paths [worst_paths $side 10]
set nominal_worst_at_bound [endpoint_slack [lindex $nominal_paths 0 1] $side]
puts $report "Ten worst $check paths, coupling factor $factor"
with_output_to_variable text {
    report_checks -path_delay $side -group_path_count 10 -sort_by_slack -digits 1 -fields {slew cap}
}
puts $report $text

# Late paths at 2 and early ones at 0, so the capture clock of a setup check
# (the launch clock of a hold check) gets none of the coupling back
read_spef -max -coupling_reduction_factor 2 $top_spef
read_spef -min -coupling_reduction_factor 0 $top_spef
foreach instance $partitions {
    read_spef -max -coupling_reduction_factor 2 -path $instance $block_spef
    read_spef -min -coupling_reduction_factor 0 -path $instance $block_spef
}
lassign [summary $side] split_worst split_total split_violations
set split_paths [worst_paths $side 1]

# Nominal slack at the bound's worst endpoints
reread -coupling_reduction_factor 1
if {abs([wire_cap $probe] - $nominal_cap) > 0.001} {
    give_up "the nominal parasitics did not come back on $probe"
}
set rows {}
foreach row $bound_paths {
    lassign $row start end slack
    lappend rows [list $start $end [endpoint_slack $end $side] $slack]
}

line [format "%-34s %12s %12s %12s %10s" "$check slack (ps)" worst total violated shift]
line [format "%-34s %12.1f %12.1f %12d %10s" "nominal, factor 1" $nominal_worst $nominal_total $nominal_violations ""]
line [format "%-34s %12.1f %12.1f %12d %10.1f" "bound, factor $factor" $bound_worst $bound_total \
    $bound_violations [expr {$bound_worst - $nominal_worst}]]
line [format "%-34s %12.1f %12.1f %12d %10.1f" "bound, late 2 and early 0" $split_worst $split_total \
    $split_violations [expr {$split_worst - $nominal_worst}]]
line [format "nominal worst endpoint %s: %.1f ps nominal, %.1f ps at factor %g" \
    [lindex $nominal_paths 0 1] $nominal_worst $nominal_worst_at_bound $factor]
line "worst endpoint at late 2 and early 0: [lindex $split_paths 0 1]"
line ""
line "Ten worst $check paths at factor $factor, with their endpoints' nominal slack (ps)"
line [format "%8s %8s %8s  %s" nominal bound shift "startpoint -> endpoint"]
foreach row $rows {
    lassign $row start end nominal slack
    line [format "%8.1f %8.1f %8.1f  %s -> %s" $nominal $slack [expr {$slack - $nominal}] $start $end]
}
line ""
line [format "COUPLING BOUND %s %s %s: nominal %.1f ps, factor %g %.1f ps, late 2 and early 0 %.1f ps" \
    $mode $corner $check $nominal_worst $factor $bound_worst $split_worst]
close $report
