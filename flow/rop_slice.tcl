# Slice top settings, by stage

# Targets of the own checks: the utilization band around core_utilization,
# and the number of spare clusters that the 15 um grid gives
set utilization_band 3
set spare_cluster_range {45 65}
set aspect_ratio 1.5
set spine_width 45.468

# Targets of the own checks for the whole slice: the SLVT share and the clock
# tree at both corners
set slvt_percent_cap 32
set max_insertion_ps 600
set max_skew_ps 100

# Views of hardened blocks inside this level (CORNER becomes slow, typical or fast)
set block_lefs {build/rop_blend/rop_blend.lef}
set block_libs {build/rop_blend/rop_blend_CORNER.lib}

# Synthesis
set synth_blackboxes {rop_blend}
set synth_keep_modules {}
set synth_effort medium

# Floorplan (microns). Standard cells and SRAMs fill 54% of the top's own area,
# the core less the four partition outlines. The die is 1.5 to 1.
set core_utilization 54
set min_routing_layer M2
set max_routing_layer M7
set die_size {280.26 186.84}
set core_margin {1.08 1.08 1.08 1.08}
set west_strip 5.4
set max_channel 12.0
set spine_pin_gap 2.16
set bank_gap 0.54
set queue_gap 0.54
set macro_halo 1.0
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

set clock_keepout 1.0
set pin_end_margin 3.0
set west_pin_layer M4
set west_middle_span 100.0
set west_south_span 20.0
set pins_west_middle {
    scan_in scan_out scan_en rst_n frag_valid frag_ready frag_data
}
set pins_west_south {
    kill_valid kill_tag kill_mask retire_credit retire_restart
}
set east_pin_layer M6
set east_middle_span 100.0
set pins_east_middle {
    rsv_valid rsv_last rsv_ready rsv_restart rsv_data
}

# Power grid: M1 and M2 rails, M5 straps over the top's rows and SRAMs, M6 and
# M7 straps that also join the partitions' M5 pins, and wide M8 and M9 straps.
# The M9 straps lie under the bumps (16 um pads, 50 um apart for each rail,
# VDD 25 um east of VSS), with more over the spine. The spine's SRAMs reach
# the grid through its thin M5 straps, which carried most of the drop while
# M6 crossed them only every 10.8 um, so M6 runs every 5.4 um. M8 carries no
# signal, so its straps are as wide as the rules allow and 6.25 um apart.
# M7 also runs every 5.4 um, since a partition draws its current from the M8
# straps through M7 and M6 to its M5 pins.
set pdn_pin_layers {M9}
set pdn_ring {}
set pdn_straps {
    {M5 0.12 0.24 4.32 1.2}
    {M6 0.288 0.096 5.4 2.0}
    {M7 0.288 0.096 5.4 2.0}
    {M8 2.0 1.125 6.25 3.2}
    {M9 2.0 23.0 50.0 12.5}
}
set pdn_spine_straps {
    {M5 0.12 0.24 2.16}
    {M7 0.288 0.096 2.7}
    {M9 2.0 2.0 8.0}
}
set pdn_connects {
    {M1 M2}
    {M2 M5}
    {M5 M6}
    {M6 M7 -cut_pitch 0.078}
    {M7 M8}
    {M8 M9 -cut_pitch 0.114}
}
set pdn_block_connects {
    {M5 M6}
}

# Drop with the SRAM power alone, at the SS supply. A partition holds one
# 256x64 and two 128x64 SRAMs.
set supply_voltage 0.63
set bump_pitch 50.0
set bump_size 16.0
set sram_power_mw [dict create fakeregfile_128x64 2.025 fakeregfile_64x64 1.35 fakeram_256x64 1.6875]
dict set sram_power_mw rop_blend [expr {1.6875 + 2 * 2.025}]

# Scan: the top's own six chains; ports 6 to 21 are the partitions' chains
set scan_chains 6
set scan_chain_offset 0
set scan_max_flops 1100
set scan_out_buffer_master BUFx2_ASAP7_75t_R

