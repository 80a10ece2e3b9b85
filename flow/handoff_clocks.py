#!/usr/bin/env python3
"""Clock latency table of the hand-off as TSV, read from the generated reStructuredText."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
from clock_table import CORNERS, MAX_INSERTION_PS, MAX_SKEW_PS, PARTITIONS  # noqa: E402


def simple_tables(lines):
    """Header and rows of each reStructuredText simple table, cut at the rule's columns."""
    rule = re.compile(r"=+( +=+)+")
    tables = []
    i = 0
    while i < len(lines):
        if not rule.fullmatch(lines[i]):
            i += 1
            continue
        starts = [match.start() for match in re.finditer(r"=+", lines[i])] + [None]

        def cells(line):
            return [line[starts[k]:starts[k + 1]].strip() for k in range(len(starts) - 1)]

        header = cells(lines[i + 1])
        rows = []
        i += 3
        while i < len(lines) and not rule.fullmatch(lines[i]):
            rows.append(cells(lines[i]))
            i += 1
        tables.append((header, rows))
        i += 1
    return tables


def number(text):
    return float(text.replace(",", ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="reStructuredText written by checks/clock_table.py")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        with open(args.table) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        print(f"FAIL  clock table: {error}")
        return 2

    tables = simple_tables(lines)
    if len(tables) != 2:
        print(f"FAIL  clock table: {len(tables)} tables in {args.table}, expected partitions and SRAMs")
        return 1
    (partition_header, partition_rows), (sram_header, sram_rows) = tables

    out = ["kind\tname\tcorner\tlatency_ps\tleaf_min_ps\tleaf_mean_ps\tleaf_max_ps\tskew_ps"
           f"\tlatency_limit_ps\tskew_limit_ps\tbudget"]
    try:
        if sorted(row[0] for row in partition_rows) != sorted(PARTITIONS):
            raise ValueError(f"partition rows {[row[0] for row in partition_rows]}")
        for row in partition_rows:
            for position, corner in enumerate(CORNERS):
                pin, leaves, skew, budget = row[1 + 4 * position:5 + 4 * position]
                if partition_header[1 + 4 * position] != f"pin {corner} (ps)":
                    raise ValueError(f"partition column {partition_header[1 + 4 * position]}")
                low, mean, high = (number(value) for value in leaves.split("/"))
                out.append(f"partition\t{row[0]}\t{corner}\t{number(pin):.0f}\t{low:.0f}\t{mean:.0f}\t{high:.0f}"
                           f"\t{number(skew):.0f}\t{MAX_INSERTION_PS:.0f}\t{MAX_SKEW_PS:.0f}\t{budget}")
        for row in sram_rows:
            for position, corner in enumerate(CORNERS):
                latency, skew, budget = row[1 + 3 * position:4 + 3 * position]
                if sram_header[1 + 3 * position] != f"latency {corner} (ps)":
                    raise ValueError(f"SRAM column {sram_header[1 + 3 * position]}")
                out.append(f"sram\t{row[0]}\t{corner}\t{number(latency):.0f}\t\t\t"
                           f"\t{number(skew):.0f}\t{MAX_INSERTION_PS:.0f}\t{MAX_SKEW_PS:.0f}\t{budget}")
    except (ValueError, IndexError) as error:
        print(f"FAIL  clock table: unexpected layout in {args.table}: {error}")
        return 1

    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    missed = sum(1 for line in out[1:] if not line.endswith("\tmet"))
    print(f"{args.out}: {len(partition_rows)} partitions, {len(sram_rows)} SRAM clock pins, {missed} rows over budget")
    return 0


if __name__ == "__main__":
    sys.exit(main())
