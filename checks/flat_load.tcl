# Flat session of the slice: both levels' netlists and parasitics, one mode and one corner

source flow/platform.tcl

# Inputs from the environment, defaulting to what sign-off leaves of the final layouts
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc need_file {path what} {
    if {![file readable $path]} {
        puts "FAIL  missing $what: $path"
        exit 2
    }
    return $path
}

set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER SS]
set out_dir [setting FLAT_OUT build/checks/flat]
set top_netlist [setting FLAT_TOP_NETLIST build/signoff/rop_slice/layout/final.v]
set block_netlist [setting FLAT_BLOCK_NETLIST build/signoff/rop_blend/layout/final.v]
set top_spef [string map [list CORNER $corner] [setting FLAT_TOP_SPEF build/signoff/rop_slice/parasitics/CORNER.spef]]
set block_spef [string map [list CORNER $corner] [setting FLAT_BLOCK_SPEF build/signoff/rop_blend/parasitics/CORNER.spef]]
set sdc_file [setting FLAT_SDC constraints/rop_slice.$mode.sdc]
set partitions {u_blend_sw u_blend_nw u_blend_ne u_blend_se}
set tag "${mode}_$corner"

if {$corner ni {SS FF}} {
    error "FLAT_CORNER is $corner: SS or FF"
}
foreach {path what} [list $top_netlist "top netlist" $block_netlist "partition netlist" \
        $top_spef "top parasitics" $block_spef "partition parasitics" $sdc_file "constraints"] {
    need_file $path $what
}
file mkdir $out_dir

foreach file [concat [kit_libs $corner] $sram_libs] {
    read_liberty $file
}

read_lef $tech_lef
foreach file [concat $cell_lefs $sram_lefs] {
    read_lef $file
}

# The partition's netlist is read as a module of the top's, so the four
# instances stand in the hierarchy with their own cells.
read_verilog $block_netlist
read_verilog $top_netlist
link_design -hier rop_slice

foreach instance $partitions {
    if {![llength [get_cells -quiet $instance/*]]} {
        puts "FAIL  $top_netlist has no partition instance $instance"
        exit 2
    }
}

read_spef $top_spef
foreach instance $partitions {
    read_spef -path $instance $block_spef
}

# Propagated clocks and the budgets' reference pins follow the built tree
set ::clock_tree_built 1
read_sdc $sdc_file

# The top's constraints derate its own SRAMs. The microcode SRAM is only in
# the partition, whose constraints are not read here, so it gets the same 10%.
set microcode [get_lib_cells -quiet */fakeram_256x64]
set_timing_derate -cell_delay -early 0.90 $microcode
set_timing_derate -cell_delay -late 1.10 $microcode

# A line of the check's report, which also goes to the log
proc line {text} {
    global report
    puts $report $text
    puts $text
}

# Clock sinks: every flop, and every SRAM clock pin, by level. Clock gates
# are not sinks.
proc clock_sinks {} {
    global partitions
    set pins {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {![string match ICG* $master] && ![string match fake* $master]} {
            lappend pins $pin
        }
    }
    foreach cell [get_cells -hier -quiet -filter "ref_name =~ fake*"] {
        lappend pins {*}[get_pins -quiet -of_objects $cell -filter "name == clk || name == rclk || name == wclk"]
    }

    set sinks {}
    foreach pin $pins {
        set name [get_full_name $pin]
        set master [get_property [get_cells -of_objects $pin] ref_name]
        set owner top
        foreach instance $partitions {
            if {[string match $instance/* $name]} {
                set owner $instance
            }
        }
        set kind [expr {[string match fake* $master] ? "sram" : "flop"}]
        lappend sinks [list $name $owner $kind $pin]
    }
    return $sinks
}

# Clock arrival at a sink (ps): the late edge, and the middle of the early and
# late edges. The middle is what skew is measured on, so that the derate
# between the two does not count as skew.
proc clock_arrival {pin} {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} {
        return {}
    }
    list $late [expr {($late + $early) / 2.0}]
}
