# Flat setup (SS) or hold (FF) of the slice across both levels, in one mode

source checks/flat_load.tcl

set side [expr {$corner eq "SS" ? "max" : "min"}]
set check [expr {$side eq "max" ? "setup" : "hold"}]
set report [open $out_dir/$tag.rpt w]
set faults {}

line "Flat $check, mode $mode, corner $corner"
line "netlists: $top_netlist, $block_netlist"
line "parasitics: $top_spef, $block_spef (each partition by -path)"
line ""

# Parasitics on every net that has a load. Tie cells and outputs that drive
# nothing are passed by.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach row [split $text \n] {
    if {![regexp {^\s+(\S+/\S+)\s*$} $row -> name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin] || [string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net] || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} continue
    lappend unannotated $name
}
if {[llength $unannotated]} {
    lappend faults "[llength $unannotated] drivers without parasitics, such as [lrange $unannotated 0 2]"
}

# Whole design
set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
with_output_to_variable text {
    report_checks -path_delay $side -slack_max 0 -group_path_count 1000000 -format end
}
set violations [regexp -all {VIOLATED} $text]
line [format "worst %s slack %.1f ps, total negative %.1f ps, %d endpoints violated" $check $worst $total $violations]
if {$worst < 0} {
    lappend faults [format "worst %s slack %.1f ps" $check $worst]
}

# The two tile paths of each partition, which no level's own timing sees
# whole: bank SRAM read data to the tile_rd_data port register, and the
# tile-write registers to the bank SRAMs' write pins.
line ""
line [format "%-12s %16s %16s" partition "tile read (ps)" "tile write (ps)"]
foreach instance $partitions {
    set slacks {}
    foreach ports {tile_rd_data tile_wr_*} {
        set pins [get_pins -quiet $instance/$ports*]
        set slack ""
        foreach pin $pins {
            set value [get_property $pin slack_$side]
            if {$value ne "" && $value ne "INF" && ($slack eq "" || $value < $slack)} {
                set slack $value
            }
        }
        if {$slack eq ""} {
            lappend faults "no timed path through $instance/$ports"
            lappend slacks "none"
            continue
        }
        if {$slack < 0} {
            lappend faults [format "%s/%s slack %.1f ps" $instance $ports $slack]
        }
        lappend slacks [format %.1f $slack]
    }
    line [format "%-12s %16s %16s" $instance {*}$slacks]
}

# Worst paths, for the record
puts $report ""
with_output_to_variable text {
    report_checks -path_delay $side -group_path_count 10 -digits 1 -fields {slew cap}
}
puts $report $text
foreach instance $partitions {
    foreach ports {tile_rd_data tile_wr_*} {
        with_output_to_variable text {
            report_checks -path_delay $side -through [get_pins -quiet $instance/$ports*] -digits 1
        }
        puts $report $text
    }
}

line ""
foreach fault $faults {
    line "FAULT $fault"
}
line "FLAT TIMING [expr {[llength $faults] ? "FAIL" : "PASS"}] $mode $corner $check"
close $report
exit [expr {[llength $faults] > 0}]
