#!/usr/bin/env python3
"""Hold a placed level and the flow's settings to the floorplan and scan targets."""

import argparse
import json
import os
import subprocess
import sys
from collections import defaultdict

UTILIZATION_PCT = 54.0
UTILIZATION_TOLERANCE_PCT = 3.0
MAX_CHAIN_FLOPS = 1100
CLOCK_PIN_TOLERANCE = 0.10
EDGE_TOLERANCE_UM = 0.5

PARTITIONS = ["u_blend_sw", "u_blend_nw", "u_blend_ne", "u_blend_se"]

# The partition is drawn as its SW copy (R0), with the spine to the east
LEVELS = {
    "rop_blend": {
        "top_layer": "M5",
        "own_chains": 4,
        "pin_rules": [
            ("*", "E", "any"),
        ],
        "clock_side": "E",
    },
    "rop_slice": {
        "top_layer": "M7",
        "own_chains": 6,
        "pin_rules": [
            ("frag_", "W", "middle"),
            ("kill_", "W", "south"),
            ("retire_", "W", "south"),
            ("clk", "W", "middle"),
            ("rst_n", "W", "middle"),
            ("scan_", "W", "middle"),
            ("rsv_", "E", "middle"),
        ],
        "clock_side": "W",
    },
}

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

# Outward normal of each edge, and what each DEF orientation does to a vector
NORMALS = {"W": (-1, 0), "E": (1, 0), "S": (0, -1), "N": (0, 1)}
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (-y, -x),
    "FE": lambda x, y: (y, x),
}


def clean(name):
    return name.replace("\\", "")


# LEF

class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}


def read_lef(path, masters):
    with open(path) as handle:
        tokens = handle.read().replace(";", " ; ").split()
    master = None
    pin = None
    layer = None
    i = 0
    while i < len(tokens):
        word = tokens[i]
        if word == "MACRO":
            master = Master(tokens[i + 1])
            masters[master.name] = master
            i += 2
            continue
        if master is None:
            i += 1
            continue
        if word == "CLASS" and pin is None:
            end = tokens.index(";", i)
            master.kind = " ".join(tokens[i + 1:end])
            i = end
        elif word == "SIZE" and pin is None:
            master.width = float(tokens[i + 1])
            master.height = float(tokens[i + 3])
            i += 4
        elif word == "PIN":
            pin = {"direction": "INPUT", "use": "SIGNAL", "rects": []}
            master.pins[tokens[i + 1]] = pin
            i += 2
            continue
        elif word == "DIRECTION" and pin is not None:
            pin["direction"] = tokens[i + 1]
        elif word == "USE" and pin is not None:
            pin["use"] = tokens[i + 1]
        elif word == "LAYER" and pin is not None:
            layer = tokens[i + 1]
        elif word == "RECT" and pin is not None:
            pin["rects"].append((layer, *map(float, tokens[i + 1:i + 5])))
            i += 5
            continue
        elif word == "END":
            name = tokens[i + 1] if i + 1 < len(tokens) else ""
            if pin is not None and name in master.pins:
                pin = None
                i += 2
                continue
            if name == master.name:
                master = None
                i += 2
                continue
        i += 1


# DEF

class Design:
    def __init__(self):
        self.dbu = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.wire_layers = set()




def read_def(path):
    design = Design()
    with open(path) as handle:
        tokens = handle.read().replace(";", " ; ").split()
    i = 0
    while i < len(tokens):
        word = tokens[i]
        if word == "UNITS" and tokens[i + 1] == "DISTANCE":
            design.dbu = float(tokens[i + 3])
            i += 4
        elif word == "DIEAREA":
            end = tokens.index(";", i)
            numbers = [float(t) for t in tokens[i + 1:end] if t not in "()"]
            xs = numbers[0::2]
            ys = numbers[1::2]
            design.die = (min(xs), min(ys), max(xs), max(ys))
            i = end
        elif word == "ROW":
            end = tokens.index(";", i)
            fields = tokens[i:end]
            x, y = float(fields[3]), float(fields[4])
            count = int(fields[7]) if "DO" in fields else 1
            step = float(fields[fields.index("STEP") + 1]) if "STEP" in fields else 0.0
            design.rows.append((fields[2], x, y, count, step))
            i = end
        elif word in ("COMPONENTS", "PINS", "NETS") and tokens[i + 2] == ";":
            section = word
            i += 3
            statement = []
            while not (tokens[i] == "END" and tokens[i + 1] == section):
                if tokens[i] == ";":
                    if statement:
                        read_statement(design, section, statement)
                    statement = []
                else:
                    statement.append(tokens[i])
                i += 1
            i += 2
            continue
        elif word in ("SPECIALNETS",) and tokens[i + 2] == ";":
            while not (tokens[i] == "END" and tokens[i + 1] == word):
                i += 1
        i += 1
    return design


