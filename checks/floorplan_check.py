#!/usr/bin/env python3
"""Hold a placed level and the flow's settings to the floorplan and scan targets."""

import argparse
import json
import os
import re
import sys
from collections import defaultdict

from settings import read_settings

CLOCK_PIN_TOLERANCE = 0.10
EDGE_TOLERANCE_UM = 0.5
STRIP_REACH_UM = 3.0

# Spare clusters
SPARE_ROLES = ("flop", "tie", "inv_0", "inv_1", "buf_0", "buf_1", "nand_0", "nand_1",
               "nor_0", "nor_1", "aoi", "oai")
SPARE_NAME = re.compile(r"spare_c(\d{2,})_(.+)$")
SPARE_FLOP_ROLE = "flop"
SPARE_TIE_ROLE = "tie"
SPARE_FLOP_FREE_PINS = ("CLK", "SE", "SI")
SPARE_REACH_UM = 25.0
SPARE_SAMPLE_UM = 1.0

PARTITIONS = ["u_blend_sw", "u_blend_nw", "u_blend_ne", "u_blend_se"]

# The partition is drawn as its SW copy (R0), with the spine to the east. The
# compact outline's levels (LEVEL_compact) follow the same rules, with targets
# from their own settings.
OUTLINES = {"": "base", "_compact": "compact"}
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
    spares = 0.0
    srams = 0.0
    partitions = 0.0
    for name, component in design.components.items():
        master = masters[component["master"]]
        if master.kind.startswith("BLOCK"):
            if master.name == "rop_blend":
                partitions += master.width * master.height
            else:
                srams += master.width * master.height
        elif master.kind.startswith(("CORE SPACER", "CORE ANTENNACELL")):
            continue
        elif SPARE_NAME.match(name):
            spares += master.width * master.height
        else:
            cells += master.width * master.height
    own = area(core) - partitions

    # Spares serve no function until a fix uses them, so the band is judged
    # without them and the figure with them is only reported.
    functional = 100.0 * (cells + srams) / own
    with_spares = 100.0 * (cells + spares + srams) / own
    target = float(settings["core_utilization"])
    target = target * 100.0 if target <= 1.0 else target
    band = float(settings["utilization_band"])
    ok = abs(functional - target) <= band
    report.item("utilization", ok,
                f"{functional:.1f}% functional cells (judged), {with_spares:.1f}% with spares"
                f" ({cells:.0f} um2 cells, {spares:.1f} um2 spares, {srams:.0f} um2 SRAMs, {own:.0f} um2 own core)"
                f", target {target:g} +/- {band:g}")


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
    # Repair also rebuffers with clock inverters (CKINVDC)
    return master.name.startswith(("BUF", "INV", "HB", "CKINV"))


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
    limit = int(settings["scan_max_flops"])
    if longest > limit:
        problems.append(f"a chain of {longest} flops")
    if settings.get("scan_chains") not in (None, str(own)):
        problems.append(f"the settings ask for {settings['scan_chains']} chains")
    report.item("scan_chains", not problems,
                f"{len(lengths)} own chains of {', '.join(map(str, lengths))} flops (at most {limit})"
                + (": " + "; ".join(problems[:4]) if problems else ""))


# Spare cells

def outline_faults(die, partitions, settings):
    """Aspect ratio, channel and spine width of a top, from the die and the four partition boxes."""
    faults = []
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = float(settings["aspect_ratio"])
    if abs(width / height - aspect) > 0.001:
        faults.append(f"aspect {width / height:.4f}, not {aspect:g}")
    if len(partitions) != 4:
        return faults + [f"{len(partitions)} partitions"]
    middle_x = (die[0] + die[2]) / 2
    middle_y = (die[1] + die[3]) / 2
    west = [box for box in partitions if box[2] <= middle_x]
    east = [box for box in partitions if box[0] >= middle_x]
    south = [box for box in partitions if box[3] <= middle_y]
    north = [box for box in partitions if box[1] >= middle_y]
    if not (len(west) == len(east) == len(south) == len(north) == 2):
        return faults + ["partitions not two by two"]
    channel = min(box[1] for box in north) - max(box[3] for box in south)
    if channel > float(settings["max_channel"]) + 1e-6:
        faults.append(f"channel {channel:.3f} um over {float(settings['max_channel']):g}")
    spine = min(box[0] for box in east) - max(box[2] for box in west)
    if abs(spine - float(settings["spine_width"])) > 0.001:
        faults.append(f"spine {spine:.3f} um, not {float(settings['spine_width']):g}")
    return faults, width / height, channel, spine


