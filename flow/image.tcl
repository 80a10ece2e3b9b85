# Floorplan picture from a DEF: named blocks and pin groups over the placed cells

source flow/platform.tcl
source flow/settings.tcl

read_lef $tech_lef
foreach file [concat $cell_lefs $sram_lefs $block_lefs] {
    read_lef $file
}
read_def $::env(IMAGE_DEF)

# Names by level: SRAM tags made from instance names, a legend for the tags,
# and the pin groups, each a label with the ports it covers
set names [dict get {
    rop_slice {
        sram_tags {
            {u_bank_(\d+)_low\.} {\1L}
            {u_bank_(\d+)_high\.} {\1H}
            {u_queue_(\d+)\.} {Q\1}
        }
        legend "tile banks 0L to 3H (128x64), color queues Q0 to Q3 (64x64)"
        pin_groups {
            frag {frag_*}
            "scan clk rst" {scan_* clk rst_n}
            "kill retire" {kill_* retire_*}
            rsv {rsv_*}
        }
    }
    rop_blend {
        sram_tags {
            {u_ucode\.} {ucode}
            {u_copy_a\.} {A}
            {u_copy_b\.} {B}
        }
        legend "ucode: microcode (256x64), A and B: thread registers (128x64)"
        pin_groups {
            tile {tile_*}
            "clk done" {clk done_*}
            disp {disp_*}
            "slot rst scan" {slot rst_n scan_*}
        }
    }
} $level]
set group_labels [dict keys [dict get $names pin_groups]]

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / $dbu}]
set die_y0 [expr {[$die yMin] / $dbu}]
set die_x1 [expr {[$die xMax] / $dbu}]
set die_y1 [expr {[$die yMax] / $dbu}]

# Sizes are given in pixels and drawn in microns at the picture's resolution
set resolution $::env(IMAGE_RESOLUTION)
proc pixels {count} {
    global resolution
    return [expr {$count * $resolution}]
}

# Signal pins by die edge and group
set edge_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set group -1
    set index 0
    foreach patterns [dict values [dict get $names pin_groups]] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                set group $index
            }
        }
        incr index
    }
    if {$group < 0} {
        continue
    }
    set box [$bterm getBBox]
    set x0 [expr {[$box xMin] / $dbu}]
    set y0 [expr {[$box yMin] / $dbu}]
    set x1 [expr {[$box xMax] / $dbu}]
    set y1 [expr {[$box yMax] / $dbu}]
    set distances [list west [expr {$x0 - $die_x0}] east [expr {$die_x1 - $x1}] \
        south [expr {$y0 - $die_y0}] north [expr {$die_y1 - $y1}]]
    set edge [lindex [lsort -real -stride 2 -index 1 $distances] 0]
    if {$edge in {west east}} {
        dict lappend edge_pins $edge [list $y0 $y1 $group]
    } else {
        dict lappend edge_pins $edge [list $x0 $x1 $group]
    }
}

# Runs of neighboring pins in one group, each drawn as one bar
set runs {}
dict for {edge pins} $edge_pins {
    set run {}
    foreach pin [lsort -real -index 0 $pins] {
        lassign $pin low high group
        if {$run ne {} && [lindex $run 3] == $group} {
            lset run 2 [expr {max([lindex $run 2], $high)}]
            continue
        }
        if {$run ne {}} {
            lappend runs $run
        }
        set run [list $edge $low $high $group]
    }
    lappend runs $run
}

# Legend lines under the die
set size [format "%g x %g um" [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}]]
set legend [list "$level_name, $size, placed standard cells in gray" [dict get $names legend]]

# Margins hold the bars with their labels and the legend, at about 11 pixels
# a character
set margins {west 12 east 12 south 54 north 12}
set legend_width [expr {11 * [tcl::mathfunc::max {*}[lmap line $legend {string length $line}]]}]
dict set margins east [expr {max(12, round($legend_width - ($die_x1 - $die_x0) / $resolution))}]
foreach run $runs {
    lassign $run edge low high group
    if {$edge in {west east}} {
        set room [expr {30 + 11 * [string length [lindex $group_labels $group]]}]
    } else {
        set room 40
    }
    dict set margins $edge [expr {max([dict get $margins $edge], $room)}]
}
dict incr margins south [expr {[dict exists $edge_pins south] ? 40 : 0}]
set area [list \
    [expr {$die_x0 - [pixels [dict get $margins west]]}] \
    [expr {$die_y0 - [pixels [dict get $margins south]]}] \
    [expr {$die_x1 + [pixels [dict get $margins east]]}] \
    [expr {$die_y1 + [pixels [dict get $margins north]]}]]

