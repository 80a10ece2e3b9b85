# Clock insertion delay, skew and tile-bank arrival across both levels at one corner

source checks/flat_load.tcl

# Limits from the top's settings of the outline
set outline [expr {[info exists ::env(OUTLINE)] ? $::env(OUTLINE) : "base"}]
set settings [interp create]
$settings eval {source flow/platform.tcl}
$settings eval [list source [expr {$outline eq "base" ? "flow/rop_slice.tcl" : "flow/rop_slice_$outline.tcl"}]]
set max_insertion [$settings eval {set max_insertion_ps}]
set max_skew [$settings eval {set max_skew_ps}]
interp delete $settings

# Arrivals count from the clk port, so the port's driver is not part of them
lassign [clock_arrival [get_ports clk]] port_late port_middle
if {$port_late eq ""} {
    set port_late 0.0
    set port_middle 0.0
}

set sinks [clock_sinks]
if {![llength $sinks]} {
    puts "FAIL  no clock sinks found"
    exit 2
}

set table [open $out_dir/clocks_$corner.tsv w]
puts $table "# netlists $top_netlist and $block_netlist, parasitics $top_spef and $block_spef"
puts $table "corner\towner\tkind\tpin\tlate_ps\tmiddle_ps"
set missing {}
foreach sink $sinks {
    lassign $sink name owner kind pin
    set arrival [clock_arrival $pin]
    if {![llength $arrival] || [string match *INF* $arrival]} {
        lappend missing $name
        continue
    }
    lassign $arrival late middle
    set late [expr {$late - $port_late}]
    set middle [expr {$middle - $port_middle}]
    puts $table [format "%s\t%s\t%s\t%s\t%.1f\t%.1f" $corner $owner $kind $name $late $middle]
    lappend late_of($owner,$kind) $late
    lappend middle_of($owner,$kind) $middle
    if {$kind eq "sram" && [string match *u_tile_buffer* $name]} {
        lappend tile_banks [list $name $middle]
    }
}

# Each partition's clock pin, for the hand-off table. Where the timer keeps
# no arrival at the hierarchical pin, the earliest cell input on the
# partition's clk net stands in.
foreach instance $partitions {
    set pin [get_pins $instance/clk]
    lassign [clock_arrival $pin] late middle
    if {$late eq ""} {
        foreach load [get_pins -quiet -of_objects [get_nets -quiet $instance/clk] -filter "direction == input"] {
            if {![string match $instance/* [get_full_name $load]]} continue
            lassign [clock_arrival $load] load_late load_middle
            if {$load_late ne "" && ($late eq "" || $load_late < $late)} {
                set late $load_late
                set middle $load_middle
            }
        }
    }
    if {$late eq ""} {
        puts "FAIL  no clock arrival at $instance/clk"
        exit 2
    }
    puts $table [format "%s\t%s\tpin\t%s/clk\t%.1f\t%.1f" $corner $instance $instance \
        [expr {$late - $port_late}] [expr {$middle - $port_middle}]]
}
close $table

proc extreme {which values} {
    tcl::mathfunc::$which {*}$values
}

set report [open $out_dir/clocks_$corner.rpt w]

line "Clock arrival from the clk port, corner $corner ([llength $sinks] sinks)"
line [format "%-12s %-5s %6s %9s %9s %9s" owner kind count min mean max]
foreach key [lsort [array names late_of]] {
    lassign [split $key ,] owner kind
    set values $middle_of($key)
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    line [format "%-12s %-5s %6d %9.1f %9.1f %9.1f" $owner $kind [llength $values] \
        [extreme min $values] $mean [extreme max $values]]
}

set faults {}
if {[llength $missing]} {
    lappend faults "[llength $missing] sinks without a clock arrival, such as [lrange $missing 0 2]"
}

# Insertion: the late edge at every flop and SRAM clock pin
set insertion [extreme max [concat {*}[lmap key [array names late_of] { set late_of($key) }]]]
line [format "insertion delay %.1f ps (limit %.0f)" $insertion $max_insertion]
if {$insertion > $max_insertion} {
    lappend faults [format "insertion delay %.1f ps over %.0f" $insertion $max_insertion]
}

# Skew: any partition flop against any top flop or top SRAM
set partition_flops [concat {*}[lmap instance $partitions {
    if {![info exists middle_of($instance,flop)]} continue
    set middle_of($instance,flop)
}]]
set top_sinks [concat {*}[lmap key {top,flop top,sram} {
    if {![info exists middle_of($key)]} continue
    set middle_of($key)
}]]
if {![llength $partition_flops] || ![llength $top_sinks]} {
    lappend faults "no partition flops or no top sinks to compare"
} else {
    set skew [expr {max([extreme max $partition_flops] - [extreme min $top_sinks],
                        [extreme max $top_sinks] - [extreme min $partition_flops])}]
    line [format "skew between partition flops and top flops or SRAMs %.1f ps (limit %.0f)" $skew $max_skew]
    if {$skew > $max_skew} {
        lappend faults [format "skew %.1f ps over %.0f" $skew $max_skew]
    }
}

# Tile banks: every clock pin no later than the partitions' mean leaf arrival
if {![info exists tile_banks] || ![llength $partition_flops]} {
    lappend faults "no tile-bank clock pins or no partition flops"
} else {
    set leaf_mean [expr {[tcl::mathop::+ {*}$partition_flops] / double([llength $partition_flops])}]
    set bank_arrivals [lmap bank $tile_banks { lindex $bank 1 }]
    line [format "tile-bank clock pins %.1f to %.1f ps, partitions' mean leaf arrival %.1f ps" \
        [extreme min $bank_arrivals] [extreme max $bank_arrivals] $leaf_mean]
    foreach bank $tile_banks {
        lassign $bank name middle
        if {$middle > $leaf_mean} {
            lappend faults [format "tile bank %s clocked at %.1f ps, after the partitions' mean %.1f ps" $name $middle $leaf_mean]
        }
    }
}

foreach fault $faults {
    line "FAULT $fault"
}
line "CLOCK CHECK [expr {[llength $faults] ? "FAIL" : "PASS"}] $corner"
close $report
exit [expr {[llength $faults] > 0}]
