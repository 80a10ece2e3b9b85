# Picture of the global-route congestion of one placed level, from its DEF

source flow/platform.tcl
source flow/settings.tcl

read_lef $tech_lef
foreach file [concat $cell_lefs $sram_lefs $block_lefs] {
    read_lef $file
}
read_def $::env(MAP_DEF)

set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -allow_congestion

# Display controls work only in a GUI session, so the drawing runs as the
# script of an offscreen one
proc draw_map {} {
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Tracks/*" visible false
    gui::set_display_controls "Misc/Instances/Names" visible false
    gui::set_display_controls "Misc/Instances/Pins" visible false
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_heatmap Routing ShowLegend 1
    save_image -resolution $::env(MAP_RESOLUTION) $::env(MAP_PNG)
}
gui::show "draw_map; exit" false
