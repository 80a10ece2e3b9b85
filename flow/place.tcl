# Placement: port buffers, electrical and setup repair, legal placement

source flow/load.tcl
load_design $build/global_place.odb
source $::env(REPAIR_SETTINGS_SCRIPT)
estimate_parasitics -placement

buffer_ports -buffer_cell $port_buffer_master
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent
detailed_placement
check_placement -verbose

# scan_en reaches every flop, so it must leave repair as a tree: walk it through
# buffers and inverters and find the widest net
set block [ord::get_db_block]
set nets [list [[$block findBTerm scan_en] getNet]]
set widest 0
set leaves 0
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        set master [[$iterm getInst] getMaster]
        if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
            foreach out [[$iterm getInst] getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend nets [$out getNet]
                }
            }
        } else {
            incr leaves
        }
    }
    set widest [expr {max($widest, $loads)}]
}
puts "scan_en tree: $leaves leaves, widest net $widest loads"
if {$widest > $scan_enable_max_fanout} {
    error "scan_en tree has a net of $widest loads, over $scan_enable_max_fanout"
}

estimate_parasitics -placement
report_checks -path_delay max -group_path_count $report_path_count -fields {fanout cap slew} \
    -digits 1 > $build/place.paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/place.electrical.rpt
report_stage place
save_stage place
