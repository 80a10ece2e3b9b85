"""Digest of a routed top's base layers, placements and taps, for a metal-only fix."""

import argparse
import base64
import hashlib
import json
import os
import re
import shlex
import sys
import time
import zlib

import klayout.db as db

FIX_LAYERS = {"M1", "M2", "M3", "M4", "V1", "V2", "V3"}
UPPER_LAYERS = {f"M{level}" for level in range(5, 10)} | {f"V{level}" for level in range(4, 10)} | {"Pad"}
FILLER_MASTER = re.compile(r"(FILLER|TAPCELL|DECAP)")
SPARE_NAME = re.compile(r"spare_c")
HASH_CHARS = 32
SHOW = 5


class Unreadable(Exception):
    pass


def digest(lines):
    hasher = hashlib.sha256()
    for line in lines:
        hasher.update(line.encode())
        hasher.update(b"\n")
    return hasher.hexdigest()[:HASH_CHARS]


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")


def group_of(name):
    base = name.split()[0]
    if base in FIX_LAYERS:
        return "metal_fix"
    if base in UPPER_LAYERS:
        return "upper"
    return "base"


# Fingerprints: a sorted set of three-byte hashes, packed and compressed.
# They only serve to name what differs; the full hash decides.

def fingerprint(record):
    return hashlib.sha256(record.encode()).digest()[:3]


def pack_prints(records):
    packed = b"".join(sorted({fingerprint(record) for record in records}))
    text = base64.b64encode(zlib.compress(packed, 9)).decode()
    return [text[start:start + 96] for start in range(0, len(text), 96)]


def unpack_prints(chunks):
    try:
        packed = zlib.decompress(base64.b64decode("".join(chunks)))
    except (ValueError, zlib.error) as error:
        raise Unreadable(f"digest fingerprints: {error}")
    return {packed[start:start + 3] for start in range(0, len(packed), 3)}


# Kit layer names

def kit_layer_names(layermap_path, lyt_path):
    names = {}
    for number, line in enumerate(read_text(layermap_path).splitlines(), 1):
        line = line.split("#")[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) != 4 or not fields[2].isdigit() or not fields[3].isdigit():
            raise Unreadable(f"{layermap_path}:{number}: unparsed line")
        names[(int(fields[2]), int(fields[3]))] = f"{fields[0]} {fields[1]}"
    for level in range(1, 10):
        for base in (f"M{level}", f"V{level}"):
            if f"{base} drawing" not in names.values():
                raise Unreadable(f"{layermap_path}: no {base} drawing")

    # The merge writes routing through the flow's own LEF/DEF map, so that map
    # must name every metal and via exactly as the kit does.
    match = re.search(r"<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>", read_text(lyt_path), re.S)
    if not match:
        raise Unreadable(f"{lyt_path}: no LEF/DEF layer map")
    flow_names = {}
    purposes = {"": "drawing", "PIN": "pin", "LABEL": "label"}
    for entry in re.findall(r"'([^']*)'", match.group(1)):
        entry_match = re.fullmatch(r"\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*", entry)
        if not entry_match:
            raise Unreadable(f"{lyt_path}: unparsed layer map entry {entry}")
        name, layer, datatype = entry_match.group(1), int(entry_match.group(2)), int(entry_match.group(3))
        flow_names[(layer, datatype)] = name
        base, _, suffix = name.partition(".")
        if not re.fullmatch(r"[MV][1-9]", base):
            continue
        expected = f"{base} {purposes.get(suffix, suffix.lower())}"
        if names.get((layer, datatype)) != expected:
            raise Unreadable(f"{lyt_path}: {name} is {layer}/{datatype}, which the kit calls {names.get((layer, datatype))}")
    return names, flow_names


# GDS: one hash per layer, built bottom-up over the hierarchy. A cell's hash
# on a layer covers its own shapes there and the placements of every child
# that has shapes on it, so a via added in the top changes only the via's
# layers, and no flattening is needed.

