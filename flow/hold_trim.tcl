# Hold buffers taken back from input paths that extraction shows padded past
# their margin, where setup stays under the closure margin. Sourced by the
# finish stage on the extracted routed database, before fillers.
#
# Hold repair pads the top's inputs on the estimated tree. The kill inputs'
# registers stand in the west strip beside their pins and are clocked apart
# from the register that the budgets count from, and on extraction their
# paths kept about 18 ps of hold slack more than the 20 ps input margin at FF
# while setup at SS stayed under the closure margin: +8.2 ps on kill_tag[3]
# in the flow's final report of clean-7, -1.3 ps against the hand-off's
# reference register. Each path of a port in trim_hold_ports gives back its
# hold buffers one at a time, the one with the most delay at SS first, while
# the hold slack less that buffer's delay at FF keeps trim_hold_keep ps and
# setup is under closure_margin. The input buffer at the port stays. The
# nets that lose a buffer are routed again.
#
# Settings (Finish section of the level's file): trim_hold_ports,
# trim_hold_keep. Writes $build/hold_trim.rpt.

proc trim_pin_delay {inst from to side} {
    set delays {}
    foreach edge {rise fall} {
        set in [get_property [get_pins [$inst getName]/$from] arrival_${side}_$edge]
        set out [get_property [get_pins [$inst getName]/$to] arrival_${side}_$edge]
        if {$in eq "" || $out eq "" || [string match *INF* "$in $out"]} {
            return ""
        }
        lappend delays [expr {$out - $in}]
    }
    return [tcl::mathfunc::max {*}$delays]
}

# The buffers from a port to the first cell that is not a buffer with one load
proc trim_chain {block bterm} {
    set chain {}
    set net [$bterm getNet]
    while {$net ne "NULL"} {
        set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
        if {[llength $loads] != 1} {
            break
        }
        set inst [[lindex $loads 0] getInst]
        set master [$inst getMaster]
        if {![string match BUF* [$master getName]]} {
            return [list $chain [lindex $loads 0]]
        }
        set out NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set out $iterm
            }
        }
        lappend chain $inst
        set net [expr {$out eq "NULL" ? "NULL" : [$out getNet]}]
    }
    return [list {} NULL]
}

set trim_report [open $build/hold_trim.rpt w]
puts $trim_report [format "%-14s %-34s %9s %9s %9s %9s" port buffer "SS ps" "FF ps" "setup" "hold"]
set trim_removed {}
set trim_nets {}
foreach pattern $trim_hold_ports {
    foreach port [get_ports $pattern] {
        set bterm [$block findBTerm [get_full_name $port]]
        lassign [trim_chain $block $bterm] chain end
        if {$end eq "NULL"} {
            puts $trim_report [format "%-14s no register found behind a chain of buffers" [get_full_name $port]]
            continue
        }
        set end_pin [get_pins "[[$end getInst] getName]/[[$end getMTerm] getName]"]
        set setup [get_property $end_pin slack_max]
        set hold [get_property $end_pin slack_min]
        set candidates {}
        foreach inst $chain {
            if {![regexp {^hold\d+$} [$inst getName]]} continue
            set slow [trim_pin_delay $inst A Y max]
            set fast [trim_pin_delay $inst A Y min]
            if {$slow ne "" && $fast ne ""} {
                lappend candidates [list $inst $slow $fast]
            }
        }
        set taken 0
        foreach candidate [lsort -real -decreasing -index 1 $candidates] {
            lassign $candidate inst slow fast
            if {$setup >= $closure_margin} break
            if {$hold - $fast < $trim_hold_keep} continue
            incr taken
            set setup [expr {$setup + $slow}]
            set hold [expr {$hold - $fast}]
            puts $trim_report [format "%-14s %-34s %9.1f %9.1f %9.1f %9.1f" [get_full_name $port] [$inst getName] \
                $slow $fast $setup $hold]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                    lappend trim_nets [$net getName]
                }
            }
            lappend trim_removed [$inst getName]
        }
        if {!$taken} {
            puts $trim_report [format "%-14s %-34s %9s %9s %9.1f %9.1f" [get_full_name $port] \
                "none of [llength $candidates]" - - $setup $hold]
        }
    }
}
puts $trim_report "removed [llength $trim_removed] hold buffers"
close $trim_report
puts "hold trim: [llength $trim_removed] hold buffers to take out"

if {[llength $trim_removed]} {
    # remove_buffers with no instance takes out every buffer, so the count
    # of instances is held to the list
    set before [llength [$block getInsts]]
    global_route -start_incremental
    remove_buffers {*}$trim_removed
    if {[llength [$block getInsts]] != $before - [llength $trim_removed]} {
        error "hold trim: [expr {$before - [llength [$block getInsts]]}] instances went, not [llength $trim_removed]"
    }
    foreach name [lsort -unique $trim_nets] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -congestion_report_file $build/hold_trim.congestion.rpt
    detailed_route -output_drc $build/hold_trim.drc.rpt -droute_end_iter $droute_iterations \
        -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
    extract_parasitics -ext_model_file $rcx_rules -for_timing
}
