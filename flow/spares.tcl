# Spare cells for metal-only fixes, placed at the floorplan so that global
# placement flows around them. The masters of a cluster are split over two
# rows, the NAND, NOR, AOI and OAI gates in the upper one and the flop, the
# tie cell, inverters and buffers in the lower one. The free space of every
# row is worked out from the placed cells, the blockages and the macros with
# their halo. A grid of spare_pitch is then centred on the core, and each grid
# point gets a cluster at the nearest free two-row spot within half a pitch,
# unless another cluster already stands within three quarters of a pitch. The
# cells are placed FIRM and marked dont_touch, except the flop, whose clock
# pin joins the net of spare_clock_port and whose scan enable joins scan_en,
# so that the tree builder hangs it on a nearby leaf and scan_stitch.tcl
# chains it through its open SI pin. Every other input is tied low by the
# cluster's own tie cell, and every output is left open. The clusters are
# listed in spares.rpt, and the script stops if a master is missing or no
# cluster finds room. Its settings come from the level's Floorplan section:
# spare_pitch, spare_cells as {role master} pairs, spare_tie as {role master
# pin}, spare_flop_role, spare_clock_port and macro_halo.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Cells of the cluster, row by row
set spare_rows {{} {}}
foreach {role master} $spare_cells {
    set cell [$db findMaster $master]
    if {$cell eq "NULL"} {
        error "spare master $master is not in the views"
    }
    set row [expr {[string match {nand*} $role] || [string match {nor*} $role] \
        || [string match {aoi*} $role] || [string match {oai*} $role]}]
    lset spare_rows $row [concat [lindex $spare_rows $row] [list [list $role $cell]]]
}
lassign $spare_tie tie_role tie_master tie_pin
set tie_cell [$db findMaster $tie_master]
lset spare_rows 0 [linsert [lindex $spare_rows 0] 1 [list $tie_role $tie_cell]]
set row_widths [lmap cells $spare_rows {
    tcl::mathop::+ 0 {*}[lmap entry $cells { [lindex $entry 1] getWidth }]
}]
set cluster_width [tcl::mathfunc::max {*}$row_widths]

# Row segments by their lower edge. Macros split a row into segments that
# share one site grid.
set rows {}
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set box [$row getBBox]
    dict lappend rows $y [list $row [$box xMin] [$box xMax] [[$row getSite] getWidth]]
}
set row_ys [lsort -integer [dict keys $rows]]
set row_height [expr {[lindex $row_ys 1] - [lindex $row_ys 0]}]

