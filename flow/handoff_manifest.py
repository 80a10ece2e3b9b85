#!/usr/bin/env python3
"""MANIFEST and README of the hand-off folder: checksums, origin, sign-off coverage, contents."""

import argparse
import csv
import datetime
import glob
import hashlib
import json
import os
import re
import subprocess
import sys


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout.rstrip()


def lef_summary(path):
    """Outline, signal pins by edge and layer, power pin layers and obstructed layers."""
    width = height = None
    pins = {}
    pin = None
    obstructed = []
    in_obs = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                width, height = float(words[1]), float(words[3])
            elif words[0] == "PIN":
                pin = pins.setdefault(words[1], {"layers": set(), "rects": []})
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "LAYER" and in_obs:
                obstructed.append(words[1])
            elif words[0] == "LAYER" and pin is not None:
                pin["layers"].add(words[1])
            elif words[0] == "RECT" and pin is not None:
                pin["rects"].append([float(value) for value in words[1:5]])
            elif words == ["OBS"]:
                in_obs, pin = True, None
            elif words[0] == "END" and len(words) > 1 and pin is not None:
                pin = None
    edges = {}
    power = {}
    for name, pin in pins.items():
        if pin.get("use") in ("POWER", "GROUND"):
            power[name] = sorted(pin["layers"])
            continue
        x0, y0, x1, y1 = pin["rects"][0]
        edge = ("west" if x0 <= 0.001 else "east" if x1 >= width - 0.001
                else "south" if y0 <= 0.001 else "north" if y1 >= height - 0.001 else "inside")
        key = (edge, "/".join(sorted(pin["layers"])))
        edges[key] = edges.get(key, 0) + 1
    return width, height, edges, power, obstructed