# Placement
set place_density 0.62
set global_place_options {-routability_driven}
# The kill and retire port registers would stand in the spine, 120 um and
# more from their pins, and the wire alone would eat the 261 ps that the
# 810 ps budgets leave at 1.111 ns. So they are placed in the west strip
# beside their pins after global placement, and the long wire becomes a
# full-cycle path between top registers.
set strip_registers {
    kill_valid u_kill_table.kill_valid_q
    kill_tag u_kill_table.kill_tag_q
    kill_mask u_kill_table.kill_mask_q
    retire_credit u_retire.retire_credit
    retire_restart u_reset.retire_restart
}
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

# Clock tree: the partition's buffers and wire layer. The partitions' models
# carry their own tree's latency, which the builder takes off their branch.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set sram_clock_buffer BUFx12_ASAP7_75t_L
# The tile banks talk to all four partitions, whose flops land about 20 ps
# ahead of the top's mean, so the SRAMs aim 30 ps ahead of it.
set sram_clock_lead 30
set sram_clock_buffer_delay 100
set sram_clock_wire_delay 0.5
# The spine's twelve SRAMs hang on two taps, north and south. A tap may
# reach 120 um for an early enough tree net, and BUFx4 steps then bring its
# group up to the target.
set sram_tap_groups {north south}
set sram_tap_buffer BUFx12_ASAP7_75t_L
set sram_tap_reach 120
set sram_tap_delay 30
set sram_tap_delay_buffer BUFx4_ASAP7_75t_L
set sram_tap_delay_buffers 8
set sram_tap_tolerance 5
# After repair the taps aim 20 ps before the partitions' mean leaf arrival,
# so that the tile banks are clocked no later than the partitions' flops. A
# BUFx4 step is about 27 ps at SS.
set sram_tap_lead 20
set sram_tap_step 27.0
# A partition's flops land about 30 ps ahead of the top's when the builder
# balances its model's latest flop, and BUFx4 steps bring them back.
set block_clock_buffer BUFx4_ASAP7_75t_L
set block_clock_buffers 8
set block_clock_tolerance 5
set clock_cluster_size 24
set clock_max_skew 30
set clock_tree_options {}
set repair_max_fanout 24
# From the tree on, setup repair aims at 20 ps. Aimed at 0, it also moved
# the cells of met paths to a slower Vt until they were near 0, and left the
# partition's operand select at +3.5 ps after global routing.
set closure_margin 20
# Hold repair pads only the ends under the margin. Scan hops between the
# top's registers lost up to 10 ps of hold under the coupling bound (clean-10
# and the trial layouts after it), so the margin is 5 ps above the
# partition's. The input ports count from the register nearest the mean, and
# that register moves against the inputs' own registers between the estimate
# and extraction (9 ps in sign-off and 2 ps more flat), so the inputs get
# input_hold_extra on top of the margin.
set hold_margin 15
set input_hold_extra 10
set hold_repair_missed_only 1
# The partitions' port budgets, less 10 ps for the estimate of their flops'
# mean arrival, are path constraints of the repair from the tree on
set block_budget_sdc constraints/rop_blend.func.sdc
set block_budget_margin 10
set hold_buffer_percent 10
# The fragment inputs run side by side from their pins to the ingress
# registers, and the ingress registers drive a 288-bit bus into the spine.
# With the neighbours' coupling left out for hold (the coupling bound), paths
# on these nets lost up to 36.4 ps of hold at FF (clean-10 and the trial
# layouts after it), so repair holds them 30 ps longer: paths into the
# ingress registers, the fragment port's valid, ready and clock-gate enable
# and the color queues' write data, and every path from the ingress
# registers, scan hops included.
set coupling_hold_pins {u_color_queue.u_queue_*.u_macro/wdata_in* u_ingress.port_data*/D u_ingress.port_valid*/D
    u_ingress.frag_ready*/D u_ingress.u_port_gate.u_icg/ENA}
set coupling_hold_sources {u_ingress.port_data*}
set coupling_hold_margin 30

# Routing: signals on M2 to M7, over the partitions on M6 and M7
set min_clock_layer M2
set routing_adjustment 0.25
set droute_iterations 64

# Finish
set routed_hold_floor 2
# The kill inputs give back hold buffers that extraction shows they don't
# need, keeping 25 ps of hold at FF: the 20 ps input margin and 5 ps for the
# register that sign-off counts from (flow/hold_trim.tcl)
set trim_hold_ports {kill_valid kill_tag* kill_mask*}
set trim_hold_keep 25
set filler_masters {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
