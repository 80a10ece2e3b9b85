# Global placement, then scan chains stitched by where the flops landed

source flow/load.tcl
load_design $build/floorplan.odb

global_placement -density $place_density {*}$global_place_options
if {[info exists strip_registers]} {
    source flow/port_registers.tcl
}
source flow/scan_stitch.tcl

report_stage global_place
save_stage global_place