def shape_key(shape):
    if shape.is_box() or ((shape.is_polygon() or shape.is_simple_polygon()) and shape.polygon.is_box()):
        box = shape.bbox()
        return f"B{box.left},{box.bottom},{box.right},{box.top}"
    if shape.is_path():
        path = shape.path
        points = ";".join(f"{point.x},{point.y}" for point in path.each_point())
        return f"P{path.width},{path.bgn_ext},{path.end_ext},{int(path.round)}:{points}"
    if shape.is_polygon() or shape.is_simple_polygon():
        polygon = shape.polygon
        contours = []
        for contour in range(polygon.holes() + 1):
            points = [(point.x, point.y) for point in (polygon.each_point_hull() if contour == 0 else polygon.each_point_hole(contour - 1))]
            start = points.index(min(points))
            points = points[start:] + points[:start]
            contours.append(";".join(f"{x},{y}" for x, y in points))
        return "G" + "|".join([contours[0]] + sorted(contours[1:]))
    if shape.is_text():
        text = shape.text
        return f"T{text.string}@{text.trans.disp.x},{text.trans.disp.y},{text.trans.rot},{text.size}"
    if shape.is_edge():
        edge = shape.edge
        return f"E{edge.p1.x},{edge.p1.y},{edge.p2.x},{edge.p2.y}"
    raise Unreadable(f"shape of an unknown kind: {shape}")


def trans_key(transformation):
    return f"{transformation.angle:g},{int(transformation.is_mirror())},{transformation.mag:g},{transformation.disp.x},{transformation.disp.y}"


