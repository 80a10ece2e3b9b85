# Synthesis of one level: gatesyn tools/synth.tcl, with the variables that tools/tools.mk exports

set level $::env(LEVEL)
set out $::env(BUILD_DIR)
source flow/platform.tcl
source flow/$level.tcl
set_thread_count $::env(THREADS)

# Libraries at SS, standard cells first since the first file sets the units
foreach file [kit_libs SS] {
    read_liberty $file
}
foreach file $sram_libs {
    read_liberty $file
}
read_lef $tech_lef
foreach file [concat $cell_lefs $sram_lefs] {
    read_lef $file
}
set_dont_use $dont_use_cells

# Registers stay as the RTL names them and hold the true value, so that the
# sign-off RTL check and the equivalence proof can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

foreach module $synth_blackboxes {
    read_rtl -blackbox $module
}
read_rtl -top $level {*}$::env(RTL_FILES)
if {[llength $synth_keep_modules]} {
    set_keep_hierarchy -in_place {*}$synth_keep_modules
}

read_sdc -read_dir /opt/signoff -read_dir build $::env(SDC_FILE)

synthesize -effort $synth_effort -stages $out/synth_stages
write_netlist $out/synth.v

report_results > $out/synth.results.rpt
report_cell_usage -flat > $out/synth.cells.rpt
report_estimate -path_count 20 > $out/synth.estimate.rpt
report_checks -path_count 20 -group_path_count 20 -digits 1 > $out/synth.paths.rpt
