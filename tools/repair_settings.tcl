# Settings of laypnr's own repair, sourced by flow/place.tcl, flow/route.tcl
# and, ahead of its hold repair, flow/cts.tcl

# Even without set_signoff_aim, laypnr's repair buffers nets that run into or
# over hardened blocks and SRAMs for sharper edges (RSZ-9972), and cuts long
# wires, as cures against crosstalk. Sign-off times without crosstalk, and
# slew, capacitance, fanout, setup and hold keep their own margins, so the
# cures go. The database keeps the setting for the later stages.
set_signoff_parts -noise_cures 0

# By default hold repair also pads ends that already meet the hold margin.
# A level that sets hold_repair_missed_only pads only the ends that miss it.
set hold_repair_options {}
if {[info exists hold_repair_missed_only] && $hold_repair_missed_only} {
    lappend hold_repair_options -hold_missed_only
}
