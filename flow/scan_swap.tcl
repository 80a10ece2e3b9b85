# Every flop becomes its scan twin: DFFHQNxN to SDFHxN of the same Vt.
# Both give QN, so D and QN keep their nets and only SE and SI are new. The
# chains therefore invert at every stage, which scan_stitch.tcl records.

set block [ord::get_db_block]
set db [ord::get_db]

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

set scan_enable [port_net scan_en]
set swapped 0
set flops [lsort [lmap inst [$block getInsts] {
    if {![regexp {^DFFHQNx[0-9]_} [[$inst getMaster] getName]]} continue
    $inst getName
}]]

foreach name $flops {
    set flop [$block findInst $name]
    regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} [[$flop getMaster] getName] -> drive suffix
    set twin [$db findMaster SDFHx${drive}_$suffix]
    if {$twin eq "NULL"} {
        error "no scan twin for [[$flop getMaster] getName]"
    }

    set scan_flop [odb::dbInst_create $block $twin ${name}.scan]
    foreach pin {D CLK QN} {
        set net [[$flop findITerm $pin] getNet]
        [$flop findITerm $pin] disconnect
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    odb::dbInst_destroy $flop
    $scan_flop rename $name
    incr swapped
}

set left [llength [lmap inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [regexp {^(SDFH|ICG)} [$master getName]]} continue
    set inst
}]]
puts "scan swap: $swapped flops, $left other sequential cells"
if {$left} {
    error "flops without a scan twin remain"
}
