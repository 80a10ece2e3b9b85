#!/usr/bin/env python3
"""Hand-off SDC of one mode: the timer's copy of the constraints, budgets as numbers."""

import argparse
import csv
import re
import sys

DELAY = re.compile(
    r"^(?P<command>set_input_delay|set_output_delay) (?P<value>-?[\d.]+) -clock \[get_clocks \{(?P<clock>[^}]+)\}\]"
    r" (?P<side>-min|-max) -add_delay -reference_pin \[get_pins \{(?P<pin>[^}]+)\}\] (?P<ports>\[get_ports \{[^}]+\}\])$")


def read_session(prefix):
    """Constraint lines of one corner's session, and its reference pins' arrivals."""
    with open(prefix + ".sdc") as handle:
        lines = [line.rstrip("\n") for line in handle if line.strip() and not line.startswith("#")]
    with open(prefix + ".arrivals.tsv") as handle:
        arrivals = {row["pin"]: (float(row["late_ps"]), float(row["early_ps"]))
                    for row in csv.DictReader(handle, delimiter="\t")}
    return lines, arrivals


def numeric(match, arrivals):
    """A budget counted from the reference pin, as a delay from the clock source.

    An input's data arrives at budget + arrival, with the reference pin's late
    arrival for -max and its early one for -min. An output is required at
    period + arrival - budget, where the reference pin stands on the capture
    side, so -max takes its early arrival and -min its late one. The clock
    reconvergence credit that the timer gives an output path against the
    reference pin has no number, so outputs come out slightly tighter than
    with the reference pin.
    """
    late, early = arrivals[match["pin"]]
    value = float(match["value"])
    if match["command"] == "set_input_delay":
        value += late if match["side"] == "-max" else early
    else:
        value -= early if match["side"] == "-max" else late
    return (f"{match['command']} {value:.3f} -clock [get_clocks {{{match['clock']}}}] {match['side']} -add_delay "
            f"{match['ports']}")


def read_ports(prefix):
    with open(prefix + ".ports.tsv") as handle:
        return {row["port"]: row for row in csv.DictReader(handle, delimiter="\t")}


def verify(args):
    """Port slacks with the numbers against those with the reference pins, on the routed top."""
    try:
        reference = read_ports(args.reference)
        numbers = read_ports(args.numeric)
    except (OSError, KeyError) as error:
        print(f"FAIL  hand-off SDC check: {error}")
        return 2
    column = "setup_ps" if args.corner == "SS" else "hold_ps"
    worst = {"input": 0.0, "output": 0.0, "inout": 0.0}
    faults = 0
    for port in sorted(reference):
        before, after = reference[port][column], numbers.get(port, {}).get(column)
        if after is None or ("INF" in before.upper()) != ("INF" in after.upper()):
            print(f"FAIL  {args.mode} {args.corner} {port}: slack {before} with the reference pin, {after} as numbers")
            faults += 1
            continue
        if "INF" in before.upper():
            continue
        difference = float(after) - float(before)
        kind = reference[port]["direction"]
        if abs(difference) > abs(worst[kind]):
            worst[kind] = difference
        # Numbers may be tighter than the reference pin, never looser
        if difference > 0.05:
            print(f"FAIL  {args.mode} {args.corner} {port}: {column[:-3]} slack {after} as numbers, "
                  f"{before} with the reference pin")
            faults += 1
    print(f"hand-off SDC {args.mode} {args.corner}: {column[:-3]} slack as numbers minus with the reference pin, "
          f"largest {worst['input']:+.2f} ps at inputs, {worst['output']:+.2f} ps at outputs")
    return 1 if faults else 0


def merge(args):
    try:
        setup_lines, setup_arrivals = read_session(args.setup)
        hold_lines, hold_arrivals = read_session(args.hold)
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL  hand-off SDC: unreadable session output: {error}")
        return 2

    # Both sessions must hold the same constraints apart from the budgets'
    # reference pins
    setup_rest = [line for line in setup_lines if not DELAY.match(line)]
    hold_rest = [line for line in hold_lines if not DELAY.match(line)]
    if setup_rest != hold_rest:
        print("FAIL  hand-off SDC: the two corners' sessions hold different constraints")
        return 1

    body = []
    pins = {"-max": set(), "-min": set()}
    counts = {"-max": 0, "-min": 0}
    for lines, arrivals, side in ((setup_lines, setup_arrivals, "-max"), (hold_lines, hold_arrivals, "-min")):
        for line in lines:
            match = DELAY.match(line)
            if match is None:
                if "-reference_pin" in line or line.startswith(("set_input_delay", "set_output_delay")):
                    print(f"FAIL  hand-off SDC: unexpected delay line: {line}")
                    return 1
                continue
            if match["side"] != side:
                continue
            if match["pin"] not in arrivals:
                print(f"FAIL  hand-off SDC: no arrival for reference pin {match['pin']}")
                return 1
            pins[side].add(match["pin"])
            counts[side] += 1
            body.append(numeric(match, arrivals))
    if counts["-max"] != counts["-min"] or not counts["-max"]:
        print(f"FAIL  hand-off SDC: {counts['-max']} -max and {counts['-min']} -min budgets")
        return 1

    header = [f"# rop_slice constraints from {args.source}, generated by flow/handoff_sdc.py",
              "# on the routed top. Times in ps, loads in fF.",
              "#",
              "# The budgets count from the mean clock arrival at the slice's own registers.",
              "# Here they are numbers from the clock source: each -max from the arrival",
              "# at SS and each -min from the arrival at FF, at these reference registers",
              "# (late on the launch side, early on the capture side for setup, and the",
              "# other way round for hold):"]
    for side, arrivals, corner in (("-max", setup_arrivals, "SS"), ("-min", hold_arrivals, "FF")):
        for pin in sorted(pins[side]):
            late, early = arrivals[pin]
            header.append(f"#   {corner} {pin}: late {late:.1f}, early {early:.1f}")

    # Budgets go right after the clocks, as in the source
    rest = [line for line in setup_rest if not line.startswith("current_design")]
    clock_end = max(i for i, line in enumerate(rest) if line.startswith(("create_clock", "set_clock_", "set_propagated_clock")))
    text = header + [""] + rest[:clock_end + 1] + body + rest[clock_end + 1:]
    with open(args.out, "w") as handle:
        handle.write("\n".join(text) + "\n")
    print(f"{args.out}: {counts['-max']} ports with budgets")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    merge_command = commands.add_parser("merge", help="write the hand-off SDC of one mode")
    merge_command.add_argument("--source", required=True, help="constraints the sessions read")
    merge_command.add_argument("--setup", required=True, help="session prefix of the corner for -max (SS)")
    merge_command.add_argument("--hold", required=True, help="session prefix of the corner for -min (FF)")
    merge_command.add_argument("--out", required=True)
    verify_command = commands.add_parser("verify", help="hold the numbers against the reference pins")
    verify_command.add_argument("--mode", required=True)
    verify_command.add_argument("--corner", choices=["SS", "FF"], required=True)
    verify_command.add_argument("--reference", required=True, help="session prefix with the source constraints")
    verify_command.add_argument("--numeric", required=True, help="session prefix with the hand-off SDC")
    args = parser.parse_args()
    return merge(args) if args.command == "merge" else verify(args)


if __name__ == "__main__":
    sys.exit(main())
