# Timing model of the routed top at one corner, in the mode whose
# constraints SDC_FILE holds. The SDC has no port drivers.

set ::clock_tree_built 1
source flow/load.tcl
load_design $build/final.odb
read_spef $build/final.spef

write_timing_model -library_name $::env(VIEW_NAME) $::env(VIEW_FILE)
