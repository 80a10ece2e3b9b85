# Blocks M6 and M7 over every partition, as a partition grid on M6 would
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rop_blend"} continue
    set box [$inst getBBox]
    foreach name {M6 M7} {
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $name] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}