# Display controls and labels work only in a GUI session, so the drawing runs
# as the script of an offscreen one
proc draw_floorplan {} {
    global names group_labels legend block tech dbu runs area resolution
    global die_x0 die_y0 die_x1 die_y1 sram_masters

    # Cells and blocks only: no routing, power grid, tracks, fill or tap cells
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Shape Types/Special Routing/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Tracks/*" visible false
    gui::set_display_controls "Misc/Instances/Names" visible false
    gui::set_display_controls "Misc/Instances/Pins" visible false
    gui::set_display_controls "Misc/Instances/Blockages" visible true
    gui::set_display_controls "Misc/Scale bar" visible false

    # Block fills: the partitions' obstructions reach M5, the SRAMs' only M4
    gui::set_display_controls "Layers/M4" visible true
    gui::set_display_controls "Layers/M4" color "#6a5420"
    gui::set_display_controls "Layers/M5" visible true
    gui::set_display_controls "Layers/M5" color "#1e2a44"

    # The pin bars are obstructions on layers that show nothing else here,
    # one layer for each group's color. They are added to this session's copy
    # of the design only, which is never written.
    set bar_colors {"#f0d040" "#f070e0" "#f09040" "#50d0f0"}
    set bar_layers {M6 M7 M8 M9}
    set gap [pixels 5]
    set width [pixels 10]
    set text_gap [pixels 6]
    foreach run $runs {
        lassign $run edge low high group
        set layer [$tech findLayer [lindex $bar_layers $group]]
        set color [lindex $bar_colors $group]
        set middle [expr {($low + $high) / 2}]
        set low [expr {min($low, $middle - [pixels 3])}]
        set high [expr {max($high, $middle + [pixels 3])}]
        switch $edge {
            west {
                set inner [expr {$die_x0 - $gap}]
                set outer [expr {$inner - $width}]
                set box [list $outer $low $inner $high]
                set position [list [expr {$outer - $text_gap}] $middle]
                set anchor "right center"
            }
            east {
                set inner [expr {$die_x1 + $gap}]
                set outer [expr {$inner + $width}]
                set box [list $inner $low $outer $high]
                set position [list [expr {$outer + $text_gap}] $middle]
                set anchor "left center"
            }
            south {
                set inner [expr {$die_y0 - $gap}]
                set outer [expr {$inner - $width}]
                set box [list $low $outer $high $inner]
                set position [list $middle [expr {$outer - $text_gap}]]
                set anchor "top center"
            }
            north {
                set inner [expr {$die_y1 + $gap}]
                set outer [expr {$inner + $width}]
                set box [list $low $inner $high $outer]
                set position [list $middle [expr {$outer + $text_gap}]]
                set anchor "bottom center"
            }
        }
        odb::dbObstruction_create $block $layer {*}[lmap value $box {expr {round($value * $dbu)}}]
        gui::set_display_controls "Layers/[$layer getName]" visible true
        gui::set_display_controls "Layers/[$layer getName]" color $color
        add_label -position $position -anchor $anchor -size 16 -color $color \
            [lindex $group_labels $group]
    }

    # Partition names with master and orientation, SRAM tags sized to fit
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "BLOCK"} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
        if {[$master getName] ni $sram_masters} {
            add_label -position [list $x [expr {$y + [pixels 14]}]] -anchor center -size 24 \
                -color white [$inst getName]
            add_label -position [list $x [expr {$y - [pixels 16]}]] -anchor center -size 15 \
                -color "#a0a8c0" "[$master getName] [$inst getOrient]"
            continue
        }
        foreach {pattern tag} [dict get $names sram_tags] {
            if {[regsub -- "^.*$pattern.*\$" [$inst getName] $tag text]} {
                set fit [expr {int([$box getDX] / $dbu / $resolution / (0.7 * [string length $text]))}]
                add_label -position [list $x $y] -anchor center -size [expr {min(16, $fit)}] \
                    -color white $text
            }
        }
    }

    # Legend under the die, below any south pin labels
    set top [expr {[lindex $area 1] + [pixels 46]}]
    foreach line $legend {
        add_label -position [list $die_x0 $top] -anchor "top left" -size 14 -color "#c0c0c0" $line
        set top [expr {$top - [pixels 21]}]
    }

    save_image -area $area -resolution $resolution $::env(IMAGE_PNG)
}

gui::show draw_floorplan false
