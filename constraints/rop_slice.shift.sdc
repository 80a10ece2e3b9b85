# rop_slice, scan shift mode (ps, fF)

# Clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# Scan enable is held high for the whole shift, so every flop takes its scan
# input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late 1.05
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05

# The SRAMs have a typical view only, so they get 10% in place of 5%
set sram_cells [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells

# Every SRAM input is held to 227 ps, where its views' transition index ends.
# The timer takes a limit only for the whole design, so every net gets it.
set_max_transition 227 [current_design]

# Port loads and drivers, as in functional mode
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Port budgets, from the mean clock arrival at our registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# During shift every port is driven and sampled by the tester, so all of
# them get half a cycle each way.
set inputs [get_ports {rst_n scan_in frag_valid frag_data kill_* rsv_ready}]
set outputs [all_outputs]
set_input_delay {*}$outside -max 5000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 5000 $outputs
set_output_delay {*}$outside -min 0 $outputs
