#!/usr/bin/env python3
"""A small two-level stand-in of the slice, for the flat checks' self-tests."""

import argparse
import os

PARTITIONS = ["u_blend_sw", "u_blend_nw", "u_blend_ne", "u_blend_se"]
INPUTS = ["rst_n", "disp_valid", "slot[0]", "slot[1]", "tile_rd_data[0]", "tile_rd_data[1]", "scan_in[0]", "scan_in[1]"]
OUTPUTS = ["done_valid", "tile_wr_data[0]", "tile_wr_data[1]", "scan_out[0]", "scan_out[1]"]
FLOP = "DFFHQNx1_ASAP7_75t_R"
BUFFER = "BUFx2_ASAP7_75t_R"


def flat(name):
    return name.replace("[", "_").replace("]", "")


def block_netlist():
    lines = [
        "module rop_blend (clk, rst_n, disp_valid, scan_en, slot, tile_rd_data, scan_in,",
        "    done_valid, tile_wr_data, scan_out);",
        " input clk, rst_n, disp_valid, scan_en;",
        " input [1:0] slot, tile_rd_data, scan_in;",
        " output done_valid;",
        " output [1:0] tile_wr_data, scan_out;",
    ]
    lines.append(" wire clk_leaf;")
    for port in INPUTS:
        lines.append(f" wire q_{flat(port)};")
    lines.append(" BUFx4_ASAP7_75t_R clock_buffer (.A(clk), .Y(clk_leaf));")
    for port in INPUTS:
        lines.append(f" {FLOP} in_{flat(port)} (.CLK(clk_leaf), .D({port}), .QN(q_{flat(port)}));")
    sources = {"done_valid": "disp_valid", "tile_wr_data[0]": "tile_rd_data[0]", "tile_wr_data[1]": "tile_rd_data[1]",
               "scan_out[0]": "scan_in[0]", "scan_out[1]": "scan_in[1]"}
    for port in OUTPUTS:
        lines.append(f" {FLOP} out_{flat(port)} (.CLK(clk_leaf), .D(q_{flat(sources[port])}), .QN({port}));")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def top_netlist():
    lines = [
        "module rop_slice (clk, scan_en);",
        " input clk, scan_en;",
    ]
    for instance in PARTITIONS:
        lines.append(f" wire {instance}_toggle;")
        for port in INPUTS + OUTPUTS:
            lines.append(f" wire {instance}_{flat(port)};")
        for port in OUTPUTS:
            lines.append(f" wire {instance}_{flat(port)}_late;")
    lines.append(" wire bank_read_clk, bank_write_clk;")
    lines.append(" BUFx12f_ASAP7_75t_R bank_read_buffer (.A(clk), .Y(bank_read_clk));")
    lines.append(" BUFx12f_ASAP7_75t_R bank_write_buffer (.A(clk), .Y(bank_write_clk));")
    lines.append(" fakeregfile_128x64 u_tile_buffer_bank (.rclk(bank_read_clk), .wclk(bank_write_clk));")
    for instance in PARTITIONS:
        lines.append(f" {FLOP} source_{instance} (.CLK(clk), .D({instance}_toggle), .QN({instance}_toggle));")
        for port in INPUTS:
            lines.append(f" {BUFFER} drive_{instance}_{flat(port)} (.A({instance}_toggle), .Y({instance}_{flat(port)}));")
        for port in OUTPUTS:
            net = f"{instance}_{flat(port)}"
            lines.append(f" {BUFFER} take_{net} (.A({net}), .Y({net}_late));")
            lines.append(f" {FLOP} capture_{net} (.CLK(clk), .D({net}_late), .QN());")
        pins = ["clk(clk)", "scan_en(scan_en)"]
        for bus in ["rst_n", "disp_valid", "done_valid"]:
            pins.append(f"{bus}({instance}_{bus})")
        for bus in ["slot", "tile_rd_data", "scan_in", "tile_wr_data", "scan_out"]:
            pins.append(f"{bus}({{{instance}_{bus}_1, {instance}_{bus}_0}})")
        lines.append(f" rop_blend {instance} (" + ", ".join(f".{pin}" for pin in pins) + ");")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def spef(design, nets):
    lines = [
        '*SPEF "ieee 1481-1999"', f'*DESIGN "{design}"', '*DATE ""', '*VENDOR ""', '*PROGRAM "tiny_slice.py"',
        '*VERSION "1"', '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"', "*DIVIDER /", "*DELIMITER :",
        "*BUS_DELIMITER []", "*T_UNIT 1 PS", "*C_UNIT 1 FF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", "",
    ]
    for net, driver, loads, cap in nets:
        lines.append(f"*D_NET {net} {cap:g}")
        lines.append("*CONN")
        for pin, direction in [(driver, "O")] + [(load, "I") for load in loads]:
            kind = "*I" if ":" in pin else "*P"
            port_direction = {"O": "I", "I": "O"}[direction] if kind == "*P" else direction
            lines.append(f"{kind} {pin} {port_direction}")
        lines.append("*CAP")
        lines.append(f"1 {driver} {cap:g}")
        lines.append("*RES")
        for k, load in enumerate(loads, 1):
            lines.append(f"{k} {driver} {load} 10")
        lines.append("*END")
        lines.append("")
    return "\n".join(lines)


