# rop_blend, functional mode (ps, fF)

# Clock
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# Scan enable is low in functional mode, so the scan muxes and the clock
# gates' test inputs are inactive.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late 1.05
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05

# The SRAMs have a typical view only, so they get 10% in place of 5%
set sram_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells

# Every SRAM input is held to 227 ps, where its views' transition index ends.
# The timer takes a limit only for the whole design, so every net gets it.
set_max_transition 227 [current_design]

# Port loads and drivers
# Every port is taken to face a BUFx4 (drive 4) on the other side, with about
# 50 um of M4/M5 wire to it (0.17 fF/um), hence 10 fF on each output. The
# drivers are left out when the flow writes this level's timing views, because
# the timing model would add the clock driver's delay to every arc.
set_load 10 [all_outputs]
if {![info exists ::skip_port_drivers] || !$::skip_port_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# Port budgets, from the mean clock arrival at our registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Dispatch, slot, reset and done are registered on both sides. The top's
# register needs about 70 ps from clock to output at SS with derate, and up to
# 100 um of buffered wire across the spine and channel takes about 120 ps
# (1.1 ps/um with BUFx4 every 50 um). 300 ps leaves a stage for fanout.
set registered_inputs [get_ports {slot disp_*}]
set_input_delay {*}$outside -max 300 $registered_inputs
set_input_delay {*}$outside -min 0 $registered_inputs
set_output_delay {*}$outside -max 300 [get_ports done_*]

# The top's capture registers for done_* are clocked up to about 5 ps after
# the partition's mean at FF (first flat run of the routed levels), so our
# outputs hold 20 ps past our own clock.
set_output_delay {*}$outside -min -20 [get_ports done_*]

# The top's reset synchronizer sits in the spine and drives all four
# partitions, so the far ones see its output up to about 330 ps after the
# edge (first flat run of the routed levels). 360 ps leaves 30 ps for that.
set_input_delay {*}$outside -max 360 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# The tile paths have no register at the top, since the bank SRAM stands in
# for it. A read takes about 555 ps there at SS: 240 ps of access (218 ps with
# 10% derate), about 95 ps in the pair select and 4:1 slot mux, and about
# 220 ps of buffered wire for up to 200 um from the far bank. A write takes
# about 375 ps: the same wire, about 100 ps in the 4:1 owner mux and the
# fanout to both macros of the pair, and 55 ps of derated SRAM setup. Our
# side is one port register by the pin (about 100 ps), so of the 1071 ps
# after uncertainty the top gets 810 ps each way. What it does not use is
# room for skew between the bank clock pins and our registers. The first
# flat run of the routed levels measured reads of up to 820 ps at the top,
# since the bank clock pins come early, so reads get 840 ps. Our port
# registers keep the remaining 231 ps behind tile_rd_data and 261 ps behind
# tile_wr_*.
set_input_delay {*}$outside -max 840 [get_ports tile_rd_data]
set_input_delay {*}$outside -min 0 [get_ports tile_rd_data]
set_output_delay {*}$outside -max 810 [get_ports tile_wr_*]

# The write data must hold for the SRAM's hold time (50 ps, 55 ps derated)
# after the clock. The delay for it is put here, because hold buffers at the
# bank write pins would stand in the crowded spine.
set_output_delay {*}$outside -min -60 [get_ports tile_wr_*]

# Scan ports. The chains run straight to the top's own scan ports, which
# get half a cycle (555.5 ps) at the top, and then up to about 300 ps of
# buffered wire across the die to the far partitions (292 ps in the flat runs
# of release 1.4). 850 ps each way leaves our side 221 ps for the pin's
# buffer and the wire to the first or last flop of the chain. In this mode
# scan_en is held low, so these paths carry no data.
set_input_delay {*}$outside -max 850 [get_ports scan_in]
set_input_delay {*}$outside -min 0 [get_ports scan_in]
set_output_delay {*}$outside -max 850 [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
