# Static drop of the floorplan's grid, fed at the bumps, with the SRAM power
# alone, as the specification asks of the first floorplan

source flow/load.tcl
if {![info exists bump_pitch]} {
    error "$level has no bumps: its drop is judged from its supply pins at sign-off"
}
load_design $build/floorplan.odb

# The platform gives M8 and M9 no resistance, which stops the analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set height [expr {[$die dy] / $dbu}]
set rows [expr {int(floor(($height - $bump_size) / $bump_pitch)) + 1}]
set first_row [expr {($height - ($rows - 1) * $bump_pitch) / 2.0}]

# Pads sit on the regular M9 straps, VSS first as the grid starts with ground,
# and every strap of the rail under a pad is fed there
set core_x [expr {[[$block getCoreArea] xMin] / $dbu}]
set width [expr {[$die dx] / $dbu}]
foreach strap $pdn_straps {
    if {[lindex $strap 0] eq "M9"} {
        lassign $strap - strap_width strap_spacing
        set first_pad(VSS) [expr {$core_x + [lindex $strap 4] + $strap_width / 2.0}]
        set first_pad(VDD) [expr {$first_pad(VSS) + $strap_width + $strap_spacing}]
    }
}
foreach net {VDD VSS} voltage [list $supply_voltage 0.0] {
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
            lappend straps [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
        }
    }
    set straps [lsort -real -unique $straps]
    set sources [open $build/bumps_$net.vsrc w]
    set pads 0
    set points 0
    for {set pad $first_pad($net)} {$pad + $bump_size / 2.0 <= $width} {set pad [expr {$pad + $bump_pitch}]} {
        for {set row 0} {$row < $rows} {incr row} {
            incr pads
            foreach x $straps {
                if {abs($x - $pad) <= $bump_size / 2.0} {
                    puts $sources "$x, [expr {$first_row + $row * $bump_pitch}], $bump_size, $voltage"
                    incr points
                }
            }
        }
    }
    close $sources
    puts "$net: $pads bumps, $points feed points"
}

# SRAM power by macro as the specification states it. Nothing else draws
# power, and a partition draws its own three SRAMs through its M5 pins.
set_pdnsim_net_voltage -net VDD -voltage $supply_voltage
set macro_total 0.0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set power [expr {[dict exists $sram_power_mw $master] ? [dict get $sram_power_mw $master] : 0.0}]
    set macro_total [expr {$macro_total + $power}]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$power * 1e-3}]
}
puts "macro power [format %.1f $macro_total] mW at [format %.2f $supply_voltage] V"

# The worst node of each net, from the voltage file: the drop below the
# supply on VDD, the rise above ground on VSS
foreach net {VDD VSS} reference [list $supply_voltage 0.0] {
    analyze_power_grid -net $net -vsrc $build/bumps_$net.vsrc \
        -voltage_file $build/ir_$net.csv
    set channel [open $build/ir_$net.csv]
    gets $channel
    set worst -1.0
    set where ""
    while {[gets $channel line] >= 0} {
        set fields [split $line ,]
        set drop [expr {abs([lindex $fields end] - $reference)}]
        if {$drop > $worst} {
            set worst $drop
            set where "[lindex $fields 0] ([lindex $fields 3], [lindex $fields 4])"
        }
    }
    close $channel
    if {$worst < 0} {
        error "no node in $build/ir_$net.csv"
    }
    puts "IR drop $net [format %.2f [expr {1000 * $worst}]] mV at $where"
}
