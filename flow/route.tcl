# Global routing, repair on routed estimates, antennas and detailed routing

set ::clock_tree_built 1
source flow/load.tcl
load_design $build/cts.odb
source $::env(REPAIR_SETTINGS_SCRIPT)
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

# A fakeregfile's M4 supply straps begin 0.048 um inside its pin edge, and
# its obstruction leaves M5 open. The router then drops from M5 onto a pin from
# inside the macro, and the via's M4 meets a strap end (end-to-end spacing is
# 0.04 um). Closing M5 over a 1 um strip along the pin edge makes it reach
# every pin along M4 from outside.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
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

global_route -congestion_iterations 100 -congestion_report_file $build/route.congestion.rpt -verbose

# Repair against the global routes. Cells that move take their wires back to
# global routing at the end of the incremental session.
estimate_parasitics -global_routing
if {[info exists input_hold_extra]} {
    source flow/hold_reference.tcl
}
if {[llength $block_libs]} {
    source flow/block_budgets.tcl
    apply_block_budgets $block_budget_sdc [string map {CORNER slow} [lindex $block_libs 0]] $block_budget_margin
}
global_route -start_incremental
set_max_fanout $repair_max_fanout [current_design]
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $closure_margin -repair_tns $repair_tns_percent
source flow/coupling_hold.tcl
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent {*}$hold_repair_options

# Setup repair's own buffers can leave an SRAM pin over its slew limit
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build/route.congestion_repair.rpt

# SRAM pins on the repaired global routes. A net that the end of the
# incremental session routed round the macro's pin-edge strip can land over
# the limit, so it is repaired on its new route, up to three rounds. The
# finish stage judges the pins again on extracted wires.
source flow/sram_slew.tcl
for {set round 1} {$round <= 3} {incr round} {
    estimate_parasitics -global_routing
    set worst [sram_slew_table $build/route.sram_slew.rpt]
    puts "SRAM input slew on global routes, round $round: worst [format %.1f $worst] ps"
    if {$worst <= $sram_slew_limit} break
    global_route -start_incremental
    repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
    detailed_placement
    global_route -end_incremental -congestion_report_file $build/route.congestion_repair.rpt
}
check_sram_slew route

detailed_route -output_drc $build/route.drc.rpt -droute_end_iter $droute_iterations \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1

# Where the router still leaves a knot, the nets in it and those on a macro's
# pins within 0.5 um of it lose their wires and are routed again, up to five
# times.
proc knotted_nets {report} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {round(0.5 * $dbu)}]
    set file [open $report]
    set text [read $file]
    close $file
    set nets {}
    foreach {- sources x1 y1 x2 y2} [regexp -all -inline \
            {srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
        foreach source $sources {
            lassign [split $source :] kind name
            if {$kind eq "net" && $name ni {VDD VSS}} {
                lappend nets $name
            } elseif {$kind eq "inst"} {
                foreach iterm [[$block findInst $name] getITerms] {
                    set net [$iterm getNet]
                    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                    set box [$iterm getBBox]
                    if {[$box xMax] >= $x1 * $dbu - $reach && [$box xMin] <= $x2 * $dbu + $reach
                        && [$box yMax] >= $y1 * $dbu - $reach && [$box yMin] <= $y2 * $dbu + $reach} {
                        lappend nets [$net getName]
                    }
                }
            }
        }
    }
    lsort -unique $nets
}

for {set round 1} {$round <= 5} {incr round} {
    set nets [knotted_nets $build/route.drc.rpt]
    if {![llength $nets]} break
    puts "route: round $round reroutes [llength $nets] nets: $nets"
    foreach name $nets {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    detailed_route -output_drc $build/route.drc.rpt -droute_end_iter $droute_iterations \
        -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
}

# The M5 strips only steered the router
foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
}

# The kit's LEF has no antenna rules and no diode cell, so there is nothing to
# repair with. The check still runs, and a violation stops the stage.
set antenna_violations [check_antennas -report_file $build/route.antenna.rpt]
puts "antenna violations: $antenna_violations"
if {$antenna_violations} {
    error "$antenna_violations antenna violations after detailed routing"
}

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count $report_path_count -digits 1 > $build/route.paths.rpt
report_checks -path_delay min -group_path_count $report_path_count -digits 1 > $build/route.hold.rpt
report_stage route
save_stage route
