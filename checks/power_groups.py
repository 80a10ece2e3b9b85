#!/usr/bin/env python3
"""Sign-off power of each SRAM group, by level, against the plan's estimates."""

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

BLOCK = "rop_blend"
TOP = "rop_slice"

# Plan's estimates for the whole slice in mW: clock pins in 1.0, expected in 1.1
GROUPS = [
    {"name": "register-file copies", "level": BLOCK, "count": 2, "macro": "fakeregfile_128x64",
     "pattern": r"u_regfile[._]u_copy_[a-z]", "plan": (34.4, 0.0)},
    {"name": "microcode", "level": BLOCK, "count": 1, "macro": "fakeram_256x64",
     "pattern": r"u_ucode[._]u_sram", "plan": (8.6, 0.0)},
    {"name": "tile banks", "level": TOP, "count": 8, "macro": "fakeregfile_128x64",
     "pattern": r"u_tile_buffer[._]u_bank_[0-9]+_(?:low|high)", "plan": (34.4, 17.0)},
    {"name": "color queue", "level": TOP, "count": 4, "macro": "fakeregfile_64x64",
     "pattern": r"u_color_queue[._]u_queue_[0-9]+", "plan": (17.2, 15.0)},
]

SRAM_SEGMENT = re.compile(r"^(u_(copy|bank|queue)_\w+|u_sram\w*|u_macro\w*)$")
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE_MW = 0.01


class Failure(Exception):
    pass


def wrapper_regex(pattern):
    return re.compile(r"(?:^|[._])(" + pattern + r")(?=$|[._])")


