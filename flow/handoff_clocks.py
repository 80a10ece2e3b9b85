#!/usr/bin/env python3
"""Clock latency table of the hand-off as TSV, read from the generated reStructuredText."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
from clock_table import CORNERS, MAX_INSERTION_PS, MAX_SKEW_PS, PARTITIONS  # noqa: E402

COLUMNS = ["kind", "name", "corner", "latency_ps", "leaf_min_ps", "leaf_mean_ps", "leaf_max_ps", "skew_ps",
           "latency_limit_ps", "skew_limit_ps", "budget"]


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


def read_table(path):
    """Rows of the table as the TSV holds them, one per instance or SRAM clock pin and corner."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    tables = simple_tables(lines)
    if len(tables) != 2:
        raise ValueError(f"{len(tables)} tables, expected partitions and SRAMs")
    (partition_header, partition_rows), (sram_header, sram_rows) = tables

    def tsv_row(kind, name, corner, latency, skew, budget, leaves=("", "", "")):
        values = [kind, name, corner, f"{number(latency):.0f}", *leaves, f"{number(skew):.0f}",
                  f"{MAX_INSERTION_PS:.0f}", f"{MAX_SKEW_PS:.0f}", budget]
        return dict(zip(COLUMNS, values))

    out = []
    try:
        if sorted(row[0] for row in partition_rows) != sorted(PARTITIONS):
            raise ValueError(f"partition rows {[row[0] for row in partition_rows]}")
        for row in partition_rows:
            for position, corner in enumerate(CORNERS):
                pin, leaves, skew, budget = row[1 + 4 * position:5 + 4 * position]
                if partition_header[1 + 4 * position] != f"pin {corner} (ps)":
                    raise ValueError(f"partition column {partition_header[1 + 4 * position]}")
                low, mean, high = (f"{number(value):.0f}" for value in leaves.split("/"))
                out.append(tsv_row("partition", row[0], corner, pin, skew, budget, (low, mean, high)))
        for row in sram_rows:
            for position, corner in enumerate(CORNERS):
                latency, skew, budget = row[1 + 3 * position:4 + 3 * position]
                if sram_header[1 + 3 * position] != f"latency {corner} (ps)":
                    raise ValueError(f"SRAM column {sram_header[1 + 3 * position]}")
                out.append(tsv_row("sram", row[0], corner, latency, skew, budget))
    except IndexError as error:
        raise ValueError(f"short row: {error}") from error
    return out


def over_budget(rows):
    """A line for each row marked missed, over a limit, or measured against other limits."""
    problems = []
    for row in rows:
        where = f"{row.get('kind')} {row.get('name')} {row.get('corner')}"
        try:
            latencies = [number(row[key]) for key in ("latency_ps", "leaf_max_ps") if row[key] != ""]
            skew = number(row["skew_ps"])
            limits = number(row["latency_limit_ps"]), number(row["skew_limit_ps"])
        except (KeyError, TypeError, ValueError, AttributeError):
            problems.append(f"{where}: unreadable row {row}")
            continue
        if row.get("budget") != "met":
            problems.append(f"{where}: budget {row.get('budget')!r}, not met")
        if limits != (MAX_INSERTION_PS, MAX_SKEW_PS):
            problems.append(f"{where}: limits {limits[0]:g} and {limits[1]:g} ps, "
                            f"not {MAX_INSERTION_PS:g} and {MAX_SKEW_PS:g} ps")
        if max(latencies, default=0.0) > MAX_INSERTION_PS:
            problems.append(f"{where}: latency {max(latencies):g} ps over {MAX_INSERTION_PS:g} ps")
        if skew > MAX_SKEW_PS:
            problems.append(f"{where}: skew {skew:g} ps over {MAX_SKEW_PS:g} ps")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="reStructuredText written by checks/clock_table.py")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        rows = read_table(args.table)
    except OSError as error:
        print(f"FAIL  clock table: {error}")
        return 2
    except ValueError as error:
        print(f"FAIL  clock table: unexpected layout in {args.table}: {error}")
        return 1

    # The table is shipped only when every row meets the budget
    problems = over_budget(rows)
    for problem in problems:
        print(f"FAULT {problem}")
    if problems:
        print(f"FAIL  clock table: {args.table} is over budget, no TSV written")
        return 1

    with open(args.out, "w") as handle:
        lines = ["\t".join(COLUMNS)] + ["\t".join(row[key] for key in COLUMNS) for row in rows]
        handle.write("\n".join(lines) + "\n")
    partitions = sum(1 for row in rows if row["kind"] == "partition") // len(CORNERS)
    srams = sum(1 for row in rows if row["kind"] == "sram") // len(CORNERS)
    print(f"{args.out}: {partitions} partitions, {srams} SRAM clock pins, every row within "
          f"{MAX_INSERTION_PS:.0f} ps and {MAX_SKEW_PS:.0f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