def read_statement(design, section, words):
    if words[0] != "-":
        return
    name = clean(words[1])
    if section == "COMPONENTS":
        component = {"master": words[2], "status": "UNPLACED", "x": 0.0, "y": 0.0, "orient": "N", "halo": None}
        for k, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                component["status"] = word
                component["x"] = float(words[k + 2]) / design.dbu
                component["y"] = float(words[k + 3]) / design.dbu
                component["orient"] = words[k + 5]
            elif word == "HALO":
                offset = k + 2 if words[k + 1] == "SOFT" else k + 1
                component["halo"] = [float(v) / design.dbu for v in words[offset:offset + 4]]
        design.components[name] = component
    elif section == "PINS":
        pin = {"direction": "", "use": "SIGNAL", "layers": [], "x": None, "y": None}
        for k, word in enumerate(words):
            if word == "+" and k + 1 < len(words):
                key = words[k + 1]
                if key == "DIRECTION":
                    pin["direction"] = words[k + 2]
                elif key == "USE":
                    pin["use"] = words[k + 2]
                elif key == "LAYER":
                    pin["layers"].append(words[k + 2])
                elif key in ("PLACED", "FIXED", "COVER"):
                    pin["x"] = float(words[k + 3]) / design.dbu
                    pin["y"] = float(words[k + 4]) / design.dbu
        design.pins[name] = pin
    elif section == "NETS":
        connections = []
        k = 2
        while k < len(words) and words[k] == "(":
            connections.append((clean(words[k + 1]), clean(words[k + 2])))
            k += 4
        design.nets[name] = connections
        for k, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD") and k + 1 < len(words):
                design.wire_layers.add(words[k + 1])


# Settings

def read_settings(level, names):
    """The flow's settings for the level, evaluated by Tcl as the flow reads them."""
    script = (
        "source flow/platform.tcl\n"
        f"source flow/{level}.tcl\n"
        "foreach name $argv {\n"
        "  if {[info exists $name]} { puts \"$name\\t[set $name]\" }\n"
        "}\n"
    )
    result = subprocess.run(["tclsh", "/dev/stdin", *names], input=script, text=True,
                            capture_output=True, check=True)
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        values[name] = value
    return values


# Checks

class Report:
    def __init__(self):
        self.failed = 0

    def item(self, name, ok, figure):
        self.failed += 0 if ok else 1
        print(f"{'PASS' if ok else 'FAIL'}  {name:14s} {figure}")


