# Views of the placed partition for the top: a timing model of one corner, and
# the abstract with the slow one. The SDC has no port drivers here, or the
# model would add the clock driver's delay to every arc.

source flow/load.tcl
load_design $build/place.odb
estimate_parasitics -placement

write_timing_model -library_name $::env(VIEW_NAME) $build/$::env(VIEW_NAME).lib
if {$::env(CORNER) eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/$level.lef
}
