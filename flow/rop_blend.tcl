# Blend partition settings, by stage

# Targets of the own checks: the utilization band around core_utilization,
# and the number of spare clusters that the 15 um grid gives
set utilization_band 3
set spare_cluster_range {30 45}

# Views of hardened blocks inside this level
set block_lefs {}
set block_libs {}

# Synthesis
set synth_blackboxes {}
set synth_keep_modules {}
set synth_effort medium

# Floorplan (microns). Standard cells and SRAMs fill 54% of the core. The
# outline is shared by all four copies, so its width is a multiple of 0.432
# (sites, M3 and M5 pitches) and its height of 2.16 (rows and M4).
set core_utilization 54
set min_routing_layer M2
set max_routing_layer M5
set die_size {113.616 86.4}
set core_margin {1.08 1.08 1.08 1.08}
set macro_halo 1.5
set regfile_gap 18.0
set tap_distance 25

# Spare cells: a cluster near each point of a 15 um grid over the rows (see
# the specification, section Release 1.3, spare cells)
set spare_pitch 15.0
set spare_cells {
    flop SDFHx1_ASAP7_75t_R
    inv_0 INVx2_ASAP7_75t_R inv_1 INVx2_ASAP7_75t_R
    buf_0 BUFx4f_ASAP7_75t_R buf_1 BUFx4f_ASAP7_75t_R
    nand_0 NAND2x1_ASAP7_75t_R nand_1 NAND2x1_ASAP7_75t_R
    nor_0 NOR2x1_ASAP7_75t_R nor_1 NOR2x1_ASAP7_75t_R
    aoi AOI22x1_ASAP7_75t_R oai OAI22x1_ASAP7_75t_R
}
set spare_tie {tie TIELOx1_ASAP7_75t_R L}
set spare_flop_role flop
set spare_clock_port clk

set pin_layer M4
set clock_keepout 1.0
set pin_end_margin 2.0
set pins_north {
    scan_en scan_in scan_out rst_n slot
    disp_valid disp_kind disp_pixel disp_last disp_tag disp_row disp_cov disp_data
    done_valid done_tag
}
set pins_south {
    tile_wr_valid tile_wr_row {tile_rd_data tile_wr_data}
}

# Power grid: M1 and M2 rails, M5 straps that are also the supply pins, so that
# M6 and M7 stay free over the partition for the top's wires. A ring in the
# core margin joins the straps over the macros to the rest.
set pdn_pin_layers {M5}
set pdn_ring {{M5 M4} 0.12 0.072 0.3}
set pdn_straps {
    {M5 0.12 0.24 2.16 1.2}
}
set pdn_connects {
    {M1 M2}
    {M2 M5}
    {M4 M5}
}
set pdn_block_connects {}

# Scan
set scan_chains 4
set scan_chain_offset 0
set scan_max_flops 1100
set scan_out_buffer_master BUFx2_ASAP7_75t_R

# Placement
set place_density 0.62
set global_place_options {-timing_driven -routability_driven}
set port_buffer_master BUFx4_ASAP7_75t_R
set repair_slew_margin 10
set repair_cap_margin 10
set setup_margin 0
set repair_tns_percent 100
# scan_en tree: leaves of at most 24 loads within 30 um, as repair's own
# fan-out limit, branches of 8, and a repeater every 60 um between them. The
# sizing aims at 80 ps on the placement estimate, because routed leaves read
# about twice their estimated load.
set scan_enable_leaf_fanout 24
set scan_enable_leaf_span 30
set scan_enable_branch_fanout 8
set scan_enable_repeater_distance 60
set scan_enable_slew_target 80
set scan_enable_buffers {
    BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R
    BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R
}
set report_path_count 20

# Clock tree. Both levels build from the same LVT buffers on M5 wire, so that
# the partition's latency tracks the top's over the corners.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_cluster_size 24
set clock_max_skew 30
set clock_tree_options {}
set repair_max_fanout 24
# From the tree on, setup repair aims at 20 ps. Aimed at 0, it also moved
# the cells of met paths to a slower Vt until they were near 0, and left the
# partition's operand select at +3.5 ps after global routing.
set closure_margin 20
set hold_margin 10
set hold_buffer_percent 10
set sram_clock_buffer BUFx12_ASAP7_75t_L
set sram_clock_lead 0
set sram_clock_reach 80
set sram_clock_buffer_delay 100
set sram_clock_wire_delay 0.5

# Routing: signals and clocks stay on M2 to M5
set min_clock_layer M2
set routing_adjustment 0.25
set droute_iterations 64

# Finish
set routed_hold_floor 2
set filler_masters {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