def check_top_outline(report, design, masters, settings):
    missing = [key for key in ("aspect_ratio", "max_channel", "spine_width") if key not in settings]
    if missing:
        report.item("outline", False, f"settings give no {' '.join(missing)}")
        return
    die = [v / design.dbu for v in design.die]
    partitions = [outline(c, masters[c["master"]]) for c in design.components.values() if c["master"] == "rop_blend"]
    result = outline_faults(die, partitions, settings)
    if isinstance(result, list):
        report.item("outline", False, "; ".join(result))
        return
    faults, aspect, channel, spine = result
    report.item("outline", not faults,
                f"{die[2] - die[0]:g} x {die[3] - die[1]:g} um, aspect {aspect:.4f}, channel {channel:.3f} um, "
                f"spine {spine:.3f} um" + (": " + "; ".join(faults) if faults else ""))


def check_port_registers(report, design, masters, core, settings):
    pairs = settings.get("strip_registers", "").split()
    if not pairs:
        return
    if len(pairs) % 2 or "west_strip" not in settings:
        report.item("port_regs", False, "strip_registers needs port and register pairs, and west_strip")
        return
    strip_right = core[0] + float(settings["west_strip"])
    found = 0
    problems = []
    for port, prefix in zip(pairs[0::2], pairs[1::2]):
        bits = [name for name in design.pins if re.fullmatch(rf"{re.escape(port)}(\[\d+\])?", name)]
        if not bits:
            problems.append(f"no port {port}")
        for bit in bits:
            index = bit[len(port):]
            names = [name for name in design.components if name.startswith(prefix + index + "$")]
            if len(names) != 1:
                problems.append(f"{bit} has {len(names)} registers")
                continue
            found += 1
            component = design.components[names[0]]
            box = outline(component, masters[component["master"]])
            pin_y = design.pins[bit]["y"]
            away = abs((box[1] + box[3]) / 2 - pin_y)
            if component["status"] != "FIXED" or box[2] > strip_right + 1e-6 or away > STRIP_REACH_UM:
                problems.append(f"{names[0]} at {box[0]:.2f} {box[1]:.2f} {component['status']}, {away:.1f} um from {bit}")
    held = found - sum(1 for problem in problems if " at " in problem)
    report.item("port_regs", not problems,
                f"{held} of {found} port registers held in the west strip within {STRIP_REACH_UM:g} um of their pins"
                + (f" ({'; '.join(problems[:3])})" if problems else ""))


def spare_clusters(design):
    """Spare instances by cluster number and role."""
    clusters = defaultdict(dict)
    for name in design.components:
        match = SPARE_NAME.match(name)
        if match:
            clusters[match.group(1)][match.group(2)] = name
    return clusters


def pin_nets(design):
    nets = defaultdict(list)
    for net, connections in design.nets.items():
        for connection in connections:
            nets[connection].append(net)
    return nets


def signal_pins(master, direction):
    return [pin for pin, data in master.pins.items()
            if data["use"] not in ("POWER", "GROUND") and data["direction"] == direction]


def tie_net_of(design, masters, nets, number, roles):
    """The net on the cluster's tie output, else the net of the tie's name."""
    tie = roles.get(SPARE_TIE_ROLE)
    if tie is not None:
        master = masters[design.components[tie]["master"]]
        found = [net for pin in signal_pins(master, "OUTPUT") for net in nets.get((tie, pin), [])]
        if len(found) == 1:
            return found[0]
    return f"spare_c{number}_low"


def check_spare_clusters(report, design, masters, settings, clusters):
    low, high = (int(value) for value in settings["spare_cluster_range"].split())
    nets = pin_nets(design)
    problems = []
    cells = 0
    cell_area = 0.0
    for number, roles in sorted(clusters.items()):
        cluster = f"c{number}"
        missing = [role for role in SPARE_ROLES if role not in roles]
        unknown = sorted(role for role in roles if role not in SPARE_ROLES)
        if missing:
            problems.append(f"{cluster} lacks {' '.join(missing)}")
        if unknown:
            problems.append(f"{cluster} has unknown roles {' '.join(unknown)}")
        for name in roles.values():
            component = design.components[name]
            master = masters[component["master"]]
            cells += 1
            cell_area += master.width * master.height
            if component["status"] == "UNPLACED":
                problems.append(f"{name} unplaced")

        # One tie, driving nothing but its own cluster's inputs
        tie = roles.get(SPARE_TIE_ROLE)
        tie_net = tie_net_of(design, masters, nets, number, roles)
        if tie_net != f"spare_{cluster}_low":
            problems.append(f"{cluster} ties to {tie_net}, not spare_{cluster}_low")
        connections = design.nets.get(tie_net)
        if connections is None:
            problems.append(f"no net {tie_net}")
            continue
        drivers = []
        strangers = []
        for instance, pin in connections:
            component = design.components.get(instance)
            if component is None:
                strangers.append(f"{instance}/{pin}")
                continue
            direction = masters[component["master"]].pins.get(pin, {}).get("direction")
            if direction == "OUTPUT":
                drivers.append(f"{instance}/{pin}")
            elif direction != "INPUT" or not instance.startswith(f"spare_{cluster}_") or instance == tie:
                strangers.append(f"{instance}/{pin}")
        if tie is None or len(drivers) != 1 or not drivers[0].startswith(f"{tie}/"):
            problems.append(f"{tie_net} driven by {' '.join(drivers) or 'nothing'}")
        if strangers:
            problems.append(f"{tie_net} reaches {' '.join(strangers[:3])}")

    count = len(clusters)
    if not low <= count <= high:
        problems.append(f"{count} clusters, expected {low} to {high}")
    report.item("spare_clusters", not problems,
                f"{count} clusters ({low} to {high}), {cells} cells, {cell_area:.1f} um2"
                + (f": {len(problems)} faults, " + "; ".join(problems[:4]) if problems else ", every cluster complete"))


