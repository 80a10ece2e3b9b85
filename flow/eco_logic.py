#!/usr/bin/env python3
"""Logic that a functional ECO adds to a routed level, found by comparing netlists.

The reference is the synthesized netlist of the changed RTL, the base that of
the frozen RTL. Registers keep their RTL names in both, so a register of the
reference that the base lacks is new. The script walks back from the data
pins of the new registers and from the existing pins that the change rewires,
through combinational cells, until it meets a register, a macro or a port.
Every cell on the way is copied, since combinational cells carry no stable
names and can't be matched against the base. The result is a Tcl file of
cells and connections for the ECO stage.
"""

import argparse
import fnmatch
import gzip
import re
import sys
from collections import defaultdict


def read_directions(files):
    """Pin directions of every cell in the Liberty files, by cell and pin or bus."""
    directions = defaultdict(dict)
    cell = None
    pin = None
    for name in files:
        opener = gzip.open if name.endswith(".gz") else open
        with opener(name, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    pin = None
                    continue
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(2)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and cell and pin:
                    directions[cell].setdefault(pin, match.group(1))
    return directions


def read_netlist(path):
    """Instances of a flat netlist: name -> (master, {pin: [nets, most significant first]})."""
    text = open(path).read()
    module = re.search(r"\bmodule\s+\w+\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        sys.exit("%s: no module" % path)
    body = module.group(2)
    ports = {}
    for kind, width, names in re.findall(r"\b(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body):
        for port in names.split(","):
            ports[port.strip()] = kind
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for master, name, connections in pattern.findall(body):
        if master in ("input", "output", "wire", "assign", "module"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", connections, re.S):
            net = net.strip()
            if net.startswith("{"):
                pins[pin] = [bit.strip() for bit in net.strip("{}").split(",")]
            elif net:
                pins[pin] = [net]
        instances[name.lstrip("\\")] = (master, pins)
    return ports, instances


def bit_pin(pin, nets, position):
    """Name of one bit of a pin, as the layout database spells it."""
    if len(nets) == 1:
        return pin
    return "%s[%d]" % (pin, len(nets) - 1 - position)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--reference", required=True, help="netlist of the changed RTL")
    parser.add_argument("--base", required=True, help="netlist of the frozen RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--rewire", action="append", default=[],
                        help="INSTANCE_PATTERN/PIN of existing cells whose connection the change alters")
    parser.add_argument("--clock", default="clk", help="clock port; new registers join the tree instead")
    parser.add_argument("--prefix", default="eco_", help="prefix of new combinational cells and nets")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    directions = read_directions(args.liberty)
    ports, reference = read_netlist(args.reference)
    _, base = read_netlist(args.base)

    def direction(master, pin):
        known = directions.get(master)
        if known is None or pin not in known:
            sys.exit("no Liberty direction for %s/%s" % (master, pin))
        return known[pin]

    def sequential(master):
        return re.match(r"(DFF|SDF|DHL|DLL|ICG)", master) is not None

    def macro(master):
        return not master.endswith(tuple("_ASAP7_75t_%s" % vt for vt in ("R", "L", "SL")))

    # Driver of every net of the reference
    driver = {}
    loads = defaultdict(list)
    for name, (master, pins) in reference.items():
        for pin, nets in pins.items():
            for position, net in enumerate(nets):
                if direction(master, pin) == "output":
                    driver[net] = (name, bit_pin(pin, nets, position))
                else:
                    loads[net].append((name, bit_pin(pin, nets, position)))

    new_registers = sorted(name for name, (master, _) in reference.items()
                           if sequential(master) and name not in base)
    for name in base:
        if name not in reference and sequential(base[name][0]):
            sys.exit("register %s of the base is gone from the reference: not an additive change" % name)

    # Roots: data pins of new registers, and the rewired pins of existing cells
    roots = []
    for name in new_registers:
        master, pins = reference[name]
        for pin, nets in pins.items():
            if direction(master, pin) == "input" and nets[0] != args.clock:
                roots.extend(nets)
    rewired = []
    for rule in args.rewire:
        pattern, pin = rule.rsplit("/", 1)
        matched = [name for name in sorted(reference) if fnmatch.fnmatchcase(name, pattern)]
        if not matched:
            sys.exit("--rewire %s matches no instance" % rule)
        for name in matched:
            if name not in base:
                sys.exit("%s is not an existing instance" % name)
            nets = reference[name][1].get(pin)
            if nets is None:
                sys.exit("%s has no pin %s" % (name, pin))
            for position, net in enumerate(nets):
                rewired.append((name, bit_pin(pin, nets, position), net))
                roots.append(net)

    rewired_pins = {(name, pin) for name, pin, _ in rewired}

    # Walk back to registers, macros and ports
    copied = set(new_registers)
    seen = set()
    boundary = {}
    stack = list(roots)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in ports or net not in driver:
            if net.split("[")[0] not in ports:
                sys.exit("net %s has no driver" % net)
            boundary[net] = ("port", net)
            continue
        name, pin = driver[net]
        master = reference[name][0]
        if name in copied:
            continue
        if sequential(master) or macro(master):
            if name not in base:
                sys.exit("%s drives the new logic but is neither new nor in the base" % name)
            boundary[net] = ("pin", name, pin)
            continue
        copied.add(name)
        for input_pin, nets in reference[name][1].items():
            if direction(master, input_pin) == "input":
                stack.extend(nets)

    # Cells whose reference copy also feeds logic that the base has: the
    # base keeps its own cell for those loads, and the copy serves the new logic
    shared = set()
    for name in copied:
        master, pins = reference[name]
        for pin, nets in pins.items():
            if direction(master, pin) != "output":
                continue
            for net in nets:
                if any(load not in copied for load, load_pin in loads[net]
                       if (load, load_pin) not in rewired_pins):
                    shared.add(name)

    def net_ref(net):
        if net in boundary:
            return list(boundary[net])
        if net == args.clock:
            return ["clock"]
        return ["new", args.prefix + net.strip("_").replace("[", "_").replace("]", "")]

    def tcl(items):
        return "{" + " ".join(tcl(item) if isinstance(item, list) else "{%s}" % item if "\\" in item else item
                              for item in items) + "}"

    cells = []
    for name in sorted(copied):
        master, pins = reference[name]
        # The database keeps the brackets of an escaped Verilog name escaped
        cell_name = (name.replace("[", "\\[").replace("]", "\\]") if name in new_registers
                     else args.prefix + name.strip("_"))
        connections = []
        for pin, nets in sorted(pins.items()):
            for position, net in enumerate(nets):
                connections.append([bit_pin(pin, nets, position), net_ref(net)])
        kind = "register" if name in new_registers else "logic"
        cells.append([cell_name, master, kind, connections])

    with open(args.out, "w") as out:
        out.write("# Generated by flow/eco_logic.py from %s and %s. Do not edit.\n" % (args.reference, args.base))
        out.write("set eco_cells {\n")
        for cell in cells:
            out.write("    %s\n" % tcl([cell[0], cell[1], cell[2], cell[3]]))
        out.write("}\n")
        out.write("set eco_rewired {\n")
        for name, pin, net in rewired:
            out.write("    %s\n" % tcl([name, pin, net_ref(net)]))
        out.write("}\n")

    registers = sum(1 for cell in cells if cell[2] == "register")
    print("eco logic: %d cells (%d registers, %d combinational, %d of them copies of shared logic), "
          "%d rewired pins, %d boundary nets"
          % (len(cells), registers, len(cells) - registers, len(shared), len(rewired), len(boundary)))
    for net, where in sorted(boundary.items()):
        print("  boundary %s <- %s" % (net, " ".join(where[1:])))


if __name__ == "__main__":
    main()
