# Layout picture from a DEF, for the open GUI in its offscreen mode

source flow/platform.tcl
set level $::env(LEVEL)
source flow/$level.tcl

read_lef $tech_lef
foreach file [concat $cell_lefs $sram_lefs $block_lefs] {
    read_lef $file
}
read_def $::env(IMAGE_DEF)

gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible $::env(IMAGE_LAYERS)
save_image -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_PNG)