def check_spare_nets(report, design, masters, clusters, used=()):
    nets = pin_nets(design)
    drivers = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            component = design.components.get(instance)
            if component and masters[component["master"]].pins.get(pin, {}).get("direction") == "OUTPUT":
                drivers.setdefault(net, []).append((instance, pin))

    def scan_only(net, depth=0):
        """The net feeds scan inputs alone, through buffers at most."""
        if len(drivers.get(net, [])) != 1:
            return False
        for instance, pin in design.nets[net]:
            if (instance, pin) in drivers[net]:
                continue
            if instance == "PIN":
                if not pin.startswith("scan_out"):
                    return False
                continue
            component = design.components.get(instance)
            if component is None:
                return False
            master = masters[component["master"]]
            if master.kind.startswith("BLOCK") and pin.startswith("scan_in"):
                continue
            if pin == "SI" and master.name.startswith("SDF"):
                continue
            if not is_buffer(master) or depth >= 20:
                return False
            for out in signal_pins(master, "OUTPUT"):
                for next_net in nets.get((instance, out), []):
                    if not scan_only(next_net, depth + 1):
                        return False
        return True

    problems = []
    tied = 0
    chained = 0
    spares = {name for roles in clusters.values() for name in roles.values()}
    problems += [f"{name} is no spare" for name in sorted(set(used) - spares)]
    for number, roles in sorted(clusters.items()):
        tie_net = tie_net_of(design, masters, nets, number, roles)
        for role, name in sorted(roles.items()):
            master = masters[design.components[name]["master"]]
            if role == SPARE_TIE_ROLE or name in used:
                continue
            for pin in signal_pins(master, "INPUT"):
                on = nets.get((name, pin), [])
                if role == SPARE_FLOP_ROLE and pin in SPARE_FLOP_FREE_PINS:
                    if len(on) != 1 or (on[0].startswith("spare_c") and on[0].endswith("_low")):
                        problems.append(f"{name}/{pin} on {' '.join(on) or 'no net'}")
                elif on != [tie_net]:
                    problems.append(f"{name}/{pin} on {' '.join(on) or 'no net'}")
                else:
                    tied += 1
            for pin in signal_pins(master, "OUTPUT"):
                on = nets.get((name, pin), [])
                if not on:
                    continue
                if role == SPARE_FLOP_ROLE and len(on) == 1 and scan_only(on[0]):
                    chained += 1
                    continue
                problems.append(f"{name}/{pin} drives {' '.join(on)}")
    report.item("spare_nets", not problems,
                f"{tied} inputs tied, {chained} flop outputs on a scan path"
                + (f", {len(used)} used by an ECO left out" if used else "")
                + (f"; {len(problems)} pins wrong: {'; '.join(problems[:4])}" if problems else ", other outputs open"))


def nearest(points, centres):
    """Manhattan distance from each point of a row, in ascending order, to the
    nearest centre, each centre given as (x, distance from the row)."""
    order = sorted(centres)
    distances = []
    best = float("inf")
    k = 0
    for point in points:
        while k < len(order) and order[k][0] <= point:
            best = min(best, order[k][1] - order[k][0])
            k += 1
        distances.append(point + best)
    best = float("inf")
    k = len(order) - 1
    for i in range(len(points) - 1, -1, -1):
        while k >= 0 and order[k][0] >= points[i]:
            best = min(best, order[k][0] + order[k][1])
            k -= 1
        distances[i] = min(distances[i], best - points[i])
    return distances


