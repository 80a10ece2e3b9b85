# SRAM clock pins and their gates by group, flat, at one corner: pin arrival,
# gate delay and the worst slack on the enables

source checks/flat_load.tcl

set side [expr {$corner eq "SS" ? "max" : "min"}]
set check [expr {$side eq "max" ? "setup" : "hold"}]
set report [open $out_dir/gates_$corner.rpt w]
set table [open $out_dir/gates_$corner.tsv w]
puts $table "group\tpin\tarrival_ps\tgate_delay_ps\tgate_to_pin_ps\tenable_pin\tenable_${check}_ps"

proc group_of {name} {
    foreach {pattern group} {
        *u_regfile* "register files"
        *u_ucode* microcode
        *u_tile_buffer* "tile banks"
        *u_color_queue* "color queue"
    } {
        if {[string match $pattern $name]} {
            return $group
        }
    }
    return ""
}

proc late_rise {pin} {
    set value [get_property $pin arrival_max_rise]
    if {$value eq ""} {
        error "no clock arrival at [get_full_name $pin]"
    }
    return $value
}

proc worst_slack {pin side} {
    set value [get_property $pin slack_$side]
    if {$value eq "" || $value eq "INF"} {
        error "no timed path to [get_full_name $pin]"
    }
    return $value
}

# The clock gate behind an SRAM clock pin, through buffers, or none
proc driving_gate {pin} {
    while 1 {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        set cell [get_cells -quiet -of_objects $driver]
        if {![llength $cell]} {
            return ""
        }
        set master [get_property $cell ref_name]
        if {[string match ICG* $master]} {
            return $cell
        }
        if {![string match BUF* $master]} {
            return ""
        }
        set pin [get_pins [get_full_name $cell]/A]
    }
}

# The enable pin that each SRAM clock pin acts on
set enable_of {clk ce_in rclk ren_in wclk wen_in}

set rows {}
foreach cell [get_cells -hier -quiet -filter "ref_name =~ fake*"] {
    set name [get_full_name $cell]
    set group [group_of $name]
    if {$group eq ""} {
        error "SRAM $name is in no group"
    }
    foreach pin [get_pins -quiet -of_objects $cell -filter "name == clk || name == rclk || name == wclk"] {
        set pin_name [get_property $pin name]
        set arrival [late_rise $pin]

        # A gate drives the pin in 1.1, through the pin's own buffer: the
        # gate's delay, and its enable's check. Without one, the check is at
        # the SRAM's own enable pin.
        set gate [driving_gate $pin]
        if {$gate ne ""} {
            set gate_in [late_rise [get_pins [get_full_name $gate]/CLK]]
            set delay [expr {[late_rise [get_pins [get_full_name $gate]/GCLK]] - $gate_in}]
            set behind [expr {$arrival - $gate_in}]
            set enable [get_pins [get_full_name $gate]/ENA]
        } else {
            set delay ""
            set behind ""
            set enable [get_pins $name/[dict get $enable_of $pin_name]]
        }
        set slack [worst_slack $enable $side]
        puts $table [join [list $group [get_full_name $pin] [format %.1f $arrival] \
            [expr {$delay eq "" ? "none" : [format %.1f $delay]}] [expr {$behind eq "" ? "none" : [format %.1f $behind]}] \
            [get_full_name $enable] [format %.1f $slack]] \t]
        dict lappend rows $group [list $arrival $delay $slack $behind]
    }
}
close $table

proc range_of {values} {
    if {![llength $values]} {
        return none
    }
    format "%.1f to %.1f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

line "SRAM clock pins and gates, flat, mode $mode, corner $corner"
line [format "%-15s %5s %16s %16s %16s %14s" group pins "arrival (ps)" "gate (ps)" "gate to pin (ps)" "enable $check"]
foreach group {"register files" microcode "tile banks" "color queue"} {
    if {![dict exists $rows $group]} {
        error "no SRAM clock pins in group $group"
    }
    set arrivals [lmap row [dict get $rows $group] { lindex $row 0 }]
    set delays [lmap row [dict get $rows $group] { set value [lindex $row 1]; if {$value eq ""} continue; set value }]
    set slacks [lmap row [dict get $rows $group] { lindex $row 2 }]
    set behinds [lmap row [dict get $rows $group] { set value [lindex $row 3]; if {$value eq ""} continue; set value }]
    line [format "%-15s %5d %16s %16s %16s %14.1f" $group [llength $arrivals] [range_of $arrivals] \
        [range_of $delays] [range_of $behinds] [tcl::mathfunc::min {*}$slacks]]
}

# The worst enable path of each group, for the record
puts $report ""
foreach group {"register files" microcode "tile banks" "color queue"} {
    set worst ""
    set worst_pin ""
    foreach cell [get_cells -hier -quiet -filter "ref_name =~ ICG*"] {
        set name [get_full_name $cell]
        if {[group_of $name] ne $group} continue
        set clock_out [get_pins $name/GCLK]
        set loads [get_pins -quiet -of_objects [get_nets -of_objects $clock_out] -filter "direction == input"]
        if {![llength [get_cells -quiet -of_objects $loads -filter "ref_name =~ fake*"]]} continue
        set slack [worst_slack [get_pins $name/ENA] $side]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set worst_pin $name/ENA
        }
    }
    if {$worst_pin eq ""} continue
    with_output_to_variable text {
        report_checks -path_delay $side -to [get_pins $worst_pin] -digits 1 -fields {slew cap}
    }
    puts $report "$group: $worst_pin"
    puts $report $text
}
close $report
