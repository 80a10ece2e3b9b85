#!/usr/bin/env python3
"""Cells and cell area of one level at each stage, by where the cells came from."""

import argparse
import glob
import os
import re
import sys
from collections import Counter, defaultdict

from netlist import read_verilog

STAGES = ["synth", "floorplan", "global_place", "place", "cts", "route", "final"]

# Origin of a cell that synthesis did not make, by the name that the step
# adding it gives. The first match wins.
NAMED_ORIGINS = [
    ("taps", r"TAP_TAPCELL_ROW_"),
    ("spare cells", r"spare_c\d+_"),
    ("boundary cells", r"PHY_EDGE_ROW_"),
    ("clock tree", r"clk(buf|delay|load|inv)_"),
    ("hold buffers", r"hold\d+$"),
    ("port buffers", r"(input|output)\d+$"),
    ("scan-out buffers", r"scan_out_buffer_\d+$"),
    ("scan enable tree", r"scan_enable_(port|repeater_\d+|leaf_\d+|branch_\d+_\d+)$"),
    ("repair rebuffer", r"rebuffer\d+$"),
    ("repair load_slew", r"load_slew\d+$"),
    ("repair max_length", r"max_length\d+$"),
    ("repair fanout", r"fanout\d+$"),
    ("repair wire", r"wire\d+$"),
    ("repair split", r"split\d+$"),
    ("repair clone", r"clone\d+$"),
    ("rebuilt logic (remap)", r"remap\d+$"),
]
NOT_LOGIC = ["taps", "boundary cells"]
ORIGIN_ROWS = ["synthesized", "ties added"] + [origin for origin, _ in NAMED_ORIGINS if origin not in NOT_LOGIC]
REPAIR_BUFFERS = {origin for origin, _ in NAMED_ORIGINS if origin.startswith("repair ")}
TRANSPARENT = REPAIR_BUFFERS | {"hold buffers", "port buffers"}
BUFFER_MASTER = re.compile(r"(BUF|INV|HB)")

# Net groups by the port or partition pin at either end of a buffer tree
GROUPS = [
    ("scan", r"scan_"),
    ("fragment input frag_*", r"frag_"),
    ("kill and retire", r"(kill|retire)_"),
    ("resolve output rsv_*", r"rsv_"),
    ("tile reads", r"tile_rd_"),
    ("tile writes", r"tile_wr_"),
    ("dispatch disp_*, slot", r"(disp_|slot)"),
    ("done", r"done_"),
    ("reset", r"rst_n"),
]
GROUP_ROWS = [group for group, _ in GROUPS] + ["constants", "clock", "internal"]


