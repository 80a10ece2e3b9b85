#!/usr/bin/env python3
"""Read the hand-off views back as chip integration would, and compare them with the layout they describe."""

import argparse
import csv
import gzip
import hashlib
import math
import os
import re
import shlex
import subprocess
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from handoff_clocks import over_budget, read_table  # noqa: E402

CORNERS = {"ss": "SS", "tt": "TT", "ff": "FF"}
PARTITIONS = ["u_blend_sw", "u_blend_nw", "u_blend_ne", "u_blend_se"]
FILES = ["gds/rop_slice.gds", "lef/rop_slice.lef", "netlist/rop_slice.v", "netlist/rop_blend.v",
         "spef/rop_slice.spef", "spef/rop_blend.spef", "sdc/rop_slice.func.sdc", "sdc/rop_slice.shift.sdc",
         "models/rop_blend.lef", "clock_latency.rst", "clock_latency.tsv", "scan_chains.tsv", "MANIFEST"]
FILES += [f"lib/rop_slice_{corner}.lib" for corner in CORNERS] + [f"models/rop_blend_{corner}.lib" for corner in CORNERS]
FILES += [f"lib/rop_slice_shift_{corner}.lib" for corner in CORNERS]
# The top's model of each mode; the partition's models are functional only
MODEL_PREFIX = {"func": "lib/rop_slice", "shift": "lib/rop_slice_shift"}
SIGNAL_LAYERS = {f"M{index}" for index in range(1, 8)}


class Faults(list):
    def add(self, text):
        self.append(text)
        print(f"FAULT {text}")


def read_lef(path):
    """Outline, pins (direction, use, layer and rectangles) and obstructed layers of the one macro."""
    macro = {"pins": {}, "obs": set()}
    pin = None
    layer = None
    in_obs = False
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro["name"] = words[1]
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = macro["pins"].setdefault(words[1], {"rects": []})
            elif words[0] == "OBS":
                in_obs, pin = True, None
            elif words[0] in ("DIRECTION", "USE") and pin is not None:
                pin[words[0].lower()] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
                if in_obs:
                    macro["obs"].add(layer)
            elif words[0] == "RECT" and pin is not None:
                pin["rects"].append((layer, *[float(value) for value in words[1:5]]))
            elif words[0] == "END" and len(words) == 1 and in_obs:
                in_obs = False
    return macro


def liberty_header(path):
    """Library name, corner and pins of a Liberty file's one cell."""
    opener = gzip.open if path.endswith(".gz") else open
    found = {"pins": set()}
    with opener(path, "rt") as handle:
        for line in handle:
            match = re.match(r"\s*(library|nom_voltage|nom_temperature)\s*[(:]\s*\"?([\w.]+)", line)
            if match:
                found.setdefault(match[1], match[2])
            match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
            if match:
                found["pins"].add(match[1])
            if path.endswith(".gz") and "nom_temperature" in found and "nom_voltage" in found:
                break
    return found


def layer_map(lyt):
    """GDS layer and datatype of each name in the KLayout technology's layer map."""
    with open(lyt) as handle:
        text = handle.read()
    return {name: (int(layer), int(datatype))
            for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text)}