def outline(component, master):
    x, y = component["x"], component["y"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        return (x, y, x + master.height, y + master.width)
    return (x, y, x + master.width, y + master.height)


def core_box(design, masters, site_height):
    boxes = []
    for _, x, y, count, step in design.rows:
        boxes.append((x / design.dbu, y / design.dbu,
                      (x + count * step) / design.dbu, y / design.dbu + site_height))
    return (min(b[0] for b in boxes), min(b[1] for b in boxes),
            max(b[2] for b in boxes), max(b[3] for b in boxes))


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def check_utilization(report, design, masters, level, core, settings):
    cells = 0.0
    srams = 0.0
    partitions = 0.0
    for name, component in design.components.items():
        master = masters[component["master"]]
        if master.kind.startswith("BLOCK"):
            if master.name == "rop_blend":
                partitions += master.width * master.height
            else:
                srams += master.width * master.height
        elif not master.kind.startswith(("CORE SPACER", "CORE ANTENNACELL")):
            cells += master.width * master.height
    own = area(core) - partitions
    utilization = 100.0 * (cells + srams) / own
    ok = abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT
    report.item("utilization", ok,
                f"{utilization:.1f}% ({cells:.0f} um2 cells, {srams:.0f} um2 SRAMs, {own:.0f} um2 own core)"
                f", target {UTILIZATION_PCT:.0f} +/- {UTILIZATION_TOLERANCE_PCT:.0f}")
    setting = settings.get("core_utilization")
    if setting is not None:
        value = float(setting)
        value = value * 100.0 if value <= 1.0 else value
        report.item("utilization_set", abs(value - UTILIZATION_PCT) < 0.01, f"settings give {value:g}%")


def check_keepouts(report, design, masters, settings):
    halo = settings.get("macro_halo")
    if halo is None:
        report.item("keepout", False, "the settings give no macro halo")
        return
    halo = float(halo.split()[0])
    macros = []
    for name, component in design.components.items():
        master = masters[component["master"]]
        if master.kind.startswith("BLOCK") and component["status"] != "UNPLACED":
            box = outline(component, master)
            macros.append((name, (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)))
    intruders = defaultdict(int)
    for name, component in design.components.items():
        master = masters[component["master"]]
        if master.kind.startswith("BLOCK") or component["status"] == "UNPLACED":
            continue
        box = outline(component, master)
        for macro, zone in macros:
            if box[0] < zone[2] - 1e-6 and box[2] > zone[0] + 1e-6 and box[1] < zone[3] - 1e-6 and box[3] > zone[1] + 1e-6:
                intruders[macro] += 1
    worst = ", ".join(f"{macro} {count}" for macro, count in sorted(intruders.items())[:4])
    report.item("keepout", not intruders and halo > 0,
                f"{len(macros)} macros, halo {halo:g} um, cells inside: {sum(intruders.values())}" + (f" ({worst})" if worst else ""))


def pin_edge(pin, die):
    x, y = pin["x"], pin["y"]
    gaps = {"W": x - die[0], "E": die[2] - x, "S": y - die[1], "N": die[3] - y}
    side = min(gaps, key=gaps.get)
    return side if gaps[side] <= EDGE_TOLERANCE_UM else "inside"


def check_pins(report, design, level):
    rules = LEVELS[level]["pin_rules"]
    die = [v / design.dbu for v in design.die]
    signal = {name: pin for name, pin in design.pins.items()
              if pin["use"] not in ("POWER", "GROUND") and pin["x"] is not None}
    unplaced = [name for name, pin in design.pins.items()
                if pin["use"] not in ("POWER", "GROUND") and pin["x"] is None]
    wrong = []
    groups = defaultdict(list)
    for name, pin in signal.items():
        edge = pin_edge(pin, die)
        for prefix, side, place in rules:
            if prefix == "*" or name.startswith(prefix):
                if edge != side:
                    wrong.append(f"{name} on {edge}")
                groups[(prefix, side, place)].append(pin)
                break
        else:
            wrong.append(f"{name} has no rule")
    report.item("pin_sides", not wrong and not unplaced,
                f"{len(signal)} pins, {len(wrong)} on the wrong edge" + (f" ({' '.join(wrong[:4])})" if wrong else "")
                + (f", {len(unplaced)} unplaced" if unplaced else ""))

    misplaced = []
    for (prefix, side, place), pins in groups.items():
        if place == "any":
            continue
        along = [p["y"] if side in ("W", "E") else p["x"] for p in pins]
        low, high = (die[1], die[3]) if side in ("W", "E") else (die[0], die[2])
        third = (high - low) / 3
        centre = (min(along) + max(along)) / 2
        if place == "middle" and not (low + third <= centre <= high - third):
            misplaced.append(f"{prefix} centred at {centre:.1f}")
        if place == "south" and max(along) > low + third:
            misplaced.append(f"{prefix} reaches {max(along):.1f}")
    report.item("pin_places", not misplaced,
                f"{len(groups)} groups, misplaced: {' '.join(misplaced) or 'none'}")

    clock = design.pins.get("clk")
    if clock is None or clock["x"] is None:
        report.item("clock_pin", False, "no placed clk pin")
        return
    side = pin_edge(clock, die)
    length = (die[3] - die[1]) if side in ("W", "E") else (die[2] - die[0])
    position = clock["y"] - die[1] if side in ("W", "E") else clock["x"] - die[0]
    offset = abs(position - length / 2) / length
    expected = LEVELS[level]["clock_side"]
    report.item("clock_pin", side == expected and offset <= CLOCK_PIN_TOLERANCE,
                f"on {side} at {100 * position / length:.0f}% of the edge")


def pin_side_of(master):
    """Edge of the macro's outline that its signal pins lie on."""
    counts = defaultdict(int)
    for pin in master.pins.values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for _, x1, y1, x2, y2 in pin["rects"]:
            gaps = {"W": x1, "E": master.width - x2, "S": y1, "N": master.height - y2}
            counts[min(gaps, key=gaps.get)] += 1
    return max(counts, key=counts.get) if counts else None


def check_orientation(report, design, masters, core):
    centre = ((core[0] + core[2]) / 2, (core[1] + core[3]) / 2)
    wrong = []
    count = 0
    for name, component in sorted(design.components.items()):
        master = masters[component["master"]]
        if not master.kind.startswith("BLOCK") or component["status"] == "UNPLACED":
            continue
        count += 1
        side = pin_side_of(master)
        if side is None:
            wrong.append(f"{name} has no signal pins")
            continue
        dx, dy = ORIENTATIONS[component["orient"]](*NORMALS[side])
        box = outline(component, master)
        if dx:
            front, back = (box[2], box[0]) if dx > 0 else (box[0], box[2])
            axis = centre[0]
        else:
            front, back = (box[3], box[1]) if dy > 0 else (box[1], box[3])
            axis = centre[1]
        if abs(front - axis) > abs(back - axis):
            wrong.append(f"{name} {component['orient']}")
    report.item("orientation", count > 0 and not wrong,
                f"{count} macros, pins facing away from the logic: {' '.join(wrong[:4]) or 'none'}")


def is_buffer(master):
    return master.name.startswith(("BUF", "INV", "HB"))


def check_scan(report, design, masters, level, settings):
    sinks = defaultdict(list)
    drivers = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                port = design.pins.get(pin, {})
                if port.get("direction") == "OUTPUT":
                    sinks[net].append(("PIN", pin))
                else:
                    drivers[("PIN", pin)] = net
                continue
            component = design.components.get(instance)
            if component is None:
                continue
            master = masters[component["master"]]
            direction = master.pins.get(pin, {}).get("direction", "INPUT")
            if direction == "OUTPUT":
                drivers[(instance, pin)] = net
            else:
                sinks[net].append((instance, pin))

    def outputs(instance):
        master = masters[design.components[instance]["master"]]
        return [drivers[(instance, pin)] for pin, data in master.pins.items()
                if data["direction"] == "OUTPUT" and (instance, pin) in drivers]

    def next_steps(net, depth=0):
        found = []
        for instance, pin in sinks.get(net, []):
            if instance == "PIN":
                if pin.startswith("scan_out"):
                    found.append(("PIN", pin))
                continue
            master = masters[design.components[instance]["master"]]
            if master.kind.startswith("BLOCK") and pin.startswith("scan_in"):
                found.append((instance, pin))
            elif pin == "SI" and master.name.startswith("SDF"):
                found.append((instance, pin))
            elif is_buffer(master) and depth < 20:
                for out in outputs(instance):
                    found.extend(next_steps(out, depth + 1))
        return found

    flops = [name for name, c in design.components.items() if masters[c["master"]].name.startswith("SDF")]
    plain = [name for name, c in design.components.items()
             if masters[c["master"]].name.startswith(("DFF", "DHL", "DLL"))]
    report.item("scan_flops", not plain,
                f"{len(flops)} scan flops, {len(plain)} flops without scan" + (f" ({' '.join(plain[:3])})" if plain else ""))

    chained = set()
    problems = []
    lengths = []
    own = LEVELS[level]["own_chains"]
    ports = sorted((p for p in design.pins if p.startswith("scan_in[")), key=lambda p: int(p[8:-1]))
    for port in ports:
        index = int(port[8:-1])
        net = drivers.get(("PIN", port))
        length = 0
        end = None
        while net is not None:
            steps = next_steps(net)
            if len(steps) != 1:
                problems.append(f"{port} branches or stops after {length} flops")
                break
            instance, pin = steps[0]
            if instance == "PIN" or pin.startswith("scan_in"):
                end = steps[0]
                break
            if instance in chained:
                problems.append(f"{port} loops at {instance}")
                break
            chained.add(instance)
            length += 1
            nets = outputs(instance)
            net = nets[0] if len(nets) == 1 else None
        if end is None:
            continue
        if index < own:
            if end != ("PIN", f"scan_out[{index}]"):
                problems.append(f"{port} ends at {end[0]}/{end[1]}")
            lengths.append(length)
            continue
        partition = PARTITIONS[(index - own) // 4]
        chain = (index - own) % 4
        if end != (partition, f"scan_in[{chain}]") or length:
            problems.append(f"{port} reaches {end[0]}/{end[1]} after {length} flops")
        back = next_steps(drivers.get((partition, f"scan_out[{chain}]")))
        if back != [("PIN", f"scan_out[{index}]")]:
            problems.append(f"{partition}/scan_out[{chain}] does not reach scan_out[{index}]")
    expected = own + (16 if level == "rop_slice" else 0)
    if len(ports) != expected:
        problems.append(f"{len(ports)} scan inputs, expected {expected}")
    if len(lengths) != own:
        problems.append(f"{len(lengths)} own chains traced, expected {own}")
    loose = len(flops) - len(chained)
    if loose:
        problems.append(f"{loose} scan flops on no chain")
    longest = max(lengths, default=0)
    if longest > MAX_CHAIN_FLOPS:
        problems.append(f"a chain of {longest} flops")
    if settings.get("scan_chains") not in (None, str(own)):
        problems.append(f"the settings ask for {settings['scan_chains']} chains")
    if settings.get("scan_max_flops") is not None and int(settings["scan_max_flops"]) > MAX_CHAIN_FLOPS:
        problems.append(f"the settings allow {settings['scan_max_flops']} flops a chain")
    report.item("scan_chains", not problems,
                f"{len(lengths)} own chains of {', '.join(map(str, lengths))} flops (at most {MAX_CHAIN_FLOPS})"
                + (": " + "; ".join(problems[:4]) if problems else ""))


def check_layers(report, design, level, settings):
    top = LEVELS[level]["top_layer"]
    allowed = LAYERS[:LAYERS.index(top) + 1]
    problems = []
    for key in ("min_routing_layer", "max_routing_layer"):
        value = settings.get(key)
        if value is None:
            problems.append(f"no {key} in the settings")
    if settings.get("min_routing_layer") not in (None, "M1", "M2"):
        problems.append(f"lowest routing layer {settings['min_routing_layer']}")
    if settings.get("max_routing_layer") not in (None, top):
        problems.append(f"highest routing layer {settings['max_routing_layer']}")
    high_pins = sorted(name for name, pin in design.pins.items()
                       if pin["use"] not in ("POWER", "GROUND") and any(l not in allowed for l in pin["layers"]))
    if high_pins:
        problems.append(f"{len(high_pins)} pins above {top}: {' '.join(high_pins[:3])}")
    high_wires = sorted(design.wire_layers - set(allowed) - {"VIRTUAL", "RECT", "MASK"})
    high_wires = [layer for layer in high_wires if layer in LAYERS]
    if high_wires:
        problems.append(f"signal wires on {' '.join(high_wires)}")
    report.item("layers", not problems, f"M1 to {top}: " + ("; ".join(problems) or "kept"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--def", dest="def_file", help="default build/LEVEL/place.def")
    parser.add_argument("--lef", action="append", default=[], help="extra LEF, such as a partition's abstract")
    parser.add_argument("--settings", help="JSON of settings to use in place of the flow's Tcl")
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lef_dir = os.path.join(flow_home, "platforms", "asap7", "lef")
    masters = {}
    for name in sorted(os.listdir(lef_dir)):
        if name.endswith(".lef") and (name.startswith(("asap7sc7p5t_28", "fake"))):
            read_lef(os.path.join(lef_dir, name), masters)
    lefs = list(args.lef)
    if args.level == "rop_slice" and not lefs:
        lefs.append("build/rop_blend/rop_blend.lef")
    for path in lefs:
        read_lef(path, masters)

    names = ["core_utilization", "macro_halo", "min_routing_layer", "max_routing_layer", "row_height",
             "scan_chains", "scan_max_flops"]
    if args.settings:
        with open(args.settings) as handle:
            settings = {k: str(v) for k, v in json.load(handle).items()}
    else:
        settings = read_settings(args.level, names)

    design = read_def(args.def_file or f"build/{args.level}/place.def")
    missing = sorted({c["master"] for c in design.components.values() if c["master"] not in masters})
    if missing:
        print(f"FAIL  masters        no LEF for {' '.join(missing[:5])}")
        return 1

    report = Report()
    core = core_box(design, masters, float(settings.get("row_height", "0.27")))
    check_utilization(report, design, masters, args.level, core, settings)
    check_keepouts(report, design, masters, settings)
    check_pins(report, design, args.level)
    check_orientation(report, design, masters, core)
    check_scan(report, design, masters, args.level, settings)
    check_layers(report, design, args.level, settings)
    print(f"{'FLOORPLAN CHECK PASS' if not report.failed else 'FLOORPLAN CHECK FAIL'} {args.level}")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
