# Floorplan: outline, rows, macros, pins, taps, power grid, spare cells and
# scan flops

source flow/load.tcl
load_design $build/synth.v

# Outline and rows
lassign $die_size width height
lassign $core_margin left bottom right top
initialize_floorplan -site $site \
    -die_area [list 0 0 $width $height] \
    -core_area [list $left $bottom [expr {$width - $right}] [expr {$height - $top}]]
source $tracks_script
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Macros and pins by level
source [expr {[info exists floorplan_script] ? $floorplan_script : "flow/floorplan_$level.tcl"}]

# Taps, then the grid over them
tapcell -tapcell_master $tap_master -endcap_master $tap_master \
    -distance $tap_distance -halo_width_x $macro_halo -halo_width_y $macro_halo
source flow/pdn.tcl
source flow/spares.tcl

source flow/scan_swap.tcl

report_stage floorplan
save_stage floorplan
