# Open a level at a stage: views, netlist or checkpoint, constraints and wire values

source flow/platform.tcl
set build $::env(BUILD_DIR)
source flow/settings.tcl

proc load_design {from} {
    global tech_lef cell_lefs sram_lefs sram_libs block_lefs block_libs level rc_script

    read_lef $tech_lef
    foreach file [concat $cell_lefs $sram_lefs $block_lefs] {
        read_lef $file
    }

    # One corner a session, SS unless a view for another is being written.
    # Stages from the clock tree on load SS and FF together (CORNERS).
    if {[info exists ::env(CORNERS)]} {
        define_corners {*}[lmap corner $::env(CORNERS) { dict get {SS slow TT typical FF fast} $corner }]
        foreach corner $::env(CORNERS) {
            set role [dict get {SS slow TT typical FF fast} $corner]
            foreach file [concat [kit_libs $corner] $sram_libs [string map [list CORNER $role] $block_libs]] {
                read_liberty -corner $role $file
            }
        }
    } else {
        set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
        set role [dict get {SS slow TT typical FF fast} $corner]
        foreach file [concat [kit_libs $corner] $sram_libs [string map [list CORNER $role] $block_libs]] {
            read_liberty $file
        }
    }

    if {[file extension $from] eq ".v"} {
        read_verilog $from
        link_design $level
    } elseif {[file extension $from] eq ".def"} {
        read_def $from
    } else {
        read_db $from
    }

    read_sdc $::env(SDC_FILE)
    source $rc_script
    set_dont_use $::dont_use_cells
    if {[llength [[ord::get_db_block] getTrackGrids]]} {
        set_routing_layers -signal $::min_routing_layer-$::max_routing_layer
    }
}

proc save_stage {stage} {
    global build
    global_connect
    write_db $build/$stage.odb
    write_def $build/$stage.def
    write_verilog $build/$stage.v
}

# Pin the stage's summary lines to one file so that runs/ can quote them
proc report_stage {stage} {
    global build
    set file $build/$stage.summary.rpt
    report_design_area > $file
    report_worst_slack -max -digits 1 >> $file
    report_tns -digits 1 >> $file
    report_wns -digits 1 >> $file
}

# Macro queries by master name
proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [$inst getName]
        }
    }
    return [lsort $found]
}

proc macro_height {name} {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    expr {[$master getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc macro_width {name} {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    expr {[$master getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# place_macro puts the pins on tracks and may push the macro past the core edge
# by part of a pitch: step it back inside by whole M4 pitches.
proc place_macro_inside {name x y orientation} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set pitch 0.048
    for {set try 0} {$try < 4} {incr try} {
        place_macro -macro_name $name -location [list $x $y] -orientation $orientation
        set box [[$block findInst $name] getBBox]
        [$block findInst $name] setPlacementStatus PLACED
        if {[$box yMax] > [$core yMax]} {
            set y [expr {$y - $pitch}]
        } elseif {[$box yMin] < [$core yMin]} {
            set y [expr {$y + $pitch}]
        } elseif {[$box xMax] > [$core xMax]} {
            set x [expr {$x - $pitch}]
        } elseif {[$box xMin] < [$core xMin]} {
            set x [expr {$x + $pitch}]
        } else {
            [$block findInst $name] setPlacementStatus LOCKED
            return
        }
    }
    error "macro $name does not fit inside the core at $x $y"
}

# Pins by bus, in bit order, spread evenly along an edge
proc port_bits {bus} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {$name eq $bus} {
            lappend bits [list 0 $name]
        } elseif {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index] && $base eq $bus} {
            lappend bits [list $index $name]
        }
    }
    if {![llength $bits]} {
        error "no port matches $bus"
    }
    lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }
}

proc interleave {buses} {
    set buses_bits [lmap bus $buses { port_bits $bus }]
    set widest [tcl::mathfunc::max {*}[lmap bits $buses_bits { llength $bits }]]
    set merged {}
    for {set i 0} {$i < $widest} {incr i} {
        foreach bits $buses_bits {
            if {$i < [llength $bits]} {
                lappend merged [lindex $bits $i]
            }
        }
    }
    return $merged
}

# One pin every (to - from) / (n - 1) microns on the vertical edge at x
proc place_pin_column {names x from to} {
    global pin_layer
    set count [llength $names]
    set step [expr {($to - $from) / double(max($count - 1, 1))}]
    set i 0
    foreach name $names {
        place_pin -pin_name $name -layer $pin_layer \
            -location [list $x [expr {$from + $i * $step}]] -force_to_die_boundary
        incr i
    }
}