# Taken intervals of each row: placed cells, and macros and hardened blocks
# with their halo
set halo [expr {round($macro_halo * $dbu)}]
set taken {}
proc take {y x0 x1} {
    global taken
    dict lappend taken $y [list $x0 $x1]
}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    set margin [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
    set x0 [expr {[$box xMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    foreach y $row_ys {
        if {$y + $row_height > $y0 && $y < $y1} {
            take $y $x0 $x1
        }
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    foreach y $row_ys {
        if {$y + $row_height > [$box yMin] && $y < [$box yMax]} {
            take $y [$box xMin] [$box xMax]
        }
    }
}

proc row_free {y x0 x1} {
    global rows taken
    if {![dict exists $rows $y]} {
        return 0
    }
    set inside 0
    foreach segment [dict get $rows $y] {
        lassign $segment row left right
        if {$x0 >= $left && $x1 <= $right} {
            set inside 1
        }
    }
    if {!$inside} {
        return 0
    }
    if {[dict exists $taken $y]} {
        foreach span [dict get $taken $y] {
            if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} {
                return 0
            }
        }
    }
    return 1
}

# The free two-row spot nearest a grid point, within half a pitch each way.
# Where two grid points reach into one narrow channel or lane, only the
# first gets a cluster: none stands within three quarters of a pitch of
# another.
set pitch [expr {round($spare_pitch * $dbu)}]
set reach [expr {$pitch / 2}]
set spacing [expr {3 * $pitch / 4}]
set centres {}
proc find_spot {gx gy} {
    global rows row_ys row_height cluster_width reach spacing centres
    set candidates {}
    foreach y $row_ys {
        set upper [expr {$y + $row_height}]
        if {abs($y + $row_height - $gy) > $reach || ![dict exists $rows $upper]} continue
        lassign [lindex [dict get $rows $y] 0] row left right site
        set x_start [expr {$left + (($gx - $cluster_width / 2 - $left) / $site) * $site}]
        set found 0
        for {set step 0} {!$found && $step * $site <= $reach} {incr step} {
            foreach x [list [expr {$x_start + $step * $site}] [expr {$x_start - $step * $site}]] {
                set x1 [expr {$x + $cluster_width}]
                if {[row_free $y $x $x1] && [row_free $upper $x $x1]} {
                    lappend candidates [list [expr {abs($x + $cluster_width / 2 - $gx) + abs($upper - $gy)}] $x $y]
                    set found 1
                    break
                }
            }
        }
    }
    foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate - x y
        set cx [expr {$x + $cluster_width / 2}]
        set cy [expr {$y + $row_height}]
        set clear 1
        foreach centre $centres {
            if {abs([lindex $centre 0] - $cx) + abs([lindex $centre 1] - $cy) < $spacing} {
                set clear 0
                break
            }
        }
        if {$clear} {
            lappend centres [list $cx $cy]
            return [list $x $y]
        }
    }
    return ""
}

proc net_named {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

set clock_net [[$block findBTerm $spare_clock_port] getNet]
set scan_enable_net [[$block findBTerm scan_en] getNet]
if {$clock_net eq "NULL" || $scan_enable_net eq "NULL"} {
    error "spares: no net on $spare_clock_port or scan_en"
}

set report [open $build/spares.rpt w]
puts $report "# cluster x y (um, lower left), generated by flow/spares.tcl"
set clusters 0
set cells 0
set area 0
# Grid centred on the core, with enough points that no edge is more than
# half a pitch from one
proc grid_points {low high} {
    global pitch
    set count [expr {int(ceil(double($high - $low) / $pitch))}]
    set first [expr {$low + ($high - $low - ($count - 1) * $pitch) / 2}]
    set points {}
    for {set i 0} {$i < $count} {incr i} {
        lappend points [expr {$first + $i * $pitch}]
    }
    return $points
}
foreach gy [grid_points [$core yMin] [$core yMax]] {
    foreach gx [grid_points [$core xMin] [$core xMax]] {
        set spot [find_spot $gx $gy]
        if {$spot eq ""} continue
        lassign $spot x y
        set cluster [format c%02d $clusters]
        set tie_net [odb::dbNet_create $block spare_${cluster}_low]
        foreach cells_of_row $spare_rows row_y [list $y [expr {$y + $row_height}]] {
            lassign [lindex [dict get $rows $row_y] 0] row
            set cx $x
            foreach entry $cells_of_row {
                lassign $entry role master
                set inst [odb::dbInst_create $block $master spare_${cluster}_$role]
                $inst setOrient [$row getOrient]
                $inst setLocation $cx $row_y
                $inst setPlacementStatus FIRM
                take $row_y $cx [expr {$cx + [$master getWidth]}]
                set cx [expr {$cx + [$master getWidth]}]
                incr cells
                incr area [expr {[$master getWidth] * [$master getHeight]}]
                if {$role eq $tie_role} {
                    [$inst findITerm $tie_pin] connect $tie_net
                    $inst setDoNotTouch 1
                    continue
                }
                foreach iterm [$inst getITerms] {
                    if {![$iterm isInputSignal]} continue
                    switch [[$iterm getMTerm] getName] {
                        CLK { $iterm connect $clock_net }
                        SE { $iterm connect $scan_enable_net }
                        SI {}
                        default { $iterm connect $tie_net }
                    }
                }
                # A dont_touch flop would stop the tree builder
                if {$role ne $spare_flop_role} {
                    $inst setDoNotTouch 1
                }
            }
        }
        $tie_net setDoNotTouch 1
        puts $report [format "%s %.3f %.3f" $cluster [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        incr clusters
    }
}
close $report
set area [expr {$area / double($dbu * $dbu)}]
puts [format "spares: %d clusters, %d cells, %.2f um2, grid %.1f um" $clusters $cells $area $spare_pitch]
if {!$clusters} {
    error "no spare cluster found room"
}
