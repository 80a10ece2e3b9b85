# Extra hold margin on long buses, for the coupling bound

if {[info exists coupling_hold_pins]} {
    set pins [get_pins $coupling_hold_pins]
    set sources [get_cells $coupling_hold_sources]
    if {![llength $pins] || ![llength $sources]} {
        error "the coupling hold margin matches no pin or no register: $coupling_hold_pins, $coupling_hold_sources"
    }
    set_min_delay $coupling_hold_margin -to $pins
    set_min_delay $coupling_hold_margin -from $sources
    puts "coupling hold: paths into [llength $pins] pins and from [llength $sources] registers held\
        $coupling_hold_margin ps longer"
}
