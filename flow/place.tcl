# Placement: port buffers, electrical and setup repair, legal placement

source flow/load.tcl
load_design $build/global_place.odb
source $::env(REPAIR_SETTINGS_SCRIPT)
estimate_parasitics -placement

buffer_ports -buffer_cell $port_buffer_master
source flow/scan_enable.tcl
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_checks -path_delay max -group_path_count $report_path_count -fields {fanout cap slew} \
    -digits 1 > $build/place.paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/place.electrical.rpt
source flow/sram_slew.tcl
check_sram_slew place clock
report_stage place
save_stage place
