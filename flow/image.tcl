# Layout picture from a DEF: cells and macros without the power grid

source flow/platform.tcl
set level $::env(LEVEL)
source flow/$level.tcl

read_lef $tech_lef
foreach file [concat $cell_lefs $sram_lefs $block_lefs] {
    read_lef $file
}
read_def $::env(IMAGE_DEF)

save_image -resolution $::env(IMAGE_RESOLUTION) \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {{Misc/Detailed view} true} $::env(IMAGE_PNG)
