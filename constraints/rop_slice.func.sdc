# rop_slice, functional mode (ps, fF)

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

# The SRAMs have a typical view only, so they get 10% in place of 5%. The
# partitions' microcode SRAM is inside their own timing views.
set sram_cells [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells

# Every SRAM input is held to 227 ps, where its views' transition index ends.
# The timer takes a limit only for the whole design, so every net gets it.
set_max_transition 227 [current_design]

# Port loads and drivers
# Every port is taken to face a BUFx4 (drive 4) in the neighbouring block,
# with about 50 um of M4/M5 wire to it (0.17 fF/um), hence 10 fF on each
# output. The drivers are left out when the flow writes this level's timing
# views, because the timing model would add the clock driver's delay to
# every arc.
set_load 10 [all_outputs]
if {![info exists ::skip_port_drivers] || !$::skip_port_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# Port budgets, from the mean clock arrival at our registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Fragment input, mid-west
set fragment_inputs [get_ports {frag_valid frag_data}]
set_input_delay {*}$outside -max 560 $fragment_inputs
set_input_delay {*}$outside -min 0 $fragment_inputs
set_output_delay {*}$outside -max 560 [get_ports frag_ready]
set_output_delay {*}$outside -min 0 [get_ports frag_ready]

# Depth unit, south end of the west edge
set_input_delay {*}$outside -max 810 [get_ports kill_*]
set_input_delay {*}$outside -min 0 [get_ports kill_*]
set_output_delay {*}$outside -max 810 [get_ports retire_*]
set_output_delay {*}$outside -min 0 [get_ports retire_*]

# Resolve output, mid-east
set resolve_outputs [get_ports {rsv_valid rsv_last rsv_data rsv_restart}]
set_output_delay {*}$outside -max 500 $resolve_outputs
set_output_delay {*}$outside -min 0 $resolve_outputs
set_input_delay {*}$outside -max 500 [get_ports rsv_ready]
set_input_delay {*}$outside -min 0 [get_ports rsv_ready]

# Reset and scan ports, half a cycle each way. rst_n goes straight into the
# first reset register.
set_input_delay {*}$outside -max 555.5 [get_ports {rst_n scan_in}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_in}]
set_output_delay {*}$outside -max 555.5 [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
