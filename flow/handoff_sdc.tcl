# One mode of the routed top's constraints at one corner, as the timer holds
# them, with the clock arrival at each budget's reference pin and the port
# slacks they give

source flow/platform.tcl
set ::env(LEVEL) rop_slice
source flow/settings.tcl

set corner $::env(CORNER)
set role [dict get {SS slow TT typical FF fast} $corner]
set build $::env(HANDOFF_TOP)
set out $::env(HANDOFF_SDC_OUT)

read_lef $tech_lef
foreach file [concat $cell_lefs $sram_lefs $block_lefs] {
    read_lef $file
}
foreach file [concat [kit_libs $corner] $sram_libs [string map [list CORNER $role] $block_libs]] {
    read_liberty $file
}
read_db $build/final.odb

# Parasitics before the constraints, so that the budgets' reference pin is
# chosen on the extracted tree, as sign-off chooses it
read_spef $build/final.spef
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC_SOURCE)

write_sdc -no_timestamp $out.sdc

# Late and early arrival of the clock's rising edge at each reference pin
set handle [open $out.sdc]
set text [read $handle]
close $handle
set table [open $out.arrivals.tsv w]
puts $table "pin\tlate_ps\tearly_ps"
foreach pin [lsort -unique [regexp -all -inline -- {-reference_pin \[get_pins \{[^\}]*\}\]} $text]] {
    regexp {\{([^\}]*)\}} $pin -> name
    set object [get_pins $name]
    puts $table [format "%s\t%.4f\t%.4f" $name [get_property $object arrival_max_rise] [get_property $object arrival_min_rise]]
}
close $table

# Port slacks, so that the numbers can be held against the reference pins
set table [open $out.ports.tsv w]
puts $table "port\tdirection\tsetup_ps\thold_ps"
foreach port [get_ports *] {
    if {[get_full_name $port] eq "clk"} continue
    puts $table [join [list [get_full_name $port] [get_property $port direction] \
        [get_property $port slack_max] [get_property $port slack_min]] \t]
}
close $table
