# Global-route congestion of the placed top over the partitions

source flow/load.tcl
set database [expr {[info exists ::env(CONGESTION_DB)] ? $::env(CONGESTION_DB) : "build/rop_slice/place.odb"}]
if {![file readable $database]} {
    puts "FAIL  missing placed top: $database"
    exit 2
}
load_design $database

# A change to try before routing, such as a blockage, can be sourced here
if {[info exists ::env(CONGESTION_EDIT)] && $::env(CONGESTION_EDIT) ne ""} {
    source $::env(CONGESTION_EDIT)
}

# The same global route as the flow's congestion step. The router writes its
# report only when there is overflow, so an old one must go first.
file delete -force $build/congestion.rpt
global_route -allow_congestion -verbose -congestion_report_file $build/congestion.rpt

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Regions: the four partitions, and the rest of the die
set regions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rop_blend"} {
        set box [$inst getBBox]
        dict set regions [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {[dict size $regions] != 4} {
    puts "FAIL  expected four partitions, found [dict keys $regions]"
    exit 2
}

proc region_of {x y} {
    global regions
    dict for {name box} $regions {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            return $name
        }
    }
    return outside
}

# Overflow, from the router's report: one entry a gcell edge short of tracks
set overflow [dict create outside 0]
dict for {name box} $regions {
    dict set overflow $name 0
}
if {[file exists $build/congestion.rpt]} {
    set handle [open $build/congestion.rpt]
    set text [read $handle]
    close $handle
    foreach {- excess x0 y0 x1 y1} [regexp -all -inline \
            {congestion:([0-9]+)\s+bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $text] {
        set region [region_of [expr {($x0 + $x1) / 2 * $dbu}] [expr {($y0 + $y1) / 2 * $dbu}]]
        dict incr overflow $region $excess
    }
}

# Use of M6 and M7 over each partition: the share of their tracks that the
# route guides take. The guides of a net cover whole gcells, so this is a
# little high, and only the router's overflow decides.
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set gcell_width [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set gcell_height [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
foreach name {M6 M7} {
    set layer [[ord::get_db_tech] findLayer $name]
    set across [expr {[$layer getDirection] eq "HORIZONTAL" ? $gcell_height : $gcell_width}]
    set tracks($name) [expr {$across / double([$layer getPitch])}]
}

foreach net [$block getNets] {
    foreach guide [$net getGuides] {
        set name [[$guide getLayer] getName]
        if {$name ni {M6 M7}} continue
        set box [$guide getBox]
        for {set x [$box xMin]} {$x < [$box xMax]} {incr x $gcell_width} {
            for {set y [$box yMin]} {$y < [$box yMax]} {incr y $gcell_height} {
                incr used($name,[expr {$x / $gcell_width}],[expr {$y / $gcell_height}])
            }
        }
    }
}

set report [open $build/congestion_check.rpt w]
proc line {text} {
    global report
    puts $report $text
    puts $text
}

line "Global-route congestion of [$block getName], from $database"
line [format "%-11s %9s %9s %9s" region overflow "M6 use %" "M7 use %"]
set total 0
dict for {region excess} $overflow {
    incr total $excess
    set figures {}
    if {$region ne "outside"} {
        lassign [dict get $regions $region] x0 y0 x1 y1
        foreach name {M6 M7} {
            set sum 0
            set count 0
            for {set x [expr {$x0 / $gcell_width}]} {$x < $x1 / $gcell_width} {incr x} {
                for {set y [expr {$y0 / $gcell_height}]} {$y < $y1 / $gcell_height} {incr y} {
                    set value [expr {[info exists used($name,$x,$y)] ? $used($name,$x,$y) : 0}]
                    incr sum $value
                    incr count
                }
            }
            lappend figures [expr {100.0 * $sum / ($count * $tracks($name))}]
        }
        line [format "%-11s %9d %9.1f %9.1f" $region $excess {*}$figures]
    } else {
        line [format "%-11s %9d %9s %9s" $region $excess - -]
    }
}

line [format "total overflow %d tracks" $total]
line "CONGESTION CHECK [expr {$total ? "FAIL" : "PASS"}]"
close $report
exit [expr {$total > 0}]