def read_lef(paths):
    """Size, class and pin directions of every macro in some LEF files."""
    masters = {}
    for path in paths:
        master = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = masters.setdefault(words[1], {"size": None, "class": "", "pins": {}})
                elif master is None or not words:
                    continue
                elif words[0] == "CLASS":
                    master["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE" and len(words) >= 4:
                    master["size"] = float(words[1]) * float(words[3])
                elif words[0] == "PIN" and len(words) >= 2:
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                elif words[0] == "DIRECTION" and pin:
                    master["pins"][pin] = words[1].lower()
                elif words[0] == "END" and len(words) >= 2 and words[1] == pin:
                    pin = None
    return masters


def base(pin):
    return re.sub(r"\[\d+\]$", "", pin)


class Level:
    """One stage's netlist of a level: its cells by origin and its buffer trees."""

    def __init__(self, path, top, masters, synthesized):
        modules = read_verilog(path, strict=True)
        if top not in modules:
            raise ValueError(f"{path} has no module {top}")
        self.module = modules[top]
        self.masters = masters
        self.origin = {}
        self.master_of = {}
        self.fillers = 0
        self.macros = Counter()
        unknown = Counter()
        for master, name, _ in self.module.instances:
            if master not in masters:
                raise ValueError(f"{path}: {name} is a {master}, which no LEF holds")
            self.master_of[name] = master
            kind = masters[master]["class"]
            if kind.startswith("CORE SPACER") or master.startswith(("FILLER", "DECAP")):
                self.fillers += 1
                continue
            if kind.startswith("BLOCK"):
                self.macros[master] += 1
                continue
            origin = self.origin_of(name, master, synthesized)
            if origin is None:
                unknown[re.sub(r"\d+", "N", name)] += 1
            self.origin[name] = origin
        if unknown:
            names = ", ".join(f"{name} ({count})" for name, count in unknown.most_common(5))
            raise ValueError(f"{path}: cells of no known origin: {names}")

    @staticmethod
    def origin_of(name, master, synthesized):
        if synthesized is None or name in synthesized:
            return "synthesized"
        for origin, pattern in NAMED_ORIGINS:
            if re.match(pattern, name):
                return origin
        if master.startswith("TIE"):
            return "ties added"
        return None

    def area(self, name):
        return self.masters[self.master_of[name]]["size"]

    def connect(self):
        """Driver and loads of every net bit; a port is ('PORT', name)."""
        self.driver = {}
        self.loads = defaultdict(list)
        self.inputs = defaultdict(list)
        self.output = {}
        for port, direction in self.module.ports.items():
            for net in self.module.expand(port):
                if direction == "input":
                    self.driver[net] = ("PORT", port)
                else:
                    self.loads[net].append(("PORT", port))
        for master, name, pins in self.module.instances:
            directions = self.masters[master]["pins"]
            for pin, nets in pins.items():
                direction = directions.get(base(pin))
                if direction is None:
                    raise ValueError(f"{name}: {master} has no pin {pin} in its LEF")
                for net in nets:
                    if net.startswith("1'b"):
                        continue
                    if direction == "output":
                        self.driver[net] = (name, base(pin))
                        self.output[name] = net
                    else:
                        self.loads[net].append((name, base(pin)))
                        self.inputs[name].append(net)

    def transparent(self, name):
        return (self.origin.get(name) in TRANSPARENT
                and BUFFER_MASTER.match(self.master_of[name]) is not None)

    def root(self, name):
        """The driver at the head of the buffer tree that holds a buffer."""
        seen = set()
        while name not in seen:
            seen.add(name)
            nets = self.inputs.get(name, [])
            if len(nets) != 1 or nets[0] not in self.driver:
                return None
            driver = self.driver[nets[0]]
            if driver[0] == "PORT" or not self.transparent(driver[0]):
                return driver
            name = driver[0]
        return None

    def ends(self, name, memo):
        """Pins and ports that a buffer's tree reaches beyond buffers."""
        if name in memo:
            return memo[name]
        memo[name] = found = set()
        for load in self.loads.get(self.output.get(name), []):
            if load[0] != "PORT" and self.transparent(load[0]):
                found |= self.ends(load[0], memo)
            else:
                found.add(load)
        return found

    def boundary(self, point):
        """Port name, or pin name on a partition or SRAM macro, of a tree end."""
        name, pin = point
        if name == "PORT":
            return pin
        if self.masters[self.master_of[name]]["class"].startswith("BLOCK"):
            return pin
        return None

    def group(self, name, memo):
        root = self.root(name)
        ends = self.ends(name, memo)
        if root is None:
            return "internal"
        if root[0] != "PORT":
            driver = self.master_of[root[0]]
            if driver.startswith("TIE"):
                return "constants"
            if self.origin.get(root[0]) == "clock tree":
                return "clock"
        if root == ("PORT", "clk"):
            return "clock"
        names = [self.boundary(root)] + [self.boundary(end) for end in ends]
        names = [found for found in names if found]
        for group, pattern in GROUPS:
            if any(re.match(pattern, found) for found in names):
                return group
        if ends and all(end[0] != "PORT" and end[1] in ("SI", "SE") for end in ends):
            return "scan"
        return "internal"


def table(title, rows, columns):
    """An RST simple table: rows of (label, values)."""
    width = max(len(title), *(len(label) for label, _ in rows))
    cells = [[f"{value:,.0f}" if isinstance(value, int) else f"{value:,.1f}" for value in values]
             for _, values in rows]
    sizes = [max(len(column), *(len(row[i]) for row in cells)) for i, column in enumerate(columns)]
    rule = " ".join(["=" * width] + ["=" * size for size in sizes])
    lines = [rule, " ".join([title.ljust(width)] + [c.rjust(s) for c, s in zip(columns, sizes)]), rule]
    for (label, _), row in zip(rows, cells):
        lines.append(" ".join([label.ljust(width)] + [c.rjust(s) for c, s in zip(row, sizes)]))
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["rop_blend", "rop_slice"])
    parser.add_argument("--build", help="folder of the stage netlists (default build/LEVEL)")
    parser.add_argument("--stages", nargs="+", default=STAGES, choices=STAGES)
    parser.add_argument("--block-lef", default="build/rop_blend/rop_blend.lef",
                        help="abstract of the partition, for the top")
    args = parser.parse_args()
    build = args.build or os.path.join("build", args.level)

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    lefs = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_*.lef")))
    lefs += [os.path.join(platform, f"{name}.lef") for name in ("fakeram_256x64", "fakeregfile_128x64",
                                                                 "fakeregfile_64x64")]
    if args.level == "rop_slice":
        lefs.append(args.block_lef)
    try:
        masters = read_lef(lefs)
        synthesized = None
        stages = {}
        for stage in args.stages:
            path = os.path.join(build, f"{stage}.v")
            if synthesized is None and stage != "synth":
                synthesized = {name for _, name, _ in
                               read_verilog(os.path.join(build, "synth.v"), strict=True)[args.level].instances}
            level = Level(path, args.level, masters, None if stage == "synth" else synthesized)
            if stage == "synth":
                synthesized = set(level.master_of)
            level.connect()
            stages[stage] = level
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL  {error}")
        return 1

    missing = {master for level in stages.values() for name, master in level.master_of.items()
               if level.origin.get(name) and masters[master]["size"] is None}
    if missing:
        print(f"FAIL  no size in the LEF for {' '.join(sorted(missing))}")
        return 1

    counts = {stage: Counter() for stage in stages}
    areas = {stage: Counter() for stage in stages}
    group_counts = {stage: Counter() for stage in stages}
    group_areas = {stage: Counter() for stage in stages}
    hold_counts = {stage: Counter() for stage in stages}
    for stage, level in stages.items():
        memo = {}
        for name, origin in level.origin.items():
            counts[stage][origin] += 1
            areas[stage][origin] += level.area(name)
            if origin in REPAIR_BUFFERS and level.transparent(name):
                group = level.group(name, memo)
                group_counts[stage][group] += 1
                group_areas[stage][group] += level.area(name)
            elif origin == "hold buffers" and level.transparent(name):
                hold_counts[stage][level.group(name, memo)] += 1

    columns = list(stages)
    print(f"Cells of {args.level} by origin (macros, taps, boundary cells and fill left out)\n")
    rows = [(origin, [counts[stage][origin] for stage in columns]) for origin in ORIGIN_ROWS
            if any(counts[stage][origin] for stage in columns)]
    rows.append(("cells", [sum(counts[stage][origin] for origin in ORIGIN_ROWS) for stage in columns]))
    print(table("cells", rows, columns) + "\n")
    rows = [(origin, [areas[stage][origin] for stage in columns]) for origin in ORIGIN_ROWS
            if any(counts[stage][origin] for stage in columns)]
    rows.append(("cell area", [sum(areas[stage][origin] for origin in ORIGIN_ROWS) for stage in columns]))
    print(table("area (um2)", rows, columns) + "\n")

    print("Repair buffers (rebuffer, load_slew, max_length, fanout, wire) by net group\n")
    groups = [group for group in GROUP_ROWS if any(group_counts[stage][group] for stage in columns)]
    if groups:
        rows = [(group, [group_counts[stage][group] for stage in columns]) for group in groups]
        print(table("cells", rows, columns) + "\n")
        rows = [(group, [group_areas[stage][group] for stage in columns]) for group in groups]
        print(table("area (um2)", rows, columns) + "\n")
    groups = [group for group in GROUP_ROWS if any(hold_counts[stage][group] for stage in columns)]
    if groups:
        print("Hold buffers by net group\n")
        rows = [(group, [hold_counts[stage][group] for stage in columns]) for group in groups]
        print(table("cells", rows, columns) + "\n")

    print("Not logic, and left out above\n")
    rows = [(origin, [counts[stage][origin] for stage in columns]) for origin in NOT_LOGIC]
    rows += [(master, [stages[stage].macros[master] for stage in columns])
             for master in sorted({master for level in stages.values() for master in level.macros})]
    rows.append(("fill", [stages[stage].fillers for stage in columns]))
    print(table("instances", rows, columns))
    return 0


if __name__ == "__main__":
    sys.exit(main())
