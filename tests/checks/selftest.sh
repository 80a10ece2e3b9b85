#!/usr/bin/env bash
# Each own check on a bad input, where it must fail for the fault it was given
set -u
cd "$(dirname "$0")/../.."

out=build/checks/selftest
rm -rf "$out"
mkdir -p "$out"
failures=0

# case NAME pass|fail TEXT MAKE_ARGUMENTS...
case_of() {
    local name=$1 expect=$2 text=$3
    shift 3
    make --no-print-directory "$@" > "$out/$name.log" 2>&1
    local status=$?
    if [ "$expect" = fail ] && [ $status -eq 0 ]; then
        echo "FAIL  $name: the check passed on a bad input"
        failures=$((failures + 1))
    elif [ "$expect" = pass ] && [ $status -ne 0 ]; then
        echo "FAIL  $name: the check failed on a good input, see $out/$name.log"
        failures=$((failures + 1))
    elif ! grep -q -- "$text" "$out/$name.log"; then
        echo "FAIL  $name: no line with '$text', see $out/$name.log"
        failures=$((failures + 1))
    else
        echo "PASS  $name: $(grep -m 1 -- "$text" "$out/$name.log")"
    fi
}

# Flat checks on the two-level stand-in, which must also pass without a fault
tiny=$out/tiny
python3 tests/checks/tiny_slice.py --out "$tiny"
flat=(FLAT_TOP_NETLIST=$tiny/rop_slice.v FLAT_BLOCK_NETLIST=$tiny/rop_blend.v FLAT_SDC=$tiny/tiny.sdc)
good=("${flat[@]}" FLAT_TOP_SPEF=$tiny/rop_slice.spef FLAT_BLOCK_SPEF=$tiny/rop_blend.spef)

case_of flat_good pass "FLAT TIMING PASS func SS" check-flat "${good[@]}" FLAT_OUT=$out/flat_good
case_of flat_slow_net fail "FAULT worst setup slack" check-flat "${flat[@]}" FLAT_OUT=$out/flat_slow \
    FLAT_TOP_SPEF=$tiny/rop_slice_slow_net.spef FLAT_BLOCK_SPEF=$tiny/rop_blend.spef
case_of clocks_good pass "CLOCK TABLE PASS" check-clocks "${good[@]}" FLAT_OUT=$out/clocks_good \
    CLOCK_TABLE=$out/clock_latency_good.rst
case_of clocks_heavy_tree fail "FAULT skew" check-clocks "${flat[@]}" FLAT_OUT=$out/clocks_heavy \
    FLAT_TOP_SPEF=$tiny/rop_slice.spef FLAT_BLOCK_SPEF=$tiny/rop_blend_heavy_clock.spef \
    CLOCK_TABLE=$out/clock_latency_heavy.rst
case_of clocks_late_bank fail "FAULT tile bank" check-clocks "${flat[@]}" FLAT_OUT=$out/clocks_late_bank \
    FLAT_TOP_SPEF=$tiny/rop_slice_late_bank.spef FLAT_BLOCK_SPEF=$tiny/rop_blend.spef \
    CLOCK_TABLE=$out/clock_latency_late_bank.rst
case_of sram_slew_good pass "SRAM SLEW PASS" check-sram-slew "${good[@]}" FLAT_OUT=$out/sram_slew_good
case_of sram_slew_slow_bank fail "SRAM SLEW FAIL" check-sram-slew "${flat[@]}" FLAT_OUT=$out/sram_slew_slow \
    FLAT_TOP_SPEF=$tiny/rop_slice_slow_bank.spef FLAT_BLOCK_SPEF=$tiny/rop_blend.spef
case_of budgets_good pass "BUDGET CHECK PASS func SS" check-budgets "${good[@]}" FLAT_OUT=$out/budgets_good
case_of budgets_slow_net fail "disp_\* over its max budget" check-budgets "${flat[@]}" FLAT_OUT=$out/budgets_slow \
    FLAT_TOP_SPEF=$tiny/rop_slice_slow_net.spef FLAT_BLOCK_SPEF=$tiny/rop_blend.spef

