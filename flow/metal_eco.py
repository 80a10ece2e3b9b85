#!/usr/bin/env python3
"""Metal-only ECO from spare cells on a routed DEF: rewire, route, splice."""

import argparse
import csv
import json
import math
import re
import sys
import tomllib
from pathlib import Path

ROLES = {"NAND2": "nand", "NOR2": "nor", "INV": "inv", "AOI22": "aoi", "OAI22": "oai", "BUF": "buf", "FLOP": "flop"}
OUTPUT_PINS = {"Y", "QN", "H", "L"}
FIX_METALS = ["M1", "M2", "M3", "M4"]
FIX_CUTS = ["V1", "V2", "V3"]
ANCHOR_LAYERS = ["M2", "M3"]
ANCHOR_LENGTH = 144
ANCHOR_CLEARANCE = 150
REMNANT_PREFERENCE = 5000
ANCHOR_CHOICES = 6
WINDOW_MARGIN = 6000
SPARE = re.compile(r"spare_c(\d+)_([a-z]+)(?:_(\d+))?$")


def fail(message):
    print(f"metal eco: {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def escaped(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


# LEF: layer widths, via shapes, macro sizes and pin shapes

class Lef:
    def __init__(self, paths):
        self.width = {}
        self.kind = {}
        self.vias = {}
        self.macros = {}
        for path in paths:
            self.read(path)

    def read(self, path):
        lines = Path(path).read_text().splitlines()
        i = 0
        while i < len(lines):
            words = lines[i].split()
            if words[:1] == ["PROPERTYDEFINITIONS"]:
                while i < len(lines) and lines[i].split()[:2] != ["END", "PROPERTYDEFINITIONS"]:
                    i += 1
            elif len(words) == 2 and words[0] == "LAYER":
                name = words[1]
                i += 1
                while i < len(lines) and lines[i].split()[:2] != ["END", name]:
                    w = lines[i].replace(";", " ").split()
                    if w[:1] == ["TYPE"]:
                        self.kind[name] = w[1]
                    if w[:1] == ["WIDTH"] and name not in self.width:
                        self.width[name] = round(float(w[1]) * 1000)
                    i += 1
            elif len(words) >= 2 and words[0] == "VIA":
                name = words[1]
                shapes = []
                layer = None
                i += 1
                while i < len(lines) and lines[i].split()[:2] != ["END", name]:
                    w = lines[i].replace(";", " ").split()
                    if w[:1] == ["LAYER"]:
                        layer = w[1]
                    elif w[:1] == ["RECT"]:
                        shapes.append((layer, *[round(float(v) * 1000) for v in w[1:5]]))
                    i += 1
                self.vias[name] = shapes
            elif len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
                macro = {"size": (0, 0), "pins": {}}
                pin = None
                layer = None
                i += 1
                while i < len(lines) and lines[i].split()[:2] != ["END", name]:
                    w = lines[i].replace(";", " ").split()
                    if w[:1] == ["SIZE"]:
                        macro["size"] = (round(float(w[1]) * 1000), round(float(w[3]) * 1000))
                    elif w[:1] == ["PIN"]:
                        pin = w[1]
                        macro["pins"][pin] = []
                    elif w[:1] == ["OBS"]:
                        pin = None
                    elif w[:1] == ["LAYER"]:
                        layer = w[1]
                    elif w[:1] == ["RECT"] and pin is not None:
                        macro["pins"][pin].append((layer, *[round(float(v) * 1000) for v in w[1:5]]))
                    i += 1
                self.macros[name] = macro
            i += 1


def place_rect(rect, origin, orient, size):
    x1, y1, x2, y2 = rect
    width, height = size
    if orient in ("FS", "MX"):
        y1, y2 = height - y2, height - y1
    elif orient in ("S", "R180"):
        x1, x2, y1, y2 = width - x2, width - x1, height - y2, height - y1
    elif orient in ("FN", "MY"):
        x1, x2 = width - x2, width - x1
    elif orient != "N":
        fail(f"orientation {orient} is not handled")
    return (origin[0] + x1, origin[1] + y1, origin[0] + x2, origin[1] + y2)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


# DEF: sections kept as text, components and nets parsed

class Def:
    def __init__(self, path):
        self.lines = Path(path).read_text().splitlines()
        self.section = {}
        for i, line in enumerate(self.lines):
            word = line.split()[:1]
            if word and word[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS", "VIAS", "BLOCKAGES", "NONDEFAULTRULES"):
                self.section[word[0]] = [i]
            elif line.startswith("END ") and line.split()[1] in self.section:
                self.section[line.split()[1]].append(i)
        self.components = {}
        self.raw_names = {}
        start, end = self.section["COMPONENTS"]
        for line in self.lines[start + 1:end]:
            match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if not match:
                fail(f"cannot read the component line '{line.strip()}'")
            name = plain(match.group(1))
            self.components[name] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
            self.raw_names[name] = match.group(1)
        self.nets = {}
        self.order = []
        start, end = self.section["NETS"]
        block = []
        for line in self.lines[start + 1:end]:
            block.append(line)
            if line.rstrip().endswith(";"):
                net = Net(block)
                self.nets[net.name] = net
                self.order.append(net.name)
                block = []
        if block:
            fail("the NETS section ends inside a net")
        self.pin_net = {}
        for net in self.nets.values():
            for inst, pin in net.pins:
                self.pin_net[(inst, pin)] = net.name

    def text(self, name):
        start, end = self.section[name]
        return self.lines[start:end + 1]


class Net:
    def __init__(self, block):
        text = " ".join(line.strip() for line in block).rstrip(";").strip()
        match = re.match(r"- (\S+)(.*)", text)
        self.raw_name = match.group(1)
        self.name = plain(self.raw_name)
        rest = match.group(2)
        head, _, tail = rest.partition(" + ")
        self.pins = [(plain(a), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", head)]
        attributes = (" + " + tail) if tail else ""
        routed = attributes.find("+ ROUTED ")
        self.attributes = attributes[:routed].strip() if routed >= 0 else attributes.strip()
        self.elements = []
        if routed >= 0:
            body = attributes[routed + len("+ ROUTED "):]
            self.elements = [part.strip() for part in body.split(" NEW ")]
        self.block = block
        self.modified = False
        self.cut = []

    def write(self, raw_names):
        if not self.modified:
            return self.block
        lines = []
        pins = " ".join(f"( {raw_names.get(inst, escaped(inst)) if inst != 'PIN' else inst} {pin} )" for inst, pin in self.pins)
        lines.append(f"    - {self.raw_name} {pins} {self.attributes}".rstrip())
        for index, element in enumerate(self.elements):
            lines.append(("      + ROUTED " if index == 0 else "      NEW ") + element)
        lines[-1] += " ;"
        return lines


def element_shapes(element, lef, vias):
    """Layer rectangles of one routing element."""
    words = element.replace("(", " ( ").replace(")", " ) ").split()
    layer = words[0]
    index = 1
    while index < len(words) and words[index] != "(":
        index += 2 if words[index] in ("TAPERRULE", "STYLE", "MASK") else 1
    points = []
    shapes = []
    while index < len(words):
        if words[index] == "(":
            values = []
            index += 1
            while words[index] != ")":
                values.append(words[index])
                index += 1
            index += 1
            x = points[-1][0] if values[0] == "*" else int(values[0])
            y = points[-1][1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) > 2 else None
            points.append((x, y, extension))
        elif words[index] == "RECT":
            dx1, dy1, dx2, dy2 = (int(words[index + k]) for k in (2, 3, 4, 5))
            x, y = points[-1][:2]
            shapes.append((layer, x + dx1, y + dy1, x + dx2, y + dy2))
            index += 7
        else:
            via = words[index]
            definition = vias.get(via) or lef.vias.get(via)
            if definition is None:
                fail(f"via {via} has no definition")
            x, y = points[-1][:2]
            for via_layer, x1, y1, x2, y2 in definition:
                shapes.append((via_layer, x + x1, y + y1, x + x2, y + y2))
            index += 1
    half = lef.width.get(layer, 0) // 2
    for (x1, y1, e1), (x2, y2, e2) in zip(points, points[1:]):
        e1 = half if e1 is None else e1
        e2 = half if e2 is None else e2
        if y1 == y2:
            low, high = (x1, e1), (x2, e2)
            if x2 < x1:
                low, high = high, low
            shapes.append((layer, low[0] - low[1], y1 - half, high[0] + high[1], y1 + half))
        else:
            low, high = (y1, e1), (y2, e2)
            if y2 < y1:
                low, high = high, low
            shapes.append((layer, x1 - half, low[0] - low[1], x1 + half, high[0] + high[1]))
    return shapes, points, layer


def def_vias(design):
    """Generated vias of the DEF as rectangles (RECT form only)."""
    vias = {}
    if "VIAS" not in design.section:
        return vias
    start, end = design.section["VIAS"]
    text = " ".join(design.lines[start + 1:end])
    for entry in text.split(";"):
        match = re.match(r"\s*- (\S+)(.*)", entry)
        if not match:
            continue
        rects = re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", match.group(2))
        if rects:
            vias[match.group(1)] = [(layer, int(a), int(b), int(c), int(d)) for layer, a, b, c, d in rects]
        else:
            vias[match.group(1)] = generated_via(match.group(2))
    return vias


def generated_via(text):
    """Rectangles of a VIARULE via: cut array and enclosures."""
    values = dict(re.findall(r"\+ (CUTSIZE|LAYERS|CUTSPACING|ENCLOSURE|ROWCOL|ORIGIN|OFFSET)\s+([^+]*)", text))
    cut_x, cut_y = (int(v) for v in values["CUTSIZE"].split())
    bottom, cut, top = values["LAYERS"].split()
    space_x, space_y = (int(v) for v in values["CUTSPACING"].split())
    bottom_x, bottom_y, top_x, top_y = (int(v) for v in values["ENCLOSURE"].split())
    rows, columns = (int(v) for v in values.get("ROWCOL", "1 1").split())
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    shapes = [(bottom, -width // 2 - bottom_x, -height // 2 - bottom_y, width // 2 + bottom_x, height // 2 + bottom_y),
              (top, -width // 2 - top_x, -height // 2 - top_y, width // 2 + top_x, height // 2 + top_y)]
    for row in range(rows):
        for column in range(columns):
            x = -width // 2 + column * (cut_x + space_x)
            y = -height // 2 + row * (cut_y + space_y)
            shapes.append((cut, x, y, x + cut_x, y + cut_y))
    return shapes


# The fix: spares chosen by query, nets rewired, cuts at removed loads

def pin_shapes(design, lef, inst, pin):
    master, x, y, orient = design.components[inst]
    macro = lef.macros[master]
    return [(layer, *place_rect(rect, (x, y), orient, macro["size"])) for layer, *rect in macro["pins"][pin]]


def instance_center(design, lef, inst):
    master, x, y, orient = design.components[inst]
    width, height = lef.macros[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x + width / 2, y + height / 2)


def find_driver(design, reference):
    inst, pin = reference.rsplit("/", 1)
    net = design.pin_net.get((inst, pin))
    if net is None:
        fail(f"the driver {reference} is on no net")
    return net


def free_spares(design):
    spares = {}
    by_instance = {}
    for (inst, pin), net in design.pin_net.items():
        by_instance.setdefault(inst, {})[pin] = net
    for name in design.components:
        match = SPARE.match(name)
        if not match:
            continue
        cluster, role = match.group(1), match.group(2)
        if role == "tie":
            continue
        tie = f"spare_c{cluster}_low"
        master = design.components[name][0]
        connections = by_instance.get(name, {})
        if role == "flop":
            free = connections.get("D") == tie
        else:
            free = all(net == tie for pin, net in connections.items() if pin not in OUTPUT_PINS) and \
                not any(pin in OUTPUT_PINS for pin in connections)
        if free:
            spares.setdefault(role, []).append(name)
    return spares




def element_ends(element, lef, vias):
    """Points where an element meets others: (layer, x, y)."""
    _, points, layer = element_shapes(element, lef, vias)
    last = element.split()[-1]
    definition = vias.get(last) or lef.vias.get(last)
    ends = [(layer, p[0], p[1]) for p in points]
    if definition:
        x, y = points[-1][:2]
        metals = sorted({shape[0] for shape in definition if lef.kind.get(shape[0]) == "ROUTING"})
        ends += [(metal, x, y) for metal in metals if metal != layer]
    return ends


def prune_branch(kept, removed, lef, vias, layers, pins):
    """Drop the wiring left dangling by a cut, point by point, within layers."""
    info = {}
    for element in kept + removed:
        shapes, points, layer = element_shapes(element, lef, vias)
        patch = "RECT" in element.split()
        info[element] = (shapes, [p[:2] for p in points], layer, patch, element_ends(element, lef, vias))

    def holds(element, layer, x, y):
        shapes, points, own, patch, ends = info[element]
        if patch:
            return False
        if (layer, x, y) in ends:
            return True
        if layer != own or len(points) < 2:
            return False
        return any(min(a[0], b[0]) <= x <= max(a[0], b[0]) and min(a[1], b[1]) <= y <= max(a[1], b[1])
                   for a, b in zip(points, points[1:]))

    def junction(element, point):
        own = info[element][4]
        return any(end not in own and holds(element, *end) for other in kept if other is not element for end in info[other][4])

    def on_pin(element):
        return any(s[0] == p[0] and touches(s[1:], p[1:]) for s in info[element][0] for p in pins)

    pruned = []
    frontier = {end for element in removed for end in info[element][4]}
    while frontier:
        point = frontier.pop()
        found = [e for e in kept if holds(e, *point)]
        if len(found) != 1:
            continue
        element = found[0]
        if on_pin(element) or junction(element, point) or any(s[0] not in layers for s in info[element][0]):
            continue
        # Wire that holds up a frozen via keeps its area
        beyond = [e for end in info[element][4] if end != point for e in kept if e is not element and holds(e, *end)]
        if any(any(s[0] not in layers for s in info[e][0]) for e in beyond):
            continue
        kept.remove(element)
        pruned.append(element)
        frontier.update(end for end in info[element][4] if end != point)
    for element in list(kept):
        if info[element][3]:
            origin = info[element][1][0]
            if not any(holds(e, info[element][2], *origin) for e in kept):
                kept.remove(element)
                pruned.append(element)
    gone = pruned + removed
    stops = [e for e in kept if any(s[0] == r[0] and touches(s[1:], r[1:]) for s in info[e][0] for g in gone for r in info[g][0])]
    return kept, pruned, stops


def cut_load(net, design, lef, vias, inst, pin, keep_m3=False):
    """Drop the lowest wiring of a net at a load's pin: what lands on its shapes."""
    pin_rects = pin_shapes(design, lef, inst, pin)
    kept = []
    removed = []
    for element in net.elements:
        shapes, _, layer = element_shapes(element, lef, vias)
        own = [s for s in shapes if s[0] == layer]
        if any(overlaps(s[1:], p[1:]) for s in own for p in pin_rects if p[0] == layer):
            removed.append(element)
        else:
            kept.append(element)
    if not removed:
        fail(f"no wiring of {net.name} lands on {inst}/{pin}")
    on_pin = list(removed)
    pins = [shape for other, other_pin in net.pins if other != "PIN" and (other, other_pin) != (inst, pin)
            for shape in pin_shapes(design, lef, other, other_pin)]
    allowed = tuple(FIX_METALS + FIX_CUTS)
    kept, pruned, stops = prune_branch(kept, removed, lef, vias, allowed, pins)
    removed += pruned
    net.remnants = getattr(net, "remnants", []) + stops
    net.elements = kept
    net.modified = True
    net.cut.append((inst, pin, removed))
    # What served only this pin moves with it, short of where it met the rest
    left = [s for element in stops for s in element_shapes(element, lef, vias)[0]]
    return [element for element in removed
            if not any(s[0] == r[0] and touches(s[1:], r[1:]) for s in element_shapes(element, lef, vias)[0] for r in left)]


def prepare(args):
    lef = Lef(args.lef)
    design = Def(args.def_file)
    vias = def_vias(design)
    delta = tomllib.loads(Path(args.delta).read_text())
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Taps of the 1.3 netlist
    roles = {}
    for role, tap in delta["taps"].items():
        by_driver = find_driver(design, tap["driver"]) if "driver" in tap else None
        if "net" in tap and tap["net"] not in design.nets:
            fail(f"tap {role}: net {tap['net']} is not in the start")
        if "net" in tap and by_driver is not None and by_driver != tap["net"]:
            fail(f"tap {role}: {tap['driver']} drives {by_driver}, not {tap['net']}")
        roles[role] = tap.get("net", by_driver)

    for move in delta["move"]:
        for reference in move["pins"]:
            inst, pin = reference.rsplit("/", 1)
            if design.pin_net.get((inst, pin)) != roles[move["from"]]:
                fail(f"{reference} is not on {move['from']} ({roles[move['from']]})")

    # Reference points: where the moved pins and the taps' nearest pins are
    moved_points = [instance_center(design, lef, ref.rsplit("/", 1)[0]) for move in delta["move"] for ref in move["pins"]]
    center = (sum(p[0] for p in moved_points) / len(moved_points), sum(p[1] for p in moved_points) / len(moved_points))
    known = {}
    for role, net in roles.items():
        points = [instance_center(design, lef, inst) for inst, pin in design.nets[net].pins if inst in design.components]
        known[role] = min(points, key=lambda p: math.dist(p, center))
    for move in delta["move"]:
        points = [instance_center(design, lef, ref.rsplit("/", 1)[0]) for ref in move["pins"]]
        known[move["to"]] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    # Spares by query, nearest to the nets each gate joins
    spares = free_spares(design)
    used = []
    for gate in delta["gate"]:
        role = ROLES[gate["cell"]]
        points = [known[net] for net in gate["pins"].values() if net in known]
        if not points:
            fail(f"gate {gate['name']} joins no placed net; order the gates so that one is known")
        target = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        candidates = spares.get(role, [])
        if not candidates:
            fail(f"no free spare {role} left for {gate['name']}")
        spare = min(candidates, key=lambda name: (math.dist(instance_center(design, lef, name), target), name))
        candidates.remove(spare)
        used.append((gate, spare, target))
        here = instance_center(design, lef, spare)
        for net in gate["pins"].values():
            known.setdefault(net, here)
        if role == "flop":
            for pin, net in gate["pins"].items():
                if pin in OUTPUT_PINS:
                    roles[net] = design.pin_net[(spare, pin)]

    # Rewire: inputs off their ties, outputs onto new nets, moved loads across.
    # A net that also gets a tap keeps its wiring from M3 up, where the tap lands.
    tapped = {roles[name] for gate, _, _ in used for pin, name in gate["pins"].items()
              if pin not in OUTPUT_PINS and name in roles}
    seeds = {}
    new_nets = {}
    taps = {}
    for gate, spare, _ in used:
        for pin, name in gate["pins"].items():
            current = design.pin_net.get((spare, pin))
            if pin in OUTPUT_PINS:
                if name in roles:
                    if current != roles[name]:
                        fail(f"{spare}/{pin} drives {current}, not {name}")
                    continue
                if current is not None:
                    fail(f"{spare}/{pin} already drives {current}")
                new_nets.setdefault(name, []).insert(0, (spare, pin))
                continue
            access = []
            if current is not None:
                tie = design.nets[current]
                tie.pins.remove((spare, pin))
                tie.modified = True
                access = cut_load(tie, design, lef, vias, spare, pin)
            if name in roles:
                taps.setdefault(roles[name], []).append((spare, pin))
                seeds.setdefault(roles[name], []).extend(access)
            else:
                new_nets.setdefault(name, []).append((spare, pin))
                seeds.setdefault(name, []).extend(access)
    for move in delta["move"]:
        source = design.nets[roles[move["from"]]]
        for reference in move["pins"]:
            inst, pin = reference.rsplit("/", 1)
            source.pins.remove((inst, pin))
            source.modified = True
            access = cut_load(source, design, lef, vias, inst, pin, source.name in tapped)
            new_nets.setdefault(move["to"], []).append((inst, pin))
            seeds.setdefault(move["to"], []).extend(access)
    for name, pins in new_nets.items():
        drivers = [p for p in pins if p[1] in OUTPUT_PINS]
        if len(drivers) != 1:
            fail(f"new net {name} has {len(drivers)} drivers")

    # Anchors: a piece of an M2 or M3 segment of each tapped net, near its new loads
    anchors = {}
    for net_name, loads in taps.items():
        net = design.nets[net_name]
        points = [instance_center(design, lef, inst) for inst, _ in loads]
        target = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        anchor = find_anchor(net, lef, vias, target)
        if anchor is None:
            fail(f"{net_name} has no M2 or M3 segment for a tap")
        anchors[net_name] = anchor

    # Layers at every tap and cut; a need above M4 stops the stage
    report = ["# touched nets of the start: layers at taps and cuts, written by flow/metal_eco.py"]
    for net_name, choices in sorted(anchors.items()):
        anchor = choices[0]
        report.append(f"tap {net_name} at {anchor['layer']} ({anchor['rect'][0] / 1000:.3f}, {anchor['rect'][1] / 1000:.3f}) "
                      f"distance {anchor['distance'] / 1000:.2f} um, loads {' '.join(f'{i}/{p}' for i, p in taps[net_name])}")
    for net in design.nets.values():
        for inst, pin, removed in net.cut:
            layers = sorted({element.split()[0] for element in removed} | {shape[0] for element in removed for shape in element_shapes(element, lef, vias)[0]})
            report.append(f"cut {net.name} at {inst}/{pin}: {' '.join(layers)}")
            if set(layers) - set(FIX_METALS + FIX_CUTS):
                Path(out / "layers.rpt").write_text("\n".join(report) + "\n")
                fail(f"the cut of {net.name} at {inst}/{pin} needs {' '.join(layers)}")
    for net_name, choices in anchors.items():
        if any(anchor["layer"] not in FIX_METALS for anchor in choices):
            fail(f"the tap of {net_name} needs {anchor['layer']}")
    (out / "layers.rpt").write_text("\n".join(report) + "\n")

    # Table of the spares used
    with open(out / "spares_used.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["gate", "function", "spare", "master", "x_um", "y_um", "connections"])
        for gate, spare, _ in used:
            master, x, y, _ = design.components[spare]
            connections = " ".join(f"{pin}={roles.get(net, net)}" for pin, net in gate["pins"].items())
            writer.writerow([gate["name"], gate["cell"], spare, master, f"{x / 1000:.3f}", f"{y / 1000:.3f}", connections])
        for move in delta["move"]:
            for reference in move["pins"]:
                writer.writerow([f"move:{move['to']}", "pin", reference, "", "", "", f"{roles[move['from']]}->{move['to']}"])

    # Patched start: new connectivity, cuts, no new wiring yet
    for name, pins in new_nets.items():
        net = Net([f"- {name} + USE SIGNAL ;"])
        net.pins = pins
        net.elements = seeds.get(name, [])
        net.modified = True
        design.nets[name] = net
        design.order.append(name)
    for net_name, loads in taps.items():
        design.nets[net_name].pins.extend(loads)
        design.nets[net_name].modified = True
    write_def(design, out / "patched.def", design.order)

    # Routing in stages on the held layout: the new nets, then one tap at a time
    window = window_of(design, lef, new_nets, taps, anchors)
    (out / "eco.json").write_text(json.dumps({
        "new_nets": {name: pins for name, pins in new_nets.items()},
        "taps": {net: {"loads": loads, "anchors": [{"layer": a["layer"], "rect": a["rect"], "distance_um": round(a["distance"] / 1000, 2)} for a in anchors[net]],
                       "seed": seeds.get(net, [])} for net, loads in taps.items()},
        "stages": sorted(taps) + ["new"],
        "cuts": sorted({net.name for net in design.nets.values() if net.cut}),
        "window": window,
        "spares": [spare for _, spare, _ in used],
        "moved": [ref for move in delta["move"] for ref in move["pins"]]}, indent=2) + "\n")
    print(f"metal eco: {len(used)} spares, {len(new_nets)} new nets, {len(taps)} taps, "
          f"{sum(len(net.cut) for net in design.nets.values())} cuts, window {[round(v / 1000, 1) for v in window]} um")


def scratch(args):
    lef = Lef(args.lef)
    design = Def(args.work)
    vias = def_vias(design)
    eco = json.loads(Path(args.eco).read_text())
    if args.stage == "new":
        route = [(name, [tuple(p) for p in pins], design.nets[name].elements) for name, pins in eco["new_nets"].items()]
        anchor = None
    else:
        tap = eco["taps"][args.stage]
        route = [(f"{args.stage}__tap", [tuple(p) for p in tap["loads"]] + [("PIN", f"{args.stage}__anchor")], tap["seed"])]
        if args.choice >= len(tap["anchors"]):
            fail(f"tap {args.stage} has no anchor choice {args.choice}")
        anchor = (args.stage, tap["anchors"][args.choice]["layer"], tuple(tap["anchors"][args.choice]["rect"]))
        for inst, pin in tap["loads"]:
            design.nets[args.stage].pins.remove((inst, pin))
    write_scratch(design, lef, vias, args.out, route, anchor, tuple(eco["window"]))


def find_anchor(net, lef, vias, target):
    shapes_by_layer = {}
    candidates = []
    for element in net.elements:
        shapes, points, layer = element_shapes(element, lef, vias)
        for shape in shapes:
            shapes_by_layer.setdefault(shape[0], []).append(shape[1:])
    # The wiring left at a cut of the same net, from M3 down
    for element in getattr(net, "remnants", []):
        if element not in net.elements:
            continue
        shapes, points, layer = element_shapes(element, lef, vias)
        for shape in shapes:
            if shape[0] in ANCHOR_LAYERS:
                x, y = (shape[1] + shape[3]) / 2, (shape[2] + shape[4]) / 2
                candidates.append((math.dist((x, y), target) - REMNANT_PREFERENCE, shape[0], shape[1:], element))
    for element in net.elements:
        shapes, points, layer = element_shapes(element, lef, vias)
        if layer not in ANCHOR_LAYERS or len(points) != 2 or "RECT" in element or element.split()[-1].upper().startswith("VIA"):
            continue
        (x1, y1, _), (x2, y2, _) = points
        half = lef.width[layer] // 2
        horizontal = y1 == y2
        low, high = (min(x1, x2), max(x1, x2)) if horizontal else (min(y1, y2), max(y1, y2))
        if high - low < 36:
            continue
        length = min(ANCHOR_LENGTH, high - low)
        for center in range(low + length // 2, high - length // 2 + 1, 18):
            if horizontal:
                rect = (center - length // 2, y1 - half, center + length // 2, y1 + half)
            else:
                rect = (x1 - half, center - length // 2, x1 + half, center + length // 2)
            point = (center, y1) if horizontal else (x1, center)
            candidates.append((math.dist(point, target), layer, rect, element))
    choices = []
    for distance, layer, rect, element in sorted(candidates, key=lambda c: (c[0], c[2])):
        if all(choice["element"] != element for choice in choices):
            choices.append({"layer": layer, "rect": tuple(rect), "distance": max(distance, 0), "element": element})
    return choices[:ANCHOR_CHOICES] or None


def window_of(design, lef, new_nets, taps, anchors):
    xs, ys = [], []
    for pins in list(new_nets.values()) + list(taps.values()):
        for inst, _ in pins:
            x, y = instance_center(design, lef, inst)
            xs.append(x)
            ys.append(y)
    for choices in anchors.values():
        for anchor in choices:
            xs += [anchor["rect"][0], anchor["rect"][2]]
            ys += [anchor["rect"][1], anchor["rect"][3]]
    return (int(min(xs)) - WINDOW_MARGIN, int(min(ys)) - WINDOW_MARGIN, int(max(xs)) + WINDOW_MARGIN, int(max(ys)) + WINDOW_MARGIN)


def write_def(design, path, order):
    start, end = design.section["NETS"]
    with open(path, "w") as handle:
        for line in design.lines[:start]:
            handle.write(line + "\n")
        handle.write(f"NETS {len(order)} ;\n")
        for name in order:
            for line in design.nets[name].write(design.raw_names):
                handle.write(line + "\n")
        for line in design.lines[end:]:
            handle.write(line + "\n")


def header_lines(design):
    first = min(v[0] for v in design.section.values())
    return [line for line in design.lines[:first] if not line.startswith(("ROW ", "COMPONENTMASKSHIFT"))]


def write_scratch(design, lef, vias, path, route, anchor, window):
    wx1, wy1, wx2, wy2 = window
    routed = {name for name, _, _ in route}
    held = []
    # The tap's own wiring near its anchor is left out, not blocked: it is
    # the same net, and blocking it would ask spacing from itself
    clearance = None
    if anchor:
        x1, y1, x2, y2 = anchor[2]
        clearance = (x1 - ANCHOR_CLEARANCE, y1 - ANCHOR_CLEARANCE, x2 + ANCHOR_CLEARANCE, y2 + ANCHOR_CLEARANCE)
    for name in design.order:
        if name in routed or name in ("VDD", "VSS"):
            continue
        for element in design.nets[name].elements:
            shapes, _, _ = element_shapes(element, lef, vias)
            for layer, x1, y1, x2, y2 in shapes:
                if layer not in FIX_METALS + FIX_CUTS or not overlaps((x1, y1, x2, y2), window):
                    continue
                if anchor and name == anchor[0] and layer == anchor[1] and touches((x1, y1, x2, y2), clearance):
                    continue
                held.append((layer, x1, y1, x2, y2))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", "\n".join(design.lines[:200]))
    dx1, dy1, dx2, dy2 = (int(v) for v in die.groups())
    for layer in FIX_METALS:
        for rect in ((dx1, dy1, dx2, wy1), (dx1, wy2, dx2, dy2), (dx1, wy1, wx1, wy2), (wx2, wy1, dx2, wy2)):
            if rect[2] > rect[0] and rect[3] > rect[1]:
                held.append((layer, *rect))

    components = []
    for name, (master, x, y, orient) in design.components.items():
        width, height = lef.macros[master]["size"]
        if overlaps((x, y, x + width, y + height), window):
            components.append(f"    - {design.raw_names[name]} {master} + FIXED ( {x} {y} ) {orient} ;")

    with open(path, "w") as handle:
        for line in header_lines(design):
            handle.write(line + "\n")
        for section in ("VIAS", "NONDEFAULTRULES"):
            if section in design.section:
                for line in design.text(section):
                    handle.write(line + "\n")
        handle.write(f"COMPONENTS {len(components)} ;\n" + "\n".join(components) + "\nEND COMPONENTS\n")
        if anchor:
            net_name, layer, (x1, y1, x2, y2) = anchor
            cx, cy = (x1 + x2) // 2, (y1 + y2) // 2
            handle.write(f"PINS 1 ;\n    - {escaped(net_name)}__anchor + NET {escaped(net_name)}__tap + DIRECTION INPUT + USE SIGNAL\n"
                         f"      + LAYER {layer} ( {x1 - cx} {y1 - cy} ) ( {x2 - cx} {y2 - cy} ) + FIXED ( {cx} {cy} ) N ;\nEND PINS\n")
        handle.write(f"BLOCKAGES {len(held)} ;\n")
        for layer, x1, y1, x2, y2 in held:
            handle.write(f"    - LAYER {layer} RECT ( {x1} {y1} ) ( {x2} {y2} ) ;\n")
        handle.write("END BLOCKAGES\n")
        for line in design.text("SPECIALNETS"):
            handle.write(line + "\n")
        handle.write(f"NETS {len(route)} ;\n")
        for name, pins, wiring in route:
            text = " ".join(f"( {'PIN' if inst == 'PIN' else design.raw_names[inst]} {escaped(pin) if inst == 'PIN' else pin} )" for inst, pin in pins)
            routing = "".join(("\n      + ROUTED " if index == 0 else "\n      NEW ") + element for index, element in enumerate(wiring))
            handle.write(f"    - {escaped(name)} {text} + USE SIGNAL{routing} ;\n")
        handle.write("END NETS\nEND DESIGN\n")


# Splice the routed wiring into the patched start

def splice(args):
    lef = Lef(args.lef)
    work = Def(args.work)
    routed = Def(args.routed)
    eco = json.loads(Path(args.eco).read_text())
    if args.stage == "new":
        targets = [(name, name) for name in eco["new_nets"]]
    else:
        targets = [(f"{args.stage}__tap", args.stage)]
    count = 0
    for source, target in targets:
        wiring = routed.nets[source].elements
        if not wiring:
            fail(f"{source} was not routed")
        if args.stage == "new":
            work.nets[target].elements = wiring
        else:
            work.nets[target].elements += wiring
        work.nets[target].modified = True
        count += len(wiring)
        for element in wiring:
            last = element.split()[-1]
            if last.upper().startswith("VIA") and last not in lef.vias and last not in def_vias(work):
                fail(f"routed wiring of {source} uses the generated via {last}, which the splice does not carry")
    violations = Path(args.drc).read_text().count("violation type") if args.drc else 0
    if violations:
        fail(f"stage {args.stage} left {violations} router violations ({args.drc})")
    write_def(work, args.out, work.order)
    print(f"metal eco: stage {args.stage}: {count} wiring elements spliced")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare")
    first.add_argument("--def", dest="def_file", required=True)
    first.add_argument("--delta", required=True)
    second = commands.add_parser("scratch")
    second.add_argument("--work", required=True)
    second.add_argument("--stage", required=True)
    second.add_argument("--choice", type=int, default=0)
    third = commands.add_parser("splice")
    third.add_argument("--work", required=True)
    third.add_argument("--routed", required=True)
    third.add_argument("--stage", required=True)
    third.add_argument("--drc")
    for command in (first, second, third):
        command.add_argument("--lef", nargs="+", required=True)
        command.add_argument("--out", required=True)
        if command is not first:
            command.add_argument("--eco", required=True)
    args = parser.parse_args()
    {"prepare": prepare, "scratch": scratch, "splice": splice}[args.command](args)


if __name__ == "__main__":
    main()
