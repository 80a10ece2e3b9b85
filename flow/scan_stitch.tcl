# Scan chains by location, after global placement. The flops are cut into
# horizontal bands of equal count, one chain a band. Each chain runs out from its
# scan_in pin along the upper half of its band and back along the lower half, so
# it starts and ends near its pins.

set block [ord::get_db_block]

proc net_of {iterm_or_bterm name} {
    set net [$iterm_or_bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm_or_bterm connect $net
    }
    return $net
}

proc pin_x {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    expr {([$box xMin] + [$box xMax]) / 2}
}

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list [$inst getName] $x $y]
    }
}
set flops [lsort -integer -index 2 $flops]
set per_chain [expr {int(ceil([llength $flops] / double($scan_chains)))}]
# Long chains are stitched anyway, so that placement can go on, and check_place.tcl
# fails them
if {$per_chain > $scan_max_flops} {
    puts "WARNING: [llength $flops] scan flops need $per_chain a chain, over the limit of $scan_max_flops"
}

set report [open $build/scan_chains.txt w]
puts $report "# chain position instance (each SDFH inverts, so a chain of odd length inverts)"
set scan_out_buffer [[ord::get_db] findMaster $scan_out_buffer_master]

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set band [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    set scan_in [$block findBTerm "scan_in\[[expr {$chain + $scan_chain_offset}]\]"]
    set scan_out [$block findBTerm "scan_out\[[expr {$chain + $scan_chain_offset}]\]"]
    set port_x [pin_x $scan_in]

    # Out along the upper half, back along the lower half
    set middle [lindex $band [expr {[llength $band] / 2}] 2]
    set out {}
    set back {}
    foreach flop $band {
        set distance [expr {abs([lindex $flop 1] - $port_x)}]
        if {[lindex $flop 2] >= $middle} {
            lappend out [list [lindex $flop 0] $distance]
        } else {
            lappend back [list [lindex $flop 0] $distance]
        }
    }
    set order [concat [lsort -integer -index 1 $out] [lsort -integer -decreasing -index 1 $back]]

    set previous [net_of $scan_in [$scan_in getName]]
    set position 0
    foreach entry $order {
        set flop [$block findInst [lindex $entry 0]]
        [$flop findITerm SI] connect $previous
        set previous [net_of [$flop findITerm QN] "[$flop getName].scan_q"]
        puts $report "$chain $position [$flop getName]"
        incr position
    }

    # The RTL ties scan_out low: drop the tie and drive the port from a buffer
    # beside the last flop.
    set tied [$scan_out getNet]
    if {$tied ne "NULL"} {
        $scan_out disconnect
        foreach iterm [$tied getITerms] {
            if {[$iterm isOutputSignal] && [llength [$tied getITerms]] == 1 && ![llength [$tied getBTerms]]} {
                odb::dbInst_destroy [$iterm getInst]
            }
        }
        if {![llength [$tied getITerms]] && ![llength [$tied getBTerms]]} {
            odb::dbNet_destroy $tied
        }
    }
    set buffer [odb::dbInst_create $block $scan_out_buffer "scan_out_buffer_[expr {$chain + $scan_chain_offset}]"]
    lassign [$flop getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    # A plain name: escaped names are not matched when parasitics are read
    # under a hierarchical path
    set out_net [odb::dbNet_create $block "scan_out_net_[expr {$chain + $scan_chain_offset}]"]
    [$buffer findITerm Y] connect $out_net
    $scan_out connect $out_net
    puts "scan chain [expr {$chain + $scan_chain_offset}]: $position flops"
}
close $report