# Cell counts: a partition of SLVT hold buffers
cells=(FINAL_BLOCK=tests/cases/checks/cells_rop_blend.v FINAL_TOP=tests/cases/checks/cells_rop_slice.v)
case_of vt_slvt_cells fail "VT CHECK FAIL" check-vt "${cells[@]}"
case_of hold_buffers fail "HOLD CHECK FAIL" check-hold "${cells[@]}"

# Cell origins: a synthesized netlist with a line that is no Verilog
mkdir -p "$out/origins"
sed '/^ INVx1_ASAP7_75t_R u_inverter/a this line is not verilog;' tests/cases/checks/cells_rop_slice.v > "$out/origins/synth.v"
case_of origins_unreadable fail "cannot read the statement" cell-origins LEVEL=rop_slice ORIGINS_BUILD=$out/origins \
    ORIGINS_STAGES=synth

# Congestion of the placed top with M6 and M7 blocked over the partitions
case_of congestion_blocked fail "CONGESTION CHECK FAIL" check-congestion CHECKS_DIR=$out/checks \
    CONGESTION_EDIT=tests/cases/checks/congestion_blocked.tcl

# Scan: a chain with one flop whose scan enable is tied low
case_of scan_enable_tied fail "SCAN SHIFT FAIL" check-scan CHECKS_DIR=$out/checks SCAN_LEVELS=rop_blend \
    FINAL_BLOCK=tests/cases/checks/scan_rop_blend.v

# Four-state: the retire credit register without its reset
sed '/retire_credit <= 1.b0;/d' rtl/top/rop_retire.sv > "$out/rop_retire.sv"
case_of four_state_no_reset fail "FOUR STATE FAIL" check-four-state CHECKS_DIR=$out/checks FOUR_STATE_NETLISTS= \
    "FOUR_STATE_RTL=\$(subst rtl/top/rop_retire.sv,$out/rop_retire.sv,\$(RTL_rop_slice)) sim/ICGx1_ASAP7_75t_R.v"

# Power groups: a tile-bank macro outside every group
power=tests/cases/power_groups
limits=(POWER_BLOCK_LIMITS=$power/macro_power_800.toml POWER_TOP_LIMITS=$power/macro_power_800.toml)
case_of power_groups_good pass "POWER GROUPS PASS" check-power-groups POWER_BLOCK=$power/rop_blend POWER_TOP=$power/rop_slice \
    "${limits[@]}"
case_of power_groups_unplaced fail "cannot place instance" check-power-groups POWER_BLOCK=$power/rop_blend \
    POWER_TOP=$power/rop_slice_unplaced "${limits[@]}"
case_of power_groups_900 fail "sign-off reads" check-power-groups POWER_BLOCK=$power/rop_blend POWER_TOP=$power/rop_slice

# Abstract against its record: a hand-made LEF, the same with one pin a track
# higher, and with a statement that the record cannot hold
lef=tests/cases/lef_record
python3 flow/lef_record.py record $lef/tiny.lef --run "hand-made test input" --out "$out/tiny.lef.json" > /dev/null
python3 $lef/move_pin.py $lef/tiny.lef --pin "data_in[1]" --dy 0.048 --out "$out/tiny_moved.lef" > /dev/null
sed '/SITE/a\  PROPERTY sector 2 ;' $lef/tiny.lef > "$out/tiny_property.lef"
record=(HANDOFF_LEF_RECORD=$out/tiny.lef.json HANDOFF_PIN_DIGEST=)
case_of lef_good pass "LEF CHECK PASS" handoff-lef-check HANDOFF_LEF=$lef/tiny.lef "${record[@]}"
case_of lef_moved_pin fail "FAULT pin data_in\[1\] shapes" handoff-lef-check HANDOFF_LEF=$out/tiny_moved.lef "${record[@]}"
case_of lef_unknown_statement fail "cannot parse" handoff-lef-check HANDOFF_LEF=$out/tiny_property.lef "${record[@]}"

# Coupling bound: the stand-in's parasitics hold no coupling capacitance
case_of coupling_none fail "holds no coupling capacitance" report-coupling "${good[@]}" COUPLING_OUT=$out/coupling_none

echo "OWN CHECKS SELFTEST $([ $failures -eq 0 ] && echo PASS || echo "FAIL ($failures)")"
[ $failures -eq 0 ]
