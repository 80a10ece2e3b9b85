# Views of the routed partition for the top: a timing model of one corner, and
# the abstract with the slow one. The SDC has no port drivers here, or the
# model would add the clock driver's delay to every arc.

set ::clock_tree_built 1
source flow/load.tcl
load_design $build/final.odb
read_spef $build/final.spef

write_timing_model -library_name $::env(VIEW_NAME) $build/$::env(VIEW_NAME).lib
if {$::env(CORNER) eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/$level.lef
}
