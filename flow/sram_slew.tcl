# SRAM input transition by group and pin kind. The SRAM views' tables are
# indexed from 9 to 227 ps of input transition, so a slower edge is only
# extrapolated; the constraints give the whole design that limit.

set sram_slew_limit 227

# Group of an SRAM instance, from its master and whether a partition holds it
proc sram_group {name master} {
    switch -glob -- $master {
        fakeram_256x64 { return "microcode" }
        fakeregfile_64x64 { return "color queues" }
        fakeregfile_128x64 {
            if {[string match *u_tile_buffer* $name]} {
                return "tile banks"
            }
            return "register files"
        }
    }
    return ""
}

proc sram_pin_kind {pin} {
    switch -glob -- $pin {
        clk - rclk - wclk { return "clock" }
        wdata_in* - wd_in* { return "data" }
        wmask_in* { return "mask" }
        raddr_in* - waddr_in* - addr_in* - ren_in - wen_in - ce_in - we_in { return "address and enable" }
    }
    return ""
}

# Worst slew of every SRAM input pin, late at the loaded corner, in a table
# by group and kind. Returns the worst slew over all pins (ps). Pins are
# found by the timer's hierarchical query, so a flat session of both levels
# covers the partitions' SRAMs too.
proc sram_slew_table {file {skip_kinds {}}} {
    set worst_all 0.0
    set count {}
    set worst {}
    foreach cell [get_cells -hierarchical -quiet -filter "ref_name =~ fake*"] {
        set name [get_full_name $cell]
        set group [sram_group $name [get_property $cell ref_name]]
        if {$group eq ""} {
            error "SRAM $name of master [get_property $cell ref_name] has no group"
        }
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            set kind [sram_pin_kind [get_property $pin lib_pin_name]]
            if {$kind eq "" || $kind in $skip_kinds} continue
            set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
            set key "$group,$kind"
            dict incr count $key
            if {![dict exists $worst $key] || $slew > [lindex [dict get $worst $key] 0]} {
                dict set worst $key [list $slew [get_full_name $pin]]
            }
            set worst_all [expr {max($worst_all, $slew)}]
        }
    }
    if {![dict size $count]} {
        error "no SRAM input pins found"
    }
    set out [open $file w]
    puts $out [format "%-16s %-20s %5s %10s  %s" group kind pins "slew (ps)" "worst pin"]
    foreach key [lsort [dict keys $count]] {
        lassign [split $key ,] group kind
        lassign [dict get $worst $key] slew pin
        puts $out [format "%-16s %-20s %5d %10.1f  %s" $group $kind [dict get $count $key] $slew $pin]
    }
    puts $out [format "worst SRAM input slew %.1f ps, %d pins" $worst_all [tcl::mathop::+ {*}[dict values $count]]]
    close $out
    return $worst_all
}

# A stage fails if any SRAM pin ends above the limit. Before the tree is
# built, the clock pins hang on their gates without the pin buffer, so
# placement leaves them out.
proc check_sram_slew {stage {skip_kinds {}}} {
    global build sram_slew_limit
    set worst [sram_slew_table $build/$stage.sram_slew.rpt $skip_kinds]
    puts "SRAM input slew after $stage: worst [format %.1f $worst] ps (limit $sram_slew_limit ps)"
    if {$worst > $sram_slew_limit} {
        error "an SRAM input pin ends at [format %.1f $worst] ps after $stage, over $sram_slew_limit ps"
    }
}
