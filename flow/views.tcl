# Views of the placed partition for the top: a timing model of one corner, and
# the abstract with the SS session. The SDC has no port drivers here, or the
# model would add the clock driver's delay to every arc.

source flow/load.tcl
load_design $build/place.odb
estimate_parasitics -placement

set corner $::env(CORNER)
write_timing_model -library_name ${level}_$corner $build/${level}_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/$level.lef
}
