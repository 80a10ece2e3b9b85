#!/usr/bin/env python3
"""Scan chains of the slice for the hand-off: ports, length and polarity of each."""

import argparse
import os
import sys
from collections import Counter

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
from netlist import read_verilog  # noqa: E402
from scan_shift import Graph, chain_steps  # noqa: E402


def follow(graph, start, where):
    """Elements of one chain from a net to its scan_out port.

    Each element is a flop, an inverter on the chain, or a partition chain
    (instance, index). Buffers are passed by.
    """
    elements = []
    net = start
    seen = set()
    while True:
        steps = chain_steps(graph, net)
        if len(steps) != 1:
            targets = ", ".join(f"{step[0]}/{step[2]}" for step in steps[:3]) or "nothing"
            raise ValueError(f"{where}: after {len(elements)} elements the chain reaches {targets}")
        name, master, pin, inversions = steps[0]
        if name == "PORT":
            return elements, inversions, pin
        if name in seen and master != "rop_blend":
            raise ValueError(f"{where}: the chain loops at {name}")
        seen.add(name)
        if master == "rop_blend":
            index = pin[len("scan_in["):-1]
            elements.append(("partition", name, index, inversions))
            net = graph.outputs[name][f"scan_out[{index}]"]
        else:
            elements.append(("flop", name, None, inversions - 1))
            net = graph.outputs[name]["QN"]


def chain_lengths(path):
    """Flops per chain in the flow's scan_chains.txt."""
    counts = Counter()
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            counts[line.split()[0]] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="top netlist")
    parser.add_argument("--block", required=True, help="partition netlist")
    parser.add_argument("--top-chains", required=True, help="the top's scan_chains.txt")
    parser.add_argument("--block-chains", required=True, help="the partition's scan_chains.txt")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        top = read_verilog(args.top)["rop_slice"]
        block = read_verilog(args.block)["rop_blend"]
        top_lengths = chain_lengths(args.top_chains)
        block_lengths = chain_lengths(args.block_chains)
    except OSError as error:
        print(f"FAIL  scan table: missing {error.filename}")
        return 2
    except KeyError as error:
        print(f"FAIL  scan table: no module {error} in the netlists")
        return 2

    # The partition's own chains first, each as flops and inversions
    block_graph = Graph(block)
    block_chains = {}
    try:
        for net in block.expand("scan_in"):
            index = net[len("scan_in["):-1]
            elements, inversions, end = follow(block_graph, net, f"rop_blend {net}")
            if end != f"scan_out[{index}]":
                raise ValueError(f"rop_blend {net} ends at {end}")
            flops = sum(1 for kind, *_ in elements if kind == "flop")
            inverters = sum(extra for kind, _, _, extra in elements if kind == "flop") + inversions
            block_chains[index] = (flops, flops + inverters)
            if block_lengths[index] != flops:
                raise ValueError(f"rop_blend chain {index}: {flops} flops in the netlist, "
                                 f"{block_lengths[index]} in {args.block_chains}")

        top_graph = Graph(top)
        rows = []
        for net in top.expand("scan_in"):
            index = net[len("scan_in["):-1]
            elements, inversions, end = follow(top_graph, net, f"rop_slice {net}")
            flops = 0
            inverting = inversions
            owners = []
            for kind, name, inner, extra in elements:
                if kind == "flop":
                    flops += 1
                    inverting += 1 + extra
                    if "top" not in owners:
                        owners.append("top")
                else:
                    inner_flops, inner_inversions = block_chains[inner]
                    flops += inner_flops
                    inverting += inner_inversions + extra
                    owners.append(f"{name} chain {inner}")
            own = sum(1 for kind, *_ in elements if kind == "flop")
            if own and top_lengths[index] != own:
                raise ValueError(f"rop_slice chain {index}: {own} flops in the netlist, "
                                 f"{top_lengths[index]} in {args.top_chains}")
            rows.append((index, net, end, ", ".join(owners), flops, "inverting" if inverting % 2 else "non-inverting"))
    except ValueError as error:
        print(f"FAIL  scan table: {error}")
        return 1

    with open(args.out, "w") as handle:
        handle.write("chain\tscan_in\tscan_out\tflops_in\tlength\tpolarity\n")
        for row in sorted(rows, key=lambda row: int(row[0])):
            handle.write("\t".join(str(cell) for cell in row) + "\n")
    inverting = sum(1 for row in rows if row[5] == "inverting")
    print(f"{args.out}: {len(rows)} chains, {min(r[4] for r in rows)} to {max(r[4] for r in rows)} flops, "
          f"{inverting} inverting")
    return 0


if __name__ == "__main__":
    sys.exit(main())