def check_gds(path, lef, lyt, faults):
    import klayout.db as db

    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [lef["name"]]:
        faults.add(f"GDS top cells {tops}, expected {lef['name']}")
        return {}
    top = layout.top_cell()
    box = top.dbbox()
    width, height = lef["size"]
    outline = (round(box.left, 4), round(box.bottom, 4), round(box.right, 4), round(box.top, 4))
    if outline != (0.0, 0.0, width, height):
        faults.add(f"GDS outline {outline} against the LEF's 0 0 {width} {height}")

    references = defaultdict(int)
    for instance in top.each_inst():
        references[instance.cell.name] += 1
    if references.get("rop_blend") != 4:
        faults.add(f"rop_blend is placed {references.get('rop_blend', 0)} times in the GDS, not 4")

    mapping = layer_map(lyt)
    labels = defaultdict(list)
    pin_shapes = defaultdict(list)
    for layer_name in {rect[0] for pin in lef["pins"].values() for rect in pin["rects"]}:
        label_layer = layout.find_layer(*mapping[f"{layer_name}.LABEL"])
        pin_layer = layout.find_layer(*mapping[f"{layer_name}.PIN"])
        if label_layer is not None:
            for shape in top.shapes(label_layer).each():
                if shape.is_text():
                    labels[shape.text_string].append((layer_name, shape.text_dpos.x, shape.text_dpos.y))
        if pin_layer is not None:
            for shape in top.shapes(pin_layer).each():
                pin_shapes[layer_name].append(shape.dbbox())

    found = {"labels": 0, "pins": 0}
    slack = 0.001
    for name, pin in sorted(lef["pins"].items()):
        places = labels.get(name, [])
        inside = [place for place in places for layer, x0, y0, x1, y1 in pin["rects"]
                  if place[0] == layer and x0 - slack <= place[1] <= x1 + slack and y0 - slack <= place[2] <= y1 + slack]
        if not inside:
            where = places[0] if places else "nowhere"
            faults.add(f"GDS label of pin {name} lies at {where}, outside its LEF shapes")
            continue
        found["labels"] += 1
        layer, x, y = inside[0]
        if any(box.left - slack <= x <= box.right + slack and box.bottom - slack <= y <= box.top + slack
               for box in pin_shapes[layer]):
            found["pins"] += 1
        else:
            faults.add(f"GDS pin {name} has a label but no pin shape under it on {layer}")
    stray = sorted(set(labels) - set(lef["pins"]))
    if stray:
        faults.add(f"GDS labels with no LEF pin: {stray[:5]}")
    found["references"] = {name: count for name, count in references.items()
                           if name == "rop_blend" or name.startswith("fake")}
    return found


def write_wrapper(lef, path):
    """A top that instantiates the slice with each port on a port of its own."""
    buses = {}
    for name, pin in lef["pins"].items():
        if pin.get("use") in ("POWER", "GROUND"):
            continue
        match = re.fullmatch(r"(.*)\[(\d+)\]", name)
        base, index = (match[1], int(match[2])) if match else (name, None)
        buses.setdefault(base, (pin["direction"].lower(), []))[1].append(index)
    ports = []
    for base, (direction, indices) in sorted(buses.items()):
        width = f"[{max(indices)}:{min(indices)}] " if indices[0] is not None else ""
        ports.append(f"  {direction} {width}{base}")
    connections = [f"    .{base}({base})" for base in sorted(buses)]
    with open(path, "w") as handle:
        handle.write("module rop_slice_wrapper (\n" + ",\n".join(ports) + "\n);\n\n"
                     "  rop_slice u_slice (\n" + ",\n".join(connections) + "\n  );\n\nendmodule\n")


def run_timer(timer, script, environment, log):
    command = shlex.split(timer) + [script]
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, env={**os.environ, **environment}, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        return -1, [str(error)]
    with open(log) as handle:
        text = handle.read()
    errors = [line for line in text.splitlines() if re.match(r"\s*(\[ERROR|Error|FAIL)", line)]
    if environment["HANDOFF_CHECK_VIEW"] == "flat":
        match = re.search(r"^HANDOFF PARASITICS (\d+)", text, re.M)
        if match is None or match[1] != "0":
            errors.append(f"{match[1] if match else 'unknown number of'} loaded drivers without parasitics")
    return result.returncode, errors


def read_ports(path):
    ports = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            values = {}
            for key in ("setup_ps", "hold_ps", "latest_ps", "earliest_ps"):
                text = row[key].strip()
                values[key] = None if text == "" else (math.inf if "INF" in text.upper() or "1e+30" in text else float(text))
            values["direction"] = row["direction"]
            ports[row["port"]] = values
    return ports