def read_gds(path, names, flow_names):
    if not os.path.isfile(path):
        raise Unreadable(f"{path}: no such file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Unreadable(f"{path}: {error}")
    tops = list(layout.top_cells())
    if len(tops) != 1:
        raise Unreadable(f"{path}: {len(tops)} top cells")
    top = tops[0]

    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[index] = (info.layer, info.datatype)

    order = list(top.called_cells()) + [top.cell_index()]
    order.sort(key=lambda index: layout.cell(index).hierarchy_levels())

    # Placements of each child in each parent, hashed once
    placements = {}
    empty = {}
    for cell_index in order:
        by_child = {}
        for instance in layout.cell(cell_index).each_inst():
            keys = by_child.setdefault(instance.cell_index, [])
            array = instance.cell_inst
            if array.is_regular_array():
                keys.extend(trans_key(each) for each in array.each_cplx_trans())
            else:
                keys.append(trans_key(instance.cplx_trans))
        placements[cell_index] = {child: (digest(sorted(keys)), len(keys)) for child, keys in by_child.items()}

    hashes = {}
    counts = {}
    for layer_index, layer in layers.items():
        for cell_index in order:
            cell = layout.cell(cell_index)
            own = [shape_key(shape) for shape in cell.shapes(layer_index).each()]
            children = []
            count = len(own)
            for child, (placement, instances) in placements[cell_index].items():
                child_hash = hashes.get((child, layer))
                if child_hash:
                    children.append(f"{child_hash} {placement}")
                    count += instances * counts[(child, layer)]
            if own or children:
                hashes[(cell_index, layer)] = digest(sorted(own) + ["-"] + sorted(children))
                counts[(cell_index, layer)] = count

    # Cells without shapes (the SRAM stand-ins) are seen by no layer, so
    # their placements get a hash of their own.
    has_shapes = {cell_index for cell_index, _ in hashes}
    empty_keys = []
    for cell_index in order:
        for child, (placement, instances) in placements[cell_index].items():
            if child not in has_shapes:
                empty_keys.append(f"{layout.cell(cell_index).name} {layout.cell(child).name} {placement}")
                empty[child] = empty.get(child, 0) + instances

    result = {"base": {}, "metal_fix": {}, "upper": {}}
    for layer in sorted(set(layers.values())):
        key = (top.cell_index(), layer)
        if key not in hashes:
            continue
        name = names.get(layer) or (f"{flow_names[layer]} (flow only)" if layer in flow_names else "unmapped")
        result[group_of(name)][f"{layer[0]}/{layer[1]}"] = {"name": name, "shapes": counts[key], "hash": hashes[key]}
    return {
        "top": top.name,
        "dbu": layout.dbu,
        "cells": len(order),
        "layers": result,
        "empty_cells": {"instances": sum(empty.values()), "hash": digest(sorted(empty_keys))},
    }


# DEF

def def_statements(path, sections, wanted_nets):
    """Yields (section, tokens) for every statement of the sections asked for."""
    if not os.path.isfile(path):
        raise Unreadable(f"{path}: no such file")
    section = None
    declared = {}
    found = {}
    statement = None
    keep = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            stripped = line.strip()
            if section is None:
                head = stripped.split()
                if head and head[0] in sections and len(head) >= 2 and head[1].isdigit():
                    section = head[0]
                    declared[section] = int(head[1])
                    found[section] = 0
                continue
            if stripped == f"END {section}":
                if statement is not None:
                    raise Unreadable(f"{path}:{number}: statement not closed before END {section}")
                section = None
                continue
            if statement is None:
                if not stripped:
                    continue
                if not stripped.startswith("- "):
                    raise Unreadable(f"{path}:{number}: unparsed line in {section}")
                found[section] += 1
                statement = []
                keep = section != "NETS" or stripped.split()[1] in wanted_nets
            if keep:
                statement.append(stripped)
            if stripped.endswith(";"):
                if keep:
                    yield section, " ".join(statement).replace("(", " ( ").replace(")", " ) ").split()
                statement = None
    if section is not None:
        raise Unreadable(f"{path}: file ends inside {section}")
    for section in sections:
        if section not in declared:
            raise Unreadable(f"{path}: no {section} section")
        if declared[section] != found[section]:
            raise Unreadable(f"{path}: {section} declares {declared[section]} statements and has {found[section]}")


def component_record(tokens):
    name, master = tokens[1], tokens[2]
    status, place = "UNPLACED", ""
    for position, token in enumerate(tokens):
        if token in ("PLACED", "FIXED", "COVER") and tokens[position - 1] == "+":
            if tokens[position + 1] != "(" or tokens[position + 4] != ")":
                raise Unreadable(f"component {name}: unparsed location")
            status = token
            place = f" {tokens[position + 2]} {tokens[position + 3]} {tokens[position + 5]}"
    return name, master, f"{name} {master} {status}{place}"


def lef_vias(tech_lef):
    vias = {}
    name = None
    for line in read_text(tech_lef).splitlines():
        fields = line.split()
        if len(fields) >= 2 and fields[0] == "VIA":
            name = fields[1]
            vias[name] = []
        elif name and len(fields) >= 2 and fields[0] == "LAYER":
            vias[name].append(fields[1])
        elif name and fields[:1] == ["END"]:
            name = None
    return vias


def def_via(tokens):
    layers = []
    for position, token in enumerate(tokens):
        if token == "LAYERS":
            layers.extend(tokens[position + 1:position + 4])
        elif token == "RECT":
            layers.append(tokens[position + 1])
    return layers


def net_wiring(tokens, vias):
    """Pins and per-layer wiring of one net statement."""
    name = tokens[1]
    pins = []
    wiring = {}
    position = 2
    while position < len(tokens) and tokens[position] == "(":
        end = tokens.index(")", position)
        pins.append("/".join(tokens[position + 1:end]))
        position = end + 1

    layer = None
    previous = None
    while position < len(tokens):
        token = tokens[position]
        if token in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
            layer = tokens[position + 1]
            previous = None
            position += 2
            continue
        if token in ("+", ";") or layer is None:
            layer = None if token == "+" else layer
            position += 1
            continue
        if token == "(":
            end = tokens.index(")", position)
            values = tokens[position + 1:end]
            if previous is not None:
                values = [old if new == "*" else new for new, old in zip(values, previous + ["0"])]
            if len(values) not in (2, 3) or "*" in values:
                raise Unreadable(f"net {name}: unparsed point")
            if previous is not None:
                ends = sorted([" ".join(previous), " ".join(values)])
                wiring.setdefault(layer, []).append(f"W {ends[0]} - {ends[1]}")
            previous = values
            position = end + 1
        elif token in ("TAPER",):
            position += 1
        elif token in ("TAPERRULE", "STYLE", "SHAPE", "MASK"):
            position += 2
        elif token == "VIRTUAL":
            end = tokens.index(")", position)
            previous = tokens[position + 2:end]
            position = end + 1
        elif token == "RECT":
            if previous is None:
                raise Unreadable(f"net {name}: RECT without a point")
            end = tokens.index(")", position)
            offsets = [int(value) for value in tokens[position + 2:end]]
            x, y = int(previous[0]), int(previous[1])
            wiring.setdefault(layer, []).append(f"R {x + offsets[0]} {y + offsets[1]} {x + offsets[2]} {y + offsets[3]}")
            position = end + 1
        else:
            if token not in vias or previous is None:
                raise Unreadable(f"net {name}: unknown via or keyword {token}")
            orient = ""
            if position + 1 < len(tokens) and tokens[position + 1] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                orient = " " + tokens[position + 1]
                position += 1
            cuts = [via_layer for via_layer in vias[token] if via_layer.startswith("V")]
            wiring.setdefault(cuts[0] if cuts else layer, []).append(f"V {token} {previous[0]} {previous[1]}{orient}")
            metals = [via_layer for via_layer in vias[token] if via_layer != layer and not via_layer.startswith("V")]
            if metals:
                layer = metals[0]
            position += 1
    return sorted(pins), wiring


def read_def(path, tap_nets, tech_lef):
    vias = lef_vias(tech_lef)
    placements, cells, spares = [], [], []
    rows = {}
    pins = []
    taps = {}
    for section, tokens in def_statements(path, ("VIAS", "COMPONENTS", "PINS", "NETS"), set(tap_nets)):
        if section == "VIAS":
            vias[tokens[1]] = def_via(tokens)
        elif section == "COMPONENTS":
            name, master, record = component_record(tokens)
            placements.append(record)
            if FILLER_MASTER.match(master):
                row = record.split()[-2] if len(record.split()) == 6 else "unplaced"
                rows.setdefault(row, []).append(record)
            else:
                cells.append(record)
            if SPARE_NAME.match(name):
                spares.append(record)
        elif section == "PINS":
            pins.append(" ".join(tokens))
        else:
            taps[tokens[1]] = net_wiring(tokens, vias)
    return {
        "placements": placements,
        "cells": cells,
        "rows": rows,
        "spares": sorted(spares),
        "pins": pins,
        "taps": taps,
    }


def tap_list(path):
    if not path:
        return []
    names = []
    for line in read_text(path).splitlines():
        line = line.split("#")[0].strip()
        if line:
            names.append(line)
    return names


def describe_def(found, tap_nets, strict=True):
    taps = []
    for net in tap_nets:
        if net not in found["taps"]:
            if strict:
                raise Unreadable(f"tap net {net} is not in the DEF")
            taps.append({"net": net, "pins": None, "wiring": {}})
            continue
        pins, wiring = found["taps"][net]
        taps.append({
            "net": net,
            "pins": pins,
            "wiring": {layer: {"items": len(items), "hash": digest(sorted(items))} for layer, items in sorted(wiring.items())},
        })
    return {
        "components": len(found["placements"]),
        "placements": digest(sorted(found["placements"])),
        "cell_prints": pack_prints(found["cells"]),
        "filler_rows": {row: digest(sorted(records))[:12] for row, records in sorted(found["rows"].items(), key=lambda item: (len(item[0]), item[0]))},
        "pins": len(found["pins"]),
        "pins_hash": digest(sorted(found["pins"])),
        "pin_prints": pack_prints(found["pins"]),
    }, found["spares"], taps


# Modes

def paths(args):
    flow = os.environ.get("FLOW_HOME")
    kit = os.environ.get("PDK_ROOT")
    layermap = args.layermap or (kit and f"{kit}/asap7/cdslib/asap7_TechLib_10/asap7_TechLib.layermap")
    lyt = args.lyt or (flow and f"{flow}/platforms/asap7/KLayout/asap7.lyt")
    tech_lef = args.tech_lef or (flow and f"{flow}/platforms/asap7/lef/asap7_tech_1x_201209.lef")
    if not (layermap and lyt and tech_lef):
        raise Unreadable("set PDK_ROOT and FLOW_HOME, or give --layermap, --lyt and --tech-lef")
    return layermap, lyt, tech_lef


def build(args, tap_nets):
    layermap, lyt, tech_lef = paths(args)
    names, flow_names = kit_layer_names(layermap, lyt)
    gds = read_gds(args.gds, names, flow_names) if args.gds else None
    found = read_def(args.def_file, tap_nets, tech_lef) if args.def_file else None
    return gds, found


def record(args):
    tap_nets = tap_list(args.taps)
    gds, found = build(args, tap_nets)
    placements, spares, taps = describe_def(found, tap_nets)
    command = ["$PYTHON_EXE", "flow/base_digest.py"] + sys.argv[1:]
    result = {
        "generator": {"script": "flow/base_digest.py", "command": " ".join(shlex.quote(word) if not word.startswith("$") else word for word in command)},
        "design": gds["top"],
        "gds": gds,
        "def": placements,
        "spares": spares,
        "taps": taps,
    }
    with open(args.out, "w") as handle:
        json.dump(result, handle, indent=1)
        handle.write("\n")
    layer_count = sum(len(group) for group in gds["layers"].values())
    print(f"{args.out}: {layer_count} layers, {placements['components']} components, {placements['pins']} pins, {len(spares)} spares, {len(taps)} tap nets")
    return 0


def load_digest(path):
    try:
        saved = json.loads(read_text(path))
        for key in ("gds", "def", "spares", "taps"):
            saved[key]
    except (ValueError, KeyError, TypeError) as error:
        raise Unreadable(f"{path}: not a digest ({error})")
    return saved


def compare_layers(saved, gds):
    """Yields (group, layer, name, message) for every layer that differs."""
    old = {layer: (group, entry) for group, entries in saved["layers"].items() for layer, entry in entries.items()}
    new = {layer: (group, entry) for group, entries in gds["layers"].items() for layer, entry in entries.items()}
    for layer in sorted(set(old) | set(new), key=lambda text: tuple(int(part) for part in text.split("/"))):
        if layer not in new:
            group, entry = old[layer]
            yield group, layer, entry["name"], f"missing, {entry['shapes']} shapes in the digest"
        elif layer not in old:
            group, entry = new[layer]
            yield group, layer, entry["name"], f"new, {entry['shapes']} shapes"
        elif old[layer][1]["hash"] != new[layer][1]["hash"]:
            group, entry = old[layer]
            yield group, layer, entry["name"], f"differs, {entry['shapes']} shapes in the digest, {new[layer][1]['shapes']} now"


def unmatched(records, chunks):
    known = unpack_prints(chunks)
    return [record for record in records if fingerprint(record) not in known]


def compare(args):
    saved = load_digest(args.digest)
    tap_nets = [tap["net"] for tap in saved["taps"]]
    if args.taps and sorted(tap_list(args.taps)) != sorted(tap_nets):
        raise Unreadable(f"{args.taps} lists other tap nets than the digest")
    gds, found = build(args, tap_nets)
    placements, spares, taps = describe_def(found, tap_nets, strict=False)
    failures = 0
    notes = 0

    def report(disallowed, message):
        nonlocal failures, notes
        if disallowed:
            failures += 1
            print(f"DIFF {message}")
        else:
            notes += 1
            print(f"DIFF allowed: {message}")

    # Layers
    for group, layer, name, message in compare_layers(saved["gds"], gds):
        is_fix = group == "metal_fix"
        report(not (is_fix and args.allow_metal), f"layer {name} {layer} [{group}]: {message}" + (", allowed only with --allow-metal" if is_fix and not args.allow_metal else ""))
    if saved["gds"]["dbu"] != gds["dbu"] or saved["gds"]["top"] != gds["top"]:
        report(True, f"gds: top {gds['top']} at {gds['dbu']} um, digest {saved['gds']['top']} at {saved['gds']['dbu']} um")
    if saved["gds"]["empty_cells"] != gds["empty_cells"]:
        report(True, f"gds: placements of empty cells differ ({saved['gds']['empty_cells']['instances']} in the digest, {gds['empty_cells']['instances']} now)")

    # Placements
    old = saved["def"]
    if old["placements"] != placements["placements"]:
        changed = unmatched(found["cells"], old["cell_prints"])
        gone = len(unpack_prints(old["cell_prints"]) - {fingerprint(record) for record in found["cells"]})
        rows = [row for row, value in placements["filler_rows"].items() if old["filler_rows"].get(row) != value]
        rows += [row for row in old["filler_rows"] if row not in placements["filler_rows"]]
        named = ", ".join(record for record in changed[:SHOW])
        more = f" and {len(changed) - SHOW} more" if len(changed) > SHOW else ""
        report(True, f"placements: {old['components']} components in the digest, {placements['components']} now. "
               f"Cells moved, changed or added: {len(changed)}{' (' + named + more + ')' if changed else ''}. "
               f"Cell records of the digest not found: {gone}. Filler or tap rows differing: {len(rows)}"
               + (f" (y = {', '.join(rows[:SHOW])})" if rows else ""))

    # Pins
    if old["pins_hash"] != placements["pins_hash"]:
        changed = [record.split()[1] for record in unmatched(found["pins"], old["pin_prints"])]
        report(True, f"pins: {old['pins']} in the digest, {placements['pins']} now; changed or added: {', '.join(changed[:SHOW]) or 'none'}"
               + (f" and {len(changed) - SHOW} more" if len(changed) > SHOW else ""))

    # Spares
    if saved["spares"] != spares:
        lost = sorted(set(saved["spares"]) - set(spares))
        extra = sorted(set(spares) - set(saved["spares"]))
        report(True, f"spares: {len(saved['spares'])} in the digest, {len(spares)} now; digest only: {'; '.join(lost[:SHOW]) or 'none'}; now only: {'; '.join(extra[:SHOW]) or 'none'}")

    # Tap nets
    for old_tap, new_tap in zip(saved["taps"], taps):
        net = old_tap["net"]
        if new_tap["pins"] is None:
            report(True, f"tap net {net}: not in the DEF")
            continue
        if old_tap["pins"] != new_tap["pins"]:
            lost = sorted(set(old_tap["pins"]) - set(new_tap["pins"]))
            extra = sorted(set(new_tap["pins"]) - set(old_tap["pins"]))
            report(True, f"tap net {net}: pins removed {', '.join(lost) or 'none'}; pins added {', '.join(extra) or 'none'}")
        for layer in sorted(set(old_tap["wiring"]) | set(new_tap["wiring"])):
            before = old_tap["wiring"].get(layer, {"items": 0, "hash": ""})
            after = new_tap["wiring"].get(layer, {"items": 0, "hash": ""})
            if before != after:
                report(not args.allow_metal, f"tap net {net} wiring on {layer}: {before['items']} items in the digest, {after['items']} now"
                       + ("" if args.allow_metal else ", allowed only with --allow-metal"))

    verdict = "FAIL" if failures else "PASS"
    print(f"compare {args.digest}: {failures} differences not allowed, {notes} allowed: {verdict}")
    return 1 if failures else 0


def masks(args):
    saved = load_digest(args.digest)
    args.def_file = None
    gds, _ = build(args, [])
    differing = {layer: message for _, layer, _, message in compare_layers(saved["gds"], gds)}
    rows = []
    for source in (saved["gds"]["layers"], gds["layers"]):
        for group, entries in source.items():
            for layer, entry in entries.items():
                rows.append((layer, entry["name"], group))
    rows = sorted(set(rows), key=lambda row: tuple(int(part) for part in row[0].split("/")))
    print(f"{'layer':<8} {'name':<20} {'group':<10} status")
    changed_masks = []
    outside = 0
    for layer, name, group in rows:
        status = differing.get(layer, "unchanged")
        print(f"{layer:<8} {name:<20} {group:<10} {status}")
        if layer in differing:
            mask = name.split()[0]
            if mask not in changed_masks:
                changed_masks.append(mask)
            outside += group != "metal_fix"
    print(f"changed masks: {', '.join(changed_masks) or 'none'}")
    if outside:
        print(f"error: {outside} layers outside M1 to M4 and V1 to V3 changed")
    return 1 if outside else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    modes = parser.add_subparsers(dest="mode", required=True)
    for mode in ("record", "compare", "masks"):
        sub = modes.add_parser(mode)
        sub.add_argument("--gds", required=True)
        if mode != "masks":
            sub.add_argument("--def", dest="def_file", required=True)
            sub.add_argument("--taps", help="tap nets, one a line")
        if mode == "record":
            sub.add_argument("--out", required=True)
        else:
            sub.add_argument("--digest", required=True)
        if mode == "compare":
            sub.add_argument("--allow-metal", action="store_true", help="allow M1 to M4, V1 to V3 and tap-net wiring to differ")
        sub.add_argument("--layermap", help="the kit's stream layer map")
        sub.add_argument("--lyt", help="the flow's KLayout technology")
        sub.add_argument("--tech-lef")
    args = parser.parse_args()

    start = time.time()
    try:
        status = {"record": record, "compare": compare, "masks": masks}[args.mode](args)
    except Unreadable as error:
        print(f"error: {error}")
        return 2
    except (ValueError, IndexError, KeyError, TypeError) as error:
        print(f"error: input not understood ({type(error).__name__}: {error})")
        return 2
    print(f"{args.mode}: {time.time() - start:.1f} s")
    return status


if __name__ == "__main__":
    sys.exit(main())
