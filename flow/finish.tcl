# Extraction, repair of what the routed wires break, fill, final reports

set ::clock_tree_built 1
source flow/load.tcl
load_design $build/route.odb
set block [ord::get_db_block]
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -clock $min_clock_layer-$max_routing_layer

extract_parasitics -ext_model_file $rcx_rules -for_timing
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts "extracted: setup [format %.1f $setup_slack] ps, hold [format %.1f $hold_slack] ps"

# Routed repair where the extracted wires broke timing, or left hold within
# routed_hold_floor of zero. Detailed routing took 5 ps of hold off the
# partition's route-stage margin in blend-gates-1, and sign-off's extraction
# read 0.6 ps less again. A floor of 6 ps cost 398 hold buffers there, so the
# floor only keeps the last picoseconds.
if {$setup_slack < 0 || $hold_slack < $routed_hold_floor} {
    set hold_margin $routed_hold_floor
    source $::env(ROUTED_REPAIR_SCRIPT)
}

# Hold buffers that extraction shows the level's inputs don't need, after
# the routed repair, so that its sizing stands
if {[info exists trim_hold_ports]} {
    source flow/hold_trim.tcl
    puts "after the hold trim: setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
        hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
}

filler_placement $filler_masters
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $build/finish.drc.rpt
set router_violations [regexp -all -line {^\s*violation type} [read [set file [open $build/finish.drc.rpt]]]]
close $file
puts "router violations: $router_violations"

# Final timing on fresh extraction
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/final.spef
read_spef $build/final.spef
set report $build/final.timing.rpt
file delete $report
foreach side {max min} {
    report_worst_slack -$side -digits 1 >> $report
    report_tns -$side -digits 1 >> $report
    foreach corner {slow fast} {
        report_checks -path_delay $side -scenes $corner -format slack_only -digits 1 >> $report
    }
}
report_checks -path_delay max -scenes slow -group_path_count $report_path_count \
    -fields {fanout cap slew} -digits 1 > $build/final.paths.rpt
report_checks -path_delay min -scenes fast -group_path_count $report_path_count -digits 1 > $build/final.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/final.electrical.rpt
source flow/sram_slew.tcl
check_sram_slew final

# Clock latency at each corner, midway between early and late as sign-off
# takes it: the spread over the flops, and each SRAM and block clock pin
proc arrival_at {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return ""
    }
    expr {($early + $late) / 2}
}

set clock_report [open $build/final.clock.rpt w]
foreach corner {slow fast} {
    set flops {}
    foreach pin [all_registers -clock_pins] {
        if {[[[$block findInst [get_full_name [$pin instance]]] getMaster] isBlock]} continue
        set arrival [arrival_at $pin $corner]
        if {$arrival ne ""} {
            lappend flops $arrival
        }
    }
    set flops [lsort -real $flops]
    puts $clock_report [format "%s flops %d: min %.1f mean %.1f max %.1f ps" $corner [llength $flops] \
        [lindex $flops 0] [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}] [lindex $flops end]]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set pin_name [[$iterm getMTerm] getName]
            if {$pin_name ni {clk rclk wclk}} continue
            set arrival [arrival_at [get_pins [$inst getName]/$pin_name] $corner]
            puts $clock_report [format "%s %s/%s: %.1f ps" $corner [$inst getName] $pin_name $arrival]
        }
    }
}
close $clock_report

# Hold buffers against all standard cells but fill and taps
set cell_area 0.0
set hold_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
    }
}
set summary [open $build/final.summary.rpt w]
puts $summary "standard cell area [format %.1f $cell_area] um2, hold buffers [format %.1f $hold_area] um2\
    ([format %.2f [expr {100 * $hold_area / $cell_area}]]%)"
puts $summary "router violations $router_violations"
close $summary
report_design_area >> $build/final.summary.rpt

save_stage final
