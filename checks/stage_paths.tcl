# Worst setup path of each pipeline group at one stage of a level, at SS

set stage $::env(STAGE)
if {$stage ni {synth floorplan global_place place}} {
    set ::clock_tree_built 1
}
source flow/load.tcl
if {$stage eq "synth"} {
    load_design $build/synth.v
} else {
    load_design $build/$stage.odb
}
if {$stage ni {synth floorplan global_place place}} {
    set_propagated_clock [all_clocks]
}
if {$stage in {route}} {
    estimate_parasitics -global_routing
} elseif {$stage eq "final"} {
    read_spef $build/final.spef
} elseif {$stage ne "synth"} {
    estimate_parasitics -placement
}

# Endpoint groups: name, data pins of the registers or macros that end them
proc register_pins {patterns} {
    set pins {}
    foreach pattern $patterns {
        foreach inst [get_cells -hierarchical $pattern] {
            set pin [get_pins -quiet [get_full_name $inst]/D]
            if {[llength $pin]} {
                lappend pins {*}$pin
            }
        }
    }
    return $pins
}

set groups [dict create]
if {$level eq "rop_blend"} {
    dict set groups fma_stage1 {g_lane*.u_fma.stage1_*}
    dict set groups fma_stage2 {g_lane*.u_fma.stage2_*}
    dict set groups fma_stage3 {g_lane*.u_fma.stage3_*}
    dict set groups post_operation {post_result* post_control*}
    dict set groups operand_select {stage0_* u_thread.operand_source*}
    dict set groups scheduler {u_thread.ready* u_thread.waiting* u_thread.blocked* u_thread.writing* u_thread.busy*
        u_thread.issue_pointer* u_thread.fetch_stage_thread* u_thread.read_stage_*}
    dict set groups microcode_fetch {u_ucode.first_word* u_thread.read_stage_word*}
} else {
    dict set groups kill_table {u_kill_table.*}
    dict set groups retire {u_retire.* u_reset.*}
    dict set groups ingress {u_ingress.*}
    dict set groups dispatch {u_dispatch.*}
    dict set groups resolve {u_resolve.*}
}

set report [open $build/$stage.stage_paths.rpt w]
proc line {text} {
    upvar report report
    puts $text
    puts $report $text
}
line [format "%-18s %10s  %s" group "slack ps" "start -> end"]
foreach {group patterns} $groups {
    set pins [register_pins $patterns]
    if {![llength $pins]} {
        line [format "%-18s %10s  %s" $group - "FAIL no register matches $patterns"]
        continue
    }
    set path [lindex [find_timing_paths -path_delay max -to $pins -group_path_count 1] 0]
    line [format "%-18s %10.1f  %s -> %s" $group [expr {[get_property $path slack]}] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Register-file and microcode SRAM reads, from their macros
foreach {group pattern} {regfile_read u_regfile.* microcode_read u_ucode.*} {
    set macros [lsearch -all -inline -glob [macros_of fakeregfile_128x64] $pattern]
    lappend macros {*}[lsearch -all -inline -glob [macros_of fakeram_256x64] $pattern]
    if {![llength $macros]} continue
    set path [lindex [find_timing_paths -path_delay max -from [get_cells $macros] -group_path_count 1] 0]
    line [format "%-18s %10.1f  %s -> %s" $group [expr {[get_property $path slack]}] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
# Port paths of the top
if {$level eq "rop_slice"} {
    foreach {group direction pattern} {
        fragment_in from {frag_*} kill_in from {kill_*} retire_out to {retire_*}
        resolve_out to {rsv_valid rsv_last rsv_restart rsv_data*} resolve_in from {rsv_ready}
    } {
        set path [lindex [find_timing_paths -path_delay max -$direction [get_ports $pattern] -group_path_count 1] 0]
        line [format "%-18s %10.1f  %s -> %s" $group [expr {[get_property $path slack]}] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}

set path [lindex [find_timing_paths -path_delay max -group_path_count 1] 0]
line [format "%-18s %10.1f  %s -> %s" worst [expr {[get_property $path slack]}] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
close $report
