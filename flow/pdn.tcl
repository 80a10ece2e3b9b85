# Power grid from the level's strap and connection lists

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layers
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
if {[llength $pdn_ring]} {
    lassign $pdn_ring layers width spacing offset
    add_pdn_ring -grid core -layers $layers -widths $width -spacings $spacing -core_offsets $offset
}
foreach strap $pdn_straps {
    lassign $strap layer width spacing pitch offset
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing \
        -pitch $pitch -offset $offset -extend_to_core_ring -snap_to_grid
}

# Denser vertical straps over the spine, whose SRAMs draw three times the power
# density of a partition
if {[info exists spine_left]} {
    set core_x [expr {[[[ord::get_db_block] getCoreArea] xMin] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    foreach strap $pdn_spine_straps {
        lassign $strap layer width spacing pitch
        set count [expr {int(floor(($spine_right - $spine_left) / $pitch))}]
        set offset [expr {$spine_left - $core_x + (($spine_right - $spine_left) - ($count - 1) * $pitch - $width) / 2.0}]
        add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing \
            -pitch $pitch -offset $offset -number_of_straps $count -snap_to_grid
    }
}

foreach connect $pdn_connects {
    add_pdn_connect -grid core -layers [lrange $connect 0 1] {*}[lrange $connect 2 end]
}

# SRAMs: the core M5 straps run over them and drop vias onto their M4 pins
foreach master $sram_masters {
    if {![llength [macros_of $master]]} {
        continue
    }
    define_pdn_grid -name $master -voltage_domains CORE -macro -cells $master \
        -halo 0 -grid_over_boundary
    add_pdn_connect -grid $master -layers {M4 M5}
}

# Partitions: their M5 pins meet the top's M6 straps
if {[llength [macros_of rop_blend]]} {
    define_pdn_grid -name rop_blend -voltage_domains CORE -macro -cells rop_blend -halo 0 -grid_over_boundary
    foreach connect $pdn_block_connects {
        add_pdn_connect -grid rop_blend -layers [lrange $connect 0 1] {*}[lrange $connect 2 end]
    }
}

pdngen -failed_via_report $build/pdn_failed_vias.rpt
