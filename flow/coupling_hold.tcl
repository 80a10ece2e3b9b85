# Extra hold margin on long buses, for the coupling bound

if {[info exists coupling_hold_pins]} {
    set pins [get_pins $coupling_hold_pins]
    if {![llength $pins]} {
        error "coupling_hold_pins matches no pin: $coupling_hold_pins"
    }
    set_min_delay $coupling_hold_margin -to $pins
    puts "coupling hold: [llength $pins] pins held $coupling_hold_margin ps longer"
}
