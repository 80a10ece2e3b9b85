# The scan_en tree of a routed level, with the case lifted: loads, buffers,
# depth, and the worst slew and load against their limits at each corner

source flow/load.tcl
load_design $::env(SCAN_ENABLE_DB)
read_spef $::env(SCAN_ENABLE_SPEF)

# Both modes hold scan_en constant, which gives its nets no slew
unset_case_analysis [get_ports scan_en]

# Walk the tree through buffers and inverters
set block [ord::get_db_block]
set nets [list [list [[$block findBTerm scan_en] getNet] 0]]
set tree_nets {}
set loads 0
set depth 0
set masters {}
while {[llength $nets]} {
    lassign [lindex $nets 0] net level
    set nets [lrange $nets 1 end]
    lappend tree_nets [$net getName]
    set depth [expr {max($depth, $level)}]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {![regexp {^(BUF|INV|HB)} [$master getName]]} {
            incr loads
            continue
        }
        dict incr masters [$master getName]
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend nets [list [$output getNet] [expr {$level + 1}]]
            }
        }
    }
}
if {!$loads} {
    puts "FAIL  no scan_en loads found"
    exit 2
}
puts "scan_en tree: $loads loads, [tcl::mathop::+ 0 {*}[dict values $masters]] buffers and inverters, $depth deep"

# Worst slew at any pin of the tree, and worst load against its driver's limit
set report $::env(BUILD_DIR)/scan_enable_check.txt
set row {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+ \((?:MET|VIOLATED)\)}
foreach corner {slow fast} {
    set slew {none 0 0}
    set load {none 0 0 0}
    foreach name $tree_nets {
        report_check_types -scenes $corner -net $name -max_slew -max_capacitance > $report
        set channel [open $report]
        set text [read $channel]
        close $channel
        lassign [split [string map {"max capacitance" \x01} $text] \x01] slew_text load_text
        if {[regexp -line $row $slew_text -> pin limit value] && $value > [lindex $slew 1]} {
            set slew [list $pin $value $limit]
        }
        if {[regexp -line $row $load_text -> pin limit value] && $limit > 0 && $value / $limit > [lindex $load 3]} {
            set load [list $pin $value $limit [expr {$value / $limit}]]
        }
    }
    if {[lindex $slew 0] eq "none" || [lindex $load 0] eq "none"} {
        puts "FAIL  no slew or load read on the scan_en tree at $corner"
        exit 2
    }
    puts [format "scan_en tree %s: worst slew %.1f ps at %s (limit %.0f), worst load %.2f fF at %s, %.0f%% of its limit" \
        $corner [lindex $slew 1] [lindex $slew 0] [lindex $slew 2] [lindex $load 1] [lindex $load 0] [expr {100 * [lindex $load 3]}]]
}
