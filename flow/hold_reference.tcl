# Port budgets against the estimated tree, ahead of hold repair

# The stage read the SDC before any wire was estimated, so the register that
# the port budgets count from was chosen on cell delays alone, and with wires
# it landed 7 to 13 ps before the mean at FF. Reading the SDC again chooses it
# from the estimated tree, as sign-off does from the extracted one.
read_sdc $::env(SDC_FILE)

# Even so, the paths from rst_n and rsv_ready lose about 9 ps between the
# estimate on global routes and extraction, so hold repair counts the inputs'
# -min budgets input_hold_extra earlier. Sign-off and flat timing read the
# SDC's own budgets.
if {[info exists input_hold_extra] && $input_hold_extra > 0} {
    source flow/block_budgets.tcl
    set outside [at_mean_arrival clk]
    set ports 0
    foreach entry [read_block_budgets $::env(SDC_FILE)] {
        lassign $entry direction bound pattern budget
        if {$direction ne "in" || $bound ne "min"} continue
        set_input_delay {*}$outside -min [expr {$budget - $input_hold_extra}] [get_ports $pattern]
        incr ports [llength [get_ports $pattern]]
    }
    puts "hold reference: [get_full_name [lindex $outside end]], $ports inputs held $input_hold_extra ps longer"
}