def group_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def compare(model, flat, corner, tolerance, faults):
    """Rows of the model-against-flat table, one for each port group."""
    key = "setup_ps" if corner == "SS" else "hold_ps"
    arrival = "latest_ps" if corner == "SS" else "earliest_ps"
    if set(model) != set(flat):
        faults.add(f"{corner}: ports differ between model and flat: {sorted(set(model) ^ set(flat))[:5]}")
    groups = defaultdict(list)
    for port in sorted(set(model) & set(flat)):
        groups[group_of(port)].append(port)
    rows = []
    for group, ports in sorted(groups.items()):
        slacks = []
        arrivals = []
        for port in ports:
            a, b = model[port][key], flat[port][key]
            if a is None or b is None or (math.isinf(a) != math.isinf(b)):
                faults.add(f"{corner} {port}: timed in one view only (model {a}, flat {b})")
                continue
            if not math.isinf(a):
                slacks.append((a, b, port))
            if model[port]["direction"] == "output":
                c, d = model[port][arrival], flat[port][arrival]
                if c is not None and d is not None and not math.isinf(c) and not math.isinf(d):
                    arrivals.append((c, d, port))
        if not slacks:
            rows.append((group, len(ports), corner, key[:-3], "untimed", "untimed", "", "", "", ""))
            continue
        worst_model = min(value[0] for value in slacks)
        worst_flat = min(value[1] for value in slacks)
        spread = max(slacks, key=lambda value: abs(value[0] - value[1]))
        difference = spread[0] - spread[1]
        if abs(difference) > tolerance:
            faults.add(f"{corner} {spread[2]}: {key[:-3]} slack {spread[0]:.1f} ps in the model, "
                       f"{spread[1]:.1f} ps flat ({difference:+.1f})")
        arrival_cells = ["", "", ""]
        if arrivals:
            pick = max if corner == "SS" else min
            arrival_model = pick(value[0] for value in arrivals)
            arrival_flat = pick(value[1] for value in arrivals)
            arrival_spread = max(arrivals, key=lambda value: abs(value[0] - value[1]))
            arrival_difference = arrival_spread[0] - arrival_spread[1]
            if abs(arrival_difference) > tolerance:
                faults.add(f"{corner} {arrival_spread[2]}: clock to output {arrival_spread[0]:.1f} ps in the "
                           f"model, {arrival_spread[1]:.1f} ps flat ({arrival_difference:+.1f})")
            arrival_cells = [f"{arrival_model:.1f}", f"{arrival_flat:.1f}", f"{arrival_difference:+.1f}"]
        rows.append((group, len(ports), corner, key[:-3], f"{worst_model:.1f}", f"{worst_flat:.1f}",
                     f"{difference:+.1f}", *arrival_cells))
    return rows


def check_clock_budget(folder, faults):
    """Rows of the shipped latency table and of its TSV, each row held to the budget."""
    try:
        shipped = read_table(os.path.join(folder, "clock_latency.rst"))
    except (OSError, ValueError) as error:
        faults.add(f"clock_latency.rst cannot be read: {error}")
        shipped = []
    with open(os.path.join(folder, "clock_latency.tsv")) as handle:
        converted = list(csv.DictReader(handle, delimiter="\t"))
    for name, rows in (("clock_latency.rst", shipped), ("clock_latency.tsv", converted)):
        if not rows:
            faults.add(f"{name} holds no rows")
        for problem in over_budget(rows):
            faults.add(f"{name} {problem}")
    if shipped and converted and shipped != converted:
        faults.add("clock_latency.tsv differs from clock_latency.rst")
    return converted


