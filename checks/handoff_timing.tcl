# Port timing of the handed-off slice at one corner: its timing model as a
# black box, or both levels' netlists and parasitics flat

source flow/platform.tcl

set view $::env(HANDOFF_CHECK_VIEW)
set corner $::env(HANDOFF_CHECK_CORNER)
set dir $::env(HANDOFF_CHECK_DIR)
set sdc_file $::env(HANDOFF_CHECK_SDC)
set out $::env(HANDOFF_CHECK_OUT)

if {$view eq "model"} {
    read_lef $tech_lef
    read_lef $dir/lef/rop_slice.lef
    foreach file [concat [kit_libs $corner] $sram_libs] {
        read_liberty $file
    }
    read_liberty $::env(HANDOFF_CHECK_LIB)
    read_verilog $::env(HANDOFF_CHECK_WRAPPER)
    link_design rop_slice_wrapper
    read_sdc $sdc_file
} else {
    set ::env(FLAT_CORNER) $corner
    set ::env(FLAT_TOP_NETLIST) $dir/netlist/rop_slice.v
    set ::env(FLAT_BLOCK_NETLIST) $dir/netlist/rop_blend.v
    set ::env(FLAT_TOP_SPEF) $dir/spef/rop_slice.spef
    set ::env(FLAT_BLOCK_SPEF) $dir/spef/rop_blend.spef
    set ::env(FLAT_SDC) $sdc_file
    set ::env(FLAT_OUT) [file dirname $out]
    source checks/flat_load.tcl

    # Parasitics on every driver with a load, tie cells aside
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    set unannotated 0
    foreach row [split $text \n] {
        if {![regexp {^\s+(\S+/\S+)\s*$} $row -> name]} continue
        set pin [get_pins -quiet $name]
        if {![llength $pin] || [string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net] || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} continue
        incr unannotated
    }
    puts "HANDOFF PARASITICS $unannotated loaded drivers without parasitics"
}

# Setup and hold slack at every port with a budget, and the clock-to-output
# times of every output
set table [open $out w]
puts $table "port\tdirection\tsetup_ps\thold_ps\tlatest_ps\tearliest_ps"
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$name eq "clk"} continue
    set row [list $name $direction [get_property $port slack_max] [get_property $port slack_min]]
    if {$direction eq "output"} {
        lappend row [expr {max([get_property $port arrival_max_rise], [get_property $port arrival_max_fall])}]
        lappend row [expr {min([get_property $port arrival_min_rise], [get_property $port arrival_min_fall])}]
    } else {
        lappend row "" ""
    }
    puts $table [join $row \t]
}
close $table
puts "HANDOFF TIMING $view $corner: [llength [get_ports *]] ports written to $out"
