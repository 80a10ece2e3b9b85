# ASAP7 views shared by every stage

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set vts {R L SL}

proc kit_libs {corner} {
    global lib_dir vts
    set files {}
    foreach vt $vts {
        foreach {group release} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
            lappend files $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$release.lib.gz
        }
        lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
    }
    return $files
}

# SRAM views are typical only, so every corner reads the same file
set sram_masters {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64}
set sram_libs [lmap name $sram_masters { file join $lib_dir $name.lib }]
set sram_lefs [lmap name $sram_masters { file join $platform_dir lef $name.lef }]

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt $vts { file join $platform_dir lef asap7sc7p5t_28_${vt}_1x_220121a.lef }]

set site asap7sc7p5t
set row_height 0.270
set tap_master TAPCELL_ASAP7_75t_R
set rc_script $platform_dir/setRC.tcl
set tracks_script $platform_dir/openRoad/make_tracks.tcl
set rcx_rules $platform_dir/rcx_patterns.rules

# Kit cells that are never placed: the thin and weak cells that crowd M1, the flop
# without a scan twin, latches, and cells with an asynchronous reset.
set dont_use_cells {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx*
    SDF* ICG*
}