def read_instances(path):
    if not path.is_file():
        raise Failure(f"{path}: no such file")
    rows = []
    with path.open() as lines:
        header = lines.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise Failure(f"{path}:1: header is not {' '.join(HEADER)}")
        for number, line in enumerate(lines, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(HEADER):
                    raise ValueError
                powers = [float(value) * 1e3 for value in fields[2:]]
            except ValueError:
                raise Failure(f"{path}:{number}: cannot read the line '{line.strip()}'") from None
            rows.append((fields[0], fields[1], powers[0], powers[3]))
    return rows


def read_report(folder):
    path = folder / "report.json"
    if not path.is_file():
        raise Failure(f"{path}: no such file")
    report = json.loads(path.read_text())
    power = report.get("checks", {}).get("power")
    if not power or power.get("status") != "pass":
        raise Failure(f"{path}: the power check did not pass in this run")
    return report


def locked_powers(path):
    if not path.is_file():
        raise Failure(f"{path}: no such file")
    with path.open("rb") as limits:
        return tomllib.load(limits).get("power", {}).get("macro_mw", {})


def split_level(level, rows, locked):
    groups = [dict(group, macros=0, gates=0, internal_mw=0.0, macro_mw=0.0, locked_mw=0.0, gate_mw=0.0, cell_mw=0.0)
              for group in GROUPS if group["level"] == level]
    matchers = [(group, wrapper_regex(group["pattern"])) for group in groups]
    other_mw = 0.0
    partitions = []

    for name, cell, internal_mw, total_mw in rows:
        if cell == BLOCK:
            partitions.append(name)
            other_mw += total_mw
            continue

        group = next((group for group, matcher in matchers if matcher.search(name)), None)
        if group is None:
            looks_like_sram = (cell in locked or cell.startswith("fake") or name.startswith("clkbuf_macro_")
                               or any(SRAM_SEGMENT.match(segment) for segment in name.split(".")))
            if looks_like_sram:
                raise Failure(f"{level}: cannot place instance {name} ({cell}) in an SRAM group")
            other_mw += total_mw
        elif cell == group["macro"]:
            # total_w holds Liberty's power alone, and sign-off adds the locked figure to each macro
            group["macros"] += 1
            group["internal_mw"] += internal_mw
            group["macro_mw"] += total_mw
            if cell not in locked:
                raise Failure(f"{level}: the limits give no locked power for {cell}")
            group["locked_mw"] += locked[cell]
        elif cell in locked or cell.startswith("fake"):
            raise Failure(f"{level}: instance {name} is a {cell}, where {group['name']} holds {group['macro']}")
        elif cell.startswith("ICG"):
            group["gates"] += 1
            group["gate_mw"] += total_mw
        else:
            group["cell_mw"] += total_mw

    for group in groups:
        if group["macros"] != group["count"]:
            raise Failure(f"{level}: {group['macros']} macros in {group['name']}, expected {group['count']}")
    return groups, other_mw, partitions


def group_total(group):
    return group["macro_mw"] + group["locked_mw"] + group["gate_mw"] + group["cell_mw"]


def workload_of(report):
    for item in report["checks"]["power"].get("items", []):
        found = re.search(r"on the run (\S+),", item.get("text", ""))
        if found:
            return found.group(1)
    raise Failure(f"{report.get('name')}: the power check names no workload run")


def print_table(title, groups, share, extra_rows):
    print(title)
    print(f"  {'group':<22}{'macros':>7}{'gates':>6}{'internal':>10}{'macro':>8}{'locked':>8}{'gate':>7}"
          f"{'cell':>7}{'total':>9}{'plan 1.0':>10}{'plan 1.1':>10}")
    for group in groups:
        scale = group.get("copies", 1)
        plan = [estimate * share for estimate in group["plan"]]
        print(f"  {group['name']:<22}{group['macros'] * scale:>7}{group['gates'] * scale:>6}"
              f"{group['internal_mw'] * scale:>10.2f}{group['macro_mw'] * scale:>8.2f}"
              f"{group['locked_mw'] * scale:>8.2f}{group['gate_mw'] * scale:>7.2f}{group['cell_mw'] * scale:>7.2f}"
              f"{group_total(group) * scale:>9.2f}{plan[0]:>10.2f}{plan[1]:>10.2f}")
    for label, value in extra_rows:
        print(f"  {label:<75}{value:>9.2f}")
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--block", type=Path, required=True, help="sign-off output folder of the partition")
    parser.add_argument("--top", type=Path, required=True, help="sign-off output folder of the top")
    parser.add_argument("--block-limits", type=Path, default=Path(f"signoff/{BLOCK}.limits.toml"))
    parser.add_argument("--top-limits", type=Path, default=Path(f"signoff/{TOP}.limits.toml"))
    args = parser.parse_args()

    try:
        block_report = read_report(args.block)
        top_report = read_report(args.top)
        block_groups, block_other, _ = split_level(
            BLOCK, read_instances(args.block / "power/instances.tsv"), locked_powers(args.block_limits))
        top_groups, top_other, partitions = split_level(
            TOP, read_instances(args.top / "power/instances.tsv"), locked_powers(args.top_limits))

        if not partitions:
            raise Failure(f"{args.top}: the top holds no {BLOCK}")

        # Both runs must have read the same sources and views
        top_inputs = top_report.get("inputs", {})
        for path, digest in block_report.get("inputs", {}).items():
            if path in top_inputs and top_inputs[path] != digest:
                raise Failure(f"{args.top}: the top was run on another {path} than {args.block}")

        # Sums must give sign-off's own figures
        block_sum = sum(group_total(group) for group in block_groups) + block_other
        top_sum = sum(group_total(group) for group in top_groups) + top_other
        slice_sum = top_sum + len(partitions) * block_sum
        for level, measured, report in ((BLOCK, block_sum, block_report), (TOP, slice_sum, top_report)):
            if abs(measured - report["figures"]["power_mw"]) > TOLERANCE_MW:
                raise Failure(f"{level}: groups add to {measured:.3f} mW with the partition at {block_sum:.3f} mW, "
                              f"sign-off reads {report['figures']['power_mw']:.3f} mW")
        runs = (workload_of(block_report), workload_of(top_report))
        if runs[0] != runs[1]:
            raise Failure(f"the partition ran {runs[0]} and the top {runs[1]}")
    except KeyError as error:
        print(f"POWER GROUPS FAIL a report has no {error}")
        return 1
    except (Failure, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
        print(f"POWER GROUPS FAIL {error}")
        return 1

    copies = len(partitions)
    print(f"Power at TT in mW on the run {runs[0]}")
    print("internal: the macros' internal power, which the kit's views charge to their clock pins")
    print("macro: the macros' Liberty power; locked: the power that sign-off adds to each macro")
    print("gate: the group's clock gates; cell: its other cells (write-mask ties, macro clock buffers)")
    print("plan: the plan's clock-pin power of the group, in 1.0 and as expected in 1.1\n")
    print_table(f"{BLOCK}, one partition ({args.block})", block_groups, 1 / copies, [
        ("other cells", block_other),
        ("partition", block_sum),
        ("sign-off clock_power_mw", block_report["figures"]["clock_power_mw"]),
        ("sign-off macro_power_mw", block_report["figures"]["macro_power_mw"]),
    ])
    print_table(f"{TOP}, own instances ({args.top})", top_groups, 1, [
        ("other cells", top_other),
        ("top without partitions", top_sum),
        ("sign-off clock_power_mw", top_report["figures"]["clock_power_mw"]),
        ("sign-off macro_power_mw", top_report["figures"]["macro_power_mw"]),
    ])
    print_table(f"slice, {copies} partitions and the top", [dict(group, copies=copies) for group in block_groups]
                + top_groups, 1, [
        ("other cells", copies * block_other + top_other),
        ("slice", slice_sum),
        ("sign-off power_mw", top_report["figures"]["power_mw"]),
    ])
    print(f"POWER GROUPS PASS slice {slice_sum:.2f} mW, partition {block_sum:.2f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
