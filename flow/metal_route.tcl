# Metal-only ECO: route one stage of a scratch window, M4 and below

source flow/platform.tcl

read_lef $tech_lef
foreach file [concat $cell_lefs $sram_lefs $::env(BLOCK_LEFS)] {
    read_lef $file
}
read_def $::env(METAL_SCRATCH)

# Held wiring stands in the scratch as blockages, so only this stage's nets route
set_routing_layers -signal M2-M4
global_route -verbose

detailed_route -output_drc $::env(METAL_DRC) -droute_end_iter 64 \
    -bottom_routing_layer M2 -top_routing_layer M4 -bridge_antennas -no_timing -verbose 1

write_def $::env(METAL_ROUTED)