def sha256(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", default="build/handoff", help="hand-off folder")
    parser.add_argument("--work", default="build/handoff_check")
    parser.add_argument("--timer", required=True, help="command that runs a timer script")
    parser.add_argument("--lyt", required=True, help="KLayout technology file with the GDS layer map")
    parser.add_argument("--kit-libs", required=True, help="a kit Liberty file per corner, CORNER standing for SS, TT, FF")
    parser.add_argument("--tolerance-ps", type=float, default=5.0)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    args = parser.parse_args()

    faults = Faults()
    os.makedirs(args.work, exist_ok=True)

    # Every view present, and each as the manifest lists it
    missing = [name for name in FILES if not os.path.isfile(os.path.join(args.dir, name))]
    for name in missing:
        faults.add(f"missing {os.path.join(args.dir, name)}")
    if missing:
        print("HANDOFF CHECK FAIL (inputs missing)")
        return 2
    listed = {}
    with open(os.path.join(args.dir, "MANIFEST")) as handle:
        for line in handle:
            match = re.match(r"([0-9a-f]{64})  (\S+)", line)
            if match:
                listed[match[2]] = match[1]
    for name in (name for name in FILES if name != "MANIFEST"):
        if name not in listed:
            faults.add(f"MANIFEST does not list {name}")
        elif sha256(os.path.join(args.dir, name)) != listed[name]:
            faults.add(f"{name} differs from its MANIFEST checksum")

    # Abstract
    lef = read_lef(os.path.join(args.dir, "lef/rop_slice.lef"))
    width, height = lef["size"]
    power = {name: pin for name, pin in lef["pins"].items() if pin.get("use") in ("POWER", "GROUND")}
    signals = {name: pin for name, pin in lef["pins"].items() if name not in power}
    if sorted(power) != ["VDD", "VSS"] or any({rect[0] for rect in pin["rects"]} != {"M9"} for pin in power.values()):
        faults.add(f"LEF power pins {sorted(power)} are not VDD and VSS on M9 alone")
    if not SIGNAL_LAYERS <= lef["obs"] or "M9" in lef["obs"]:
        faults.add(f"LEF obstructs {sorted(lef['obs'])}: M1 to M7 must be obstructed and M9 left to the power pins")
    edges = defaultdict(int)
    for name, pin in signals.items():
        layer, x0, y0, x1, y1 = pin["rects"][0]
        edge = ("west" if x0 <= 0.001 else "east" if x1 >= width - 0.001
                else "south" if y0 <= 0.001 else "north" if y1 >= height - 0.001 else None)
        if edge is None:
            faults.add(f"LEF pin {name} does not touch the outline")
        edges[(edge, layer)] += 1

    # Layout against the abstract
    gds = check_gds(os.path.join(args.dir, "gds/rop_slice.gds"), lef, args.lyt, faults)

    # Timing models: the corner each claims, and the pins against the abstract
    libraries = {}
    for prefix, cell_pins in (("lib/rop_slice", set(signals)), ("lib/rop_slice_shift", set(signals)),
                              ("models/rop_blend", None)):
        for corner, name in CORNERS.items():
            view = liberty_header(os.path.join(args.dir, f"{prefix}_{corner}.lib"))
            kit = liberty_header(args.kit_libs.replace("CORNER", name))
            libraries[f"{prefix}_{corner}.lib"] = view
            for key in ("nom_voltage", "nom_temperature"):
                if key not in view or float(view[key]) != float(kit[key]):
                    faults.add(f"{prefix}_{corner}.lib has {key} {view.get(key)}, the kit's {name} corner "
                               f"{kit.get(key)}")
            if cell_pins is not None and view["pins"] != cell_pins:
                faults.add(f"{prefix}_{corner}.lib pins differ from the LEF's: "
                           f"{sorted(view['pins'] ^ cell_pins)[:5]}")

    # Constraints must stand without the sign-off helper
    for mode in args.modes:
        with open(os.path.join(args.dir, f"sdc/rop_slice.{mode}.sdc")) as handle:
            commands = [line for line in handle if line.strip() and not line.startswith("#")]
        for word in ("source", "at_mean_arrival", "mean_clock_arrival", "-reference_pin", "[expr", "$"):
            if any(word in line for line in commands):
                faults.add(f"sdc/rop_slice.{mode}.sdc still holds '{word}'")

    # Port timing: the model as a black box against both levels flat
    wrapper = os.path.join(args.work, "rop_slice_wrapper.v")
    write_wrapper(lef, wrapper)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "handoff_timing.tcl")
    rows = []
    for mode in args.modes:
        for corner in ("SS", "FF"):
            results = {}
            for view in ("model", "flat"):
                out = os.path.join(args.work, f"{view}_{mode}_{corner}.tsv")
                if os.path.exists(out):
                    os.remove(out)
                environment = {"HANDOFF_CHECK_VIEW": view, "HANDOFF_CHECK_CORNER": corner,
                               "HANDOFF_CHECK_DIR": args.dir, "HANDOFF_CHECK_SDC": os.path.join(args.dir, f"sdc/rop_slice.{mode}.sdc"),
                               "HANDOFF_CHECK_WRAPPER": wrapper, "HANDOFF_CHECK_OUT": out,
                               "HANDOFF_CHECK_LIB": os.path.join(args.dir, f"{MODEL_PREFIX[mode]}_{corner.lower()}.lib")}
                log = os.path.join(args.work, f"{view}_{mode}_{corner}.log")
                code, errors = run_timer(args.timer, script, environment, log)
                if code != 0 or errors or not os.path.isfile(out):
                    faults.add(f"timer session {view} {mode} {corner} failed (exit {code}): "
                               f"{errors[0] if errors else 'see ' + log}")
                    break
                results[view] = read_ports(out)
            if len(results) == 2:
                rows += [(mode, *row) for row in compare(results["model"], results["flat"], corner,
                                                          args.tolerance_ps, faults)]

    # Scan and clock tables against the abstract, the netlists and the clock budget
    with open(os.path.join(args.dir, "scan_chains.tsv")) as handle:
        chains = list(csv.DictReader(handle, delimiter="\t"))
    scan_ports = {name for name in signals if name.startswith(("scan_in[", "scan_out["))}
    named = {row["scan_in"] for row in chains} | {row["scan_out"] for row in chains}
    if named != scan_ports:
        faults.add(f"scan table names {len(named)} ports, the LEF has {len(scan_ports)} scan ports")
    for row in chains:
        if int(row["length"]) <= 0 or row["polarity"] != ("inverting" if int(row["length"]) % 2 else "non-inverting"):
            faults.add(f"scan chain {row['chain']}: length {row['length']} with polarity {row['polarity']}")
    srams = set()
    for netlist, prefixes in (("netlist/rop_slice.v", [""]), ("netlist/rop_blend.v", [f"{p}/" for p in PARTITIONS])):
        with open(os.path.join(args.dir, netlist)) as handle:
            for master, instance in re.findall(r"^\s*(fake\w+)\s+(\\?\S+)\s*\(", handle.read(), re.M):
                srams |= {prefix + instance.lstrip("\\") for prefix in prefixes}
    clock_rows = check_clock_budget(args.dir, faults)
    tabled = {row["name"].rsplit("/", 1)[0] for row in clock_rows if row["kind"] == "sram"}
    if tabled != srams:
        faults.add(f"clock table has {len(tabled)} SRAMs, the netlists {len(srams)}: {sorted(tabled ^ srams)[:3]}")
    if {row["name"] for row in clock_rows if row["kind"] == "partition"} != set(PARTITIONS):
        faults.add("clock table does not name each partition instance")

    # Report
    report = os.path.join(args.work, "report.txt")
    with open(report, "w") as handle:
        handle.write(f"hand-off folder {args.dir}\n")
        handle.write(f"LEF {lef['name']} {width} x {height} um, {len(signals)} signal pins: "
                     + ", ".join(f"{count} {edge} {layer}" for (edge, layer), count in sorted(edges.items())) + "\n")
        handle.write(f"LEF obstructions {', '.join(sorted(lef['obs']))}; power {', '.join(sorted(power))} on M9\n")
        if gds:
            handle.write(f"GDS {gds['labels']} of {len(lef['pins'])} pin labels inside their LEF shapes, "
                         f"{gds['pins']} on pin shapes; cells placed: "
                         + ", ".join(f"{name} {count}" for name, count in sorted(gds["references"].items())) + "\n")
        for name, view in libraries.items():
            handle.write(f"{name}: library {view.get('library')}, {view.get('nom_voltage')} V, "
                         f"{view.get('nom_temperature')} C\n")
        handle.write(f"scan {len(chains)} chains; clock table {len(tabled)} SRAMs, {len(PARTITIONS)} partitions\n\n")
        header = ("mode", "group", "ports", "corner", "check", "model", "flat", "model-flat",
                  "out model", "out flat", "out model-flat")
        handle.write("\t".join(header) + "\n")
        for row in rows:
            handle.write("\t".join(str(cell) for cell in row) + "\n")
        handle.write("\n" + "".join(f"FAULT {fault}\n" for fault in faults))
    with open(report) as handle:
        print(handle.read(), end="")
    verdict = "FAIL" if faults else "PASS"
    print(f"HANDOFF CHECK {verdict} {len(faults)} faults, tolerance {args.tolerance_ps:g} ps: {report}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
