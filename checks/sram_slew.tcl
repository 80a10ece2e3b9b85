# Slew of every SRAM input pin of the slice at SS, both levels flat, by SRAM
# group and pin kind. Fails above the SRAM views' 227 ps, or SRAM_SLEW_LIMIT.

source checks/flat_load.tcl
source flow/sram_slew.tcl
if {[info exists ::env(SRAM_SLEW_LIMIT)] && $::env(SRAM_SLEW_LIMIT) ne ""} {
    set sram_slew_limit $::env(SRAM_SLEW_LIMIT)
}

set file $out_dir/sram_slew_$tag.rpt
if {[catch {sram_slew_table $file} worst]} {
    puts "FAULT $worst"
    exit 2
}
set channel [open $file]
puts -nonewline [read $channel]
close $channel
if {$worst > $sram_slew_limit} {
    puts "FAIL  an SRAM input pin is at [format %.1f $worst] ps, over $sram_slew_limit ps"
    puts "SRAM SLEW FAIL"
    exit 1
}
puts "SRAM SLEW PASS: worst [format %.1f $worst] ps, limit $sram_slew_limit ps"