def liberty_corner(path):
    found = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(library|nom_voltage|nom_temperature)\s*[(:]\s*([\w.]+)", line)
            if match:
                found.setdefault(match[1], match[2])
            if len(found) == 3:
                break
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--source", nargs="+", default=[], metavar="FILE=SOURCE",
                        help="hand-off file and the build file it was copied or made from")
    parser.add_argument("--reports", nargs="+", default=["build/signoff/*/report.json"])
    parser.add_argument("--run", default="", help="run name of this hand-off")
    parser.add_argument("--builds", nargs="+", default=["rop_blend", "rop_slice"],
                        help="build folders whose final databases the files come from")
    args = parser.parse_args()

    sources = dict(item.split("=", 1) for item in args.source)
    files = sorted(os.path.relpath(os.path.join(root, name), args.folder)
                   for root, _, names in os.walk(args.folder) for name in names
                   if name not in ("MANIFEST", "README.rst"))
    for name in sources:
        if name not in files:
            print(f"FAIL  manifest: {name} is not in {args.folder}")
            return 1
    digests = {name: digest(os.path.join(args.folder, name)) for name in files}
    source_digests = {path: digest(path) for path in set(sources.values()) if os.path.isfile(path)}
    by_source = {path: name for name, path in sources.items()}

    commit = git("rev-parse", "HEAD")
    changed = [line[3:] for line in git("status", "--porcelain", "--untracked-files=no").splitlines()]

    lines = ["# rop_slice hand-off", f"commit {commit}{' dirty' if changed else ''}"]
    lines += [f"modified {path}" for path in changed]
    if args.run:
        lines.append(f"run {args.run}")
    lines.append(f"written {datetime.datetime.now(datetime.timezone.utc).strftime('%Y-%m-%d %H:%M:%S UTC')}")
    lines.append("parasitics: the kit has one RC set, so each SPEF holds the same extraction for every corner")
    lines += ["", "# sha256 file (made from)"]
    for name in files:
        origin = f"  ({sources[name]})" if name in sources else ""
        lines.append(f"{digests[name]}  {name}{origin}")

    # Builds the files came from, by their databases and stage stamps
    lines += ["", "# builds"]
    for level in args.builds:
        database = f"build/{level}/final.odb"
        if not os.path.isfile(database):
            print(f"FAIL  manifest: missing {database}")
            return 2
        stamp_file = f"build/{level}/finish.stamp"
        if os.path.isfile(stamp_file):
            with open(stamp_file) as handle:
                inputs = f"finish inputs {handle.read().split()[0][:16]}"
        else:
            inputs = f"ECO cells {digest(f'build/{level}/eco_cells.tcl')[:16]}"
        made = datetime.datetime.fromtimestamp(os.path.getmtime(database), datetime.timezone.utc)
        lines.append(f"{level}: final.odb {digest(database)} written {made.strftime('%Y-%m-%d %H:%M:%S UTC')}, "
                     f"{inputs}")

    # Sign-off runs and whether they cover exactly these files
    lines += ["", "# sign-off reports"]
    reports = sorted({path for pattern in args.reports for path in glob.glob(pattern)})
    if not reports:
        lines.append(f"none found at {' '.join(args.reports)}")
    for path in reports:
        try:
            with open(path) as handle:
                report = json.load(handle)
            inputs = report["inputs"]
        except (OSError, ValueError, KeyError) as error:
            print(f"FAIL  manifest: unreadable sign-off report {path}: {error}")
            return 1
        kind = " (early)" if report.get("early") else ""
        lines.append(f"{path}: {report.get('verdict', 'no verdict')}{kind}, {report.get('name', '?')}")
        named = [name for name in inputs if name.endswith(".gds")]
        if not named:
            lines.append("  names no GDS")
        covered = bool(named)
        for name in sorted(inputs):
            if not (name.endswith(".gds") or name in by_source):
                continue
            now = source_digests.get(name) or (digest(name) if os.path.isfile(name) else None)
            same = now == inputs[name]
            covered = covered and same
            role = f", the source of {by_source[name]}" if name in by_source else ""
            lines.append(f"  {name} {inputs[name][:16]}: {'unchanged' if same else 'changed'} since that run{role}")
        lines.append(f"  covers these files: {'yes' if covered else 'no'}")

    with open(os.path.join(args.folder, "MANIFEST"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    readme = readme_text(args.folder, commit, changed, args.run)
    with open(os.path.join(args.folder, "README.rst"), "w") as handle:
        handle.write(readme)
    print(f"{args.folder}/MANIFEST: {len(files)} files, commit {commit[:12]}{' dirty' if changed else ''}, "
          f"{len(reports)} sign-off reports")
    return 0


def readme_text(folder, commit, changed, run):
    width, height, edges, power, obstructed = lef_summary(os.path.join(folder, "lef/rop_slice.lef"))
    corners = {corner: liberty_corner(os.path.join(folder, f"lib/rop_slice_{corner}.lib")) for corner in ("ss", "tt", "ff")}
    with open(os.path.join(folder, "scan_chains.tsv")) as handle:
        chains = list(csv.DictReader(handle, delimiter="\t"))
    with open(os.path.join(folder, "clock_latency.tsv")) as handle:
        clocks = list(csv.DictReader(handle, delimiter="\t"))
    pins = "\n".join(f"   {edge:<6} {layer:<6} {count:>5}" for (edge, layer), count in sorted(edges.items()))
    libraries = "\n".join(f"   {name:<26} {values.get('library', '?'):<16} {values.get('nom_voltage', '?'):>5} V "
                          f"{values.get('nom_temperature', '?'):>6} C"
                          for name, values in ((f"lib/rop_slice_{corner}.lib", values) for corner, values in corners.items()))
    inverting = [row["chain"] for row in chains if row["polarity"] == "inverting"]
    worst = {corner: max(float(row["latency_ps"]) for row in clocks if row["corner"] == corner and row["kind"] == "sram")
             for corner in ("SS", "FF")}
    missed = sum(1 for row in clocks if row["budget"] != "met")
    origin = f"commit {commit[:12]}{' with local changes' if changed else ''}" + (f", run {run}" if run else "")
    return f"""rop_slice hand-off
==================

This folder holds the views of the ``rop_slice`` hard macro (the Maroua-ROP
render-output slice, ASAP7, 800 MHz) as built from {origin}.
``MANIFEST`` gives the checksum of every file, the build it came from and
whether a sign-off run covers exactly these files.

Layout
------

``gds/rop_slice.gds`` has one top cell, ``rop_slice``, of {width} x {height} um. The
partition ``rop_blend`` is one cell placed four times, and the SRAMs stand as
the kit's abstracts, without layout. Pin labels are kept for LVS.

``lef/rop_slice.lef`` is its abstract. Signal pins by edge and layer:

::

{pins}

Power pins ({", ".join(f"{name} on {'/'.join(layers)}" for name, layers in power.items())}) are the
slice's M9 straps. The whole outline is obstructed on {obstructed[0]} to {obstructed[-1]}, since
the slice routes signals up to M7 and runs its own straps on M8.

Timing
------

``lib/`` holds one timing model per corner, each written in a session with
that corner alone and without the port drivers, so that no arc holds the
delay of a driving cell:

::

{libraries}

The setup and hold arcs of a model already hold the slice's 5% on-chip
variation. Its clock-to-output arcs are nominal and take the 5% cell derate
of the constraints below like any cell, which matches the flat timing.

``sdc/rop_slice.func.sdc`` and ``sdc/rop_slice.shift.sdc`` are the slice's own
constraints with every budget written as a number from the clock source.
Each ``-max`` holds the SS clock arrival at the slice's registers and each
``-min`` the FF arrival, so they are exact for setup at SS and hold at FF.
The arrival differs between the corners by 160 to 190 ps (see the file's
header), so setup at FF and hold at SS come out that much pessimistic at
the inputs and optimistic at the outputs. The SRAM derates name the kit's SRAM
libraries, and a timer that has not read them warns and passes them by.

``netlist/`` and ``spef/`` hold the final netlists and parasitics of the top
and of the partition. The kit has one RC set, so the same SPEF serves every
corner. Read the partition's SPEF once for each of ``u_blend_sw``,
``u_blend_nw``, ``u_blend_ne`` and ``u_blend_se`` (``read_spef -path``).

``models/`` holds the partition's abstract and timing models exactly as the
top was built with them.

Clocks and scan
---------------

``clock_latency.tsv`` (and ``clock_latency.rst``) give the extracted clock
latency at each partition's clock pin and leaves and at each SRAM clock pin,
at SS and FF, against 600 ps of insertion delay and 100 ps of skew. The
latest SRAM clock pin is at {worst['SS']:.0f} ps at SS and {worst['FF']:.0f} ps at FF, and
{missed} rows miss the budget.

``scan_chains.tsv`` lists the {len(chains)} chains with their ports and lengths.
Shift with ``scan_en`` high. Every scan flop stores the inverse of its scan
input, so a chain of odd length inverts: chains {", ".join(inverting) or "none"}
deliver the inverse of what was shifted in.
"""


if __name__ == "__main__":
    sys.exit(main())