def block_nets(clock_cap):
    leaves = [f"in_{flat(p)}:CLK" for p in INPUTS] + [f"out_{flat(p)}:CLK" for p in OUTPUTS]
    nets = [("clk", "clk", ["clock_buffer:A"], 1.0), ("clk_leaf", "clock_buffer:Y", leaves, clock_cap)]
    sources = {"done_valid": "disp_valid", "tile_wr_data[0]": "tile_rd_data[0]", "tile_wr_data[1]": "tile_rd_data[1]",
               "scan_out[0]": "scan_in[0]", "scan_out[1]": "scan_in[1]"}
    for port in INPUTS:
        loads = [f"out_{flat(o)}:D" for o, source in sources.items() if source == port]
        nets.append((port, port, [f"in_{flat(port)}:D"], 1.0))
        if loads:
            nets.append((f"q_{flat(port)}", f"in_{flat(port)}:QN", loads, 1.0))
    for port in OUTPUTS:
        nets.append((port, f"out_{flat(port)}:QN", [port], 1.0))
    return nets


def top_nets(slow_cap, bank_cap=1.0):
    clock_loads = [f"source_{i}:CLK" for i in PARTITIONS] + [f"{i}:clk" for i in PARTITIONS]
    clock_loads += [f"capture_{i}_{flat(p)}:CLK" for i in PARTITIONS for p in OUTPUTS]
    clock_loads += ["bank_read_buffer:A", "bank_write_buffer:A"]
    nets = [("clk", "clk", clock_loads, 5.0)]
    nets.append(("bank_read_clk", "bank_read_buffer:Y", ["u_tile_buffer_bank:rclk"], 1.0))
    nets.append(("bank_write_clk", "bank_write_buffer:Y", ["u_tile_buffer_bank:wclk"], bank_cap))
    for instance in PARTITIONS:
        toggle_loads = [f"source_{instance}:D"] + [f"drive_{instance}_{flat(p)}:A" for p in INPUTS]
        nets.append((f"{instance}_toggle", f"source_{instance}:QN", toggle_loads, 2.0))
        for port in INPUTS:
            cap = slow_cap if (instance, port) == ("u_blend_sw", "disp_valid") else 1.0
            nets.append((f"{instance}_{flat(port)}", f"drive_{instance}_{flat(port)}:Y", [f"{instance}:{port}"], cap))
        for port in OUTPUTS:
            net = f"{instance}_{flat(port)}"
            nets.append((net, f"{instance}:{port}", [f"take_{net}:A"], 8.0))
            nets.append((f"{net}_late", f"take_{net}:Y", [f"capture_{net}:D"], 1.0))
    return nets


SDC = """create_clock -name clk -period 1250 [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}
"""


# Each partition has a register on every port group of the real one. The top
# drives each partition input from a toggle flop through a buffer, and
# captures each output in a flop, and a tile-bank SRAM hangs on two clock
# buffers. The faults are a slow net into u_blend_sw/disp_valid, a heavy leaf
# clock net in every partition, and a heavy clock net at the tile bank, whose
# heavier copy also takes the bank's clock pin past 227 ps.
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    files = {
        "rop_blend.v": block_netlist(),
        "rop_slice.v": top_netlist(),
        "rop_blend.spef": spef("rop_blend", block_nets(2.0)),
        "rop_blend_heavy_clock.spef": spef("rop_blend", block_nets(400.0)),
        "rop_slice.spef": spef("rop_slice", top_nets(1.0)),
        "rop_slice_slow_net.spef": spef("rop_slice", top_nets(3000.0)),
        "rop_slice_late_bank.spef": spef("rop_slice", top_nets(1.0, 60.0)),
        "rop_slice_slow_bank.spef": spef("rop_slice", top_nets(1.0, 250.0)),
        "tiny.sdc": SDC,
    }
    for name, text in files.items():
        with open(os.path.join(args.out, name), "w") as handle:
            handle.write(text)


if __name__ == "__main__":
    main()