def check_spare_reach(report, design, masters, clusters, settings):
    row_height = float(settings.get("row_height", "0.27"))
    halo = float(settings.get("macro_halo", "0").split()[0])
    centres = {}
    for number, roles in clusters.items():
        boxes = [outline(design.components[name], masters[design.components[name]["master"]])
                 for name in roles.values()]
        centres[f"c{number}"] = ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                                 (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2)
    if not centres or not design.rows:
        report.item("spare_reach", False, f"{len(centres)} clusters, {len(design.rows)} rows: nothing to measure")
        return

    # Macros and partitions with their halo, where no cell can stand
    blocked = []
    for component in design.components.values():
        master = masters[component["master"]]
        if master.kind.startswith("BLOCK") and component["status"] != "UNPLACED":
            box = outline(component, master)
            blocked.append((box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo))

    worst = (-1.0, 0.0, 0.0)
    points = 0
    for _, x, y, count, step in design.rows:
        left = x / design.dbu
        right = (x + count * step) / design.dbu
        bottom = y / design.dbu
        middle = bottom + row_height / 2
        spans = [(b[0], b[2]) for b in blocked if b[1] < bottom + row_height - 1e-6 and b[3] > bottom + 1e-6]
        samples = int((right - left) / SPARE_SAMPLE_UM + 1e-9)
        xs = [left + k * SPARE_SAMPLE_UM for k in range(samples + 1)]
        if xs[-1] < right - 1e-6:
            xs.append(right)
        xs = [p for p in xs if not any(a < p < b for a, b in spans)]
        if not xs:
            continue
        points += len(xs)
        distances = nearest(xs, [(cx, abs(cy - middle)) for cx, cy in centres.values()])
        far = max(range(len(xs)), key=distances.__getitem__)
        if distances[far] > worst[0]:
            worst = (distances[far], xs[far], middle)

    distance, px, py = worst
    if not points:
        report.item("spare_reach", False, "no row point outside the macros and their halos")
        return
    closest = min(centres, key=lambda c: abs(centres[c][0] - px) + abs(centres[c][1] - py))
    report.item("spare_reach", distance <= SPARE_REACH_UM,
                f"worst {distance:.1f} um to a cluster centre at ({px:.1f}, {py:.2f}), nearest {closest}"
                f", limit {SPARE_REACH_UM:g} um ({points} row points at {SPARE_SAMPLE_UM:g} um)")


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
    parser.add_argument("level", choices=sorted(level + suffix for level in LEVELS for suffix in OUTLINES))
    parser.add_argument("--def", dest="def_file", help="default build/LEVEL/place.def")
    parser.add_argument("--lef", action="append", default=[], help="extra LEF, such as a partition's abstract")
    parser.add_argument("--settings", help="JSON of settings to use in place of the flow's Tcl")
    parser.add_argument("--used-spares", nargs="*", default=[], help="spares that an ECO has put to use")
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lef_dir = os.path.join(flow_home, "platforms", "asap7", "lef")
    masters = {}
    for name in sorted(os.listdir(lef_dir)):
        if name.endswith(".lef") and (name.startswith(("asap7sc7p5t_28", "fake"))):
            read_lef(os.path.join(lef_dir, name), masters)
    name = args.level
    suffix = next(s for s in sorted(OUTLINES, key=len, reverse=True) if name.endswith(s))
    args.level = name[:len(name) - len(suffix)] if suffix else name
    lefs = list(args.lef)
    if args.level == "rop_slice" and not lefs:
        lefs.append(f"build/rop_blend{suffix}/rop_blend.lef")
    for path in lefs:
        read_lef(path, masters)

    names = ["core_utilization", "utilization_band", "spare_cluster_range", "macro_halo", "min_routing_layer",
             "max_routing_layer", "row_height", "scan_chains", "scan_max_flops", "strip_registers", "west_strip",
             "aspect_ratio", "max_channel", "spine_width"]
    if args.settings:
        with open(args.settings) as handle:
            settings = {k: str(v) for k, v in json.load(handle).items()}
    else:
        settings = read_settings(name, names)
    missing = [key for key in ("core_utilization", "utilization_band", "spare_cluster_range", "scan_max_flops")
               if key not in settings]
    if missing:
        print(f"FAIL  settings       {name} sets no {' '.join(missing)}")
        return 1

    design = read_def(args.def_file or f"build/{name}/place.def")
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
    check_port_registers(report, design, masters, core, settings)
    if args.level == "rop_slice":
        check_top_outline(report, design, masters, settings)
    clusters = spare_clusters(design)
    check_spare_clusters(report, design, masters, settings, clusters)
    check_spare_reach(report, design, masters, clusters, settings)
    check_spare_nets(report, design, masters, clusters, args.used_spares)
    print(f"{'FLOORPLAN CHECK PASS' if not report.failed else 'FLOORPLAN CHECK FAIL'} {name}")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
