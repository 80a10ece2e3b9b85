# Metal-only ECO: the spliced layout checked, extracted and timed, or the
# start timed alone (METAL_REPORT_ONLY) for the before-and-after figures

set ::clock_tree_built 1
source flow/load.tcl
load_design $::env(METAL_DESIGN)
set block [ord::get_db_block]
set prefix $::env(METAL_PREFIX)
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -clock $min_clock_layer-$max_routing_layer

if {![info exists ::env(METAL_REPORT_ONLY)]} {
    detailed_route -check_only -output_drc $build/$prefix.drc.rpt
    set router_violations [regexp -all -line {^\s*violation type} [read [set file [open $build/$prefix.drc.rpt]]]]
    close $file
    puts "router violations: $router_violations"
    write_db $build/final.odb
    write_verilog $build/final.v
}

extract_parasitics -ext_model_file $rcx_rules
write_spef $build/$prefix.spef
read_spef $build/$prefix.spef

# Whole design, then the tile banks' mask pins and the paths through the fix
set report $build/$prefix.timing.rpt
file delete $report
foreach side {max min} {
    report_worst_slack -$side -digits 1 >> $report
    foreach corner {slow fast} {
        report_checks -path_delay $side -scenes $corner -format slack_only -digits 1 >> $report
    }
}
set mask_pins [get_pins -quiet u_tile_buffer.u_bank_*.u_macro/wmask_in*]
if {![llength $mask_pins]} {
    puts "ERROR: no tile-bank mask pins found"
    exit 1
}
report_checks -path_delay max -scenes slow -to $mask_pins -group_path_count 5 -fields {slew cap} -digits 1 \
    > $build/$prefix.mask_setup.rpt
report_checks -path_delay min -scenes fast -to $mask_pins -group_path_count 5 -digits 1 > $build/$prefix.mask_hold.rpt

if {[info exists ::env(METAL_SPARES)]} {
    set file [open $build/$prefix.spare_paths.rpt w]
    foreach inst $::env(METAL_SPARES) {
        foreach pin [get_pins -quiet $inst/*] {
            if {[get_property $pin direction] ne "output"} continue
            foreach side {max min} corner {slow fast} {
                set path [find_timing_paths -path_delay $side -scenes $corner -through $pin]
                if {[llength $path]} {
                    puts $file [format "%s %s %s slack %.1f ps" [get_full_name $pin] $side $corner \
                        [get_property [lindex $path 0] slack]]
                }
            }
        }
    }
    foreach side {max min} corner {slow fast} {
        set path [find_timing_paths -path_delay $side -scenes $corner -to [get_pins $::env(METAL_FLOP)/D]]
        puts $file [format "%s/D %s %s slack %.1f ps" $::env(METAL_FLOP) $side $corner \
            [get_property [lindex $path 0] slack]]
    }
    close $file
    report_checks -path_delay min -scenes fast -through [get_pins $::env(METAL_FLOP)/QN] -digits 1 \
        > $build/$prefix.flop_hold.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/$prefix.electrical.rpt
source flow/sram_slew.tcl
check_sram_slew $prefix
