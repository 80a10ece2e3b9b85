#!/usr/bin/env python3
"""Record of a macro's LEF, and the comparison of a LEF with that record."""

import argparse
import base64
import hashlib
import json
import os
import re
import shlex
import sys
import zlib
from decimal import Decimal, InvalidOperation

MACRO_FIELDS = ["class", "foreign", "origin", "size", "symmetry", "site"]
PIN_FIELDS = ["direction", "use", "shape"]
SUPPLY_USES = ("POWER", "GROUND")


class Unparsed(Exception):
    pass


# Tokens

def tokens_of(path):
    """Yields (line number, token) with comments removed and quoted strings kept whole."""
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            for match in re.finditer(r'"[^"]*"|#.*|;|[^\s;"#]+', line):
                word = match.group()
                if word.startswith("#"):
                    break
                yield number, word


class Reader:
    def __init__(self, path):
        self.path = path
        self.tokens = list(tokens_of(path))
        self.position = 0

    def fail(self, text):
        if self.position < len(self.tokens):
            number = self.tokens[self.position][0]
            raise Unparsed(f"cannot parse {self.path}:{number}: {text}")
        raise Unparsed(f"cannot parse {self.path}: {text} at the end of the file")

    def peek(self):
        return self.tokens[self.position][1] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        word = self.peek()
        if word is None or (expected is not None and word != expected):
            self.fail(f"expected {expected or 'a word'}, found {word}")
        self.position += 1
        return word

    def statement(self):
        """The words up to the next semicolon, which is taken too."""
        words = []
        while self.peek() != ";":
            if self.peek() is None:
                self.fail("statement without ';'")
            words.append(self.take())
        self.take(";")
        return words


def number(text, reader):
    try:
        value = Decimal(text)
    except InvalidOperation:
        reader.fail(f"'{text}' is not a number")
    text = format(value.normalize(), "f")
    return "0" if text == "-0" else text


def numbers(words, count, reader):
    if len(words) != count:
        reader.fail(f"expected {count} numbers, found {' '.join(words)}")
    return " ".join(number(word, reader) for word in words)


# Parser. Every statement that the record does not hold is an error, so a new
# kind of statement in a later abstract fails the check instead of passing it.

def read_geometry(reader, owner):
    """LAYER, RECT and POLYGON statements up to END, grouped by layer in file order."""
    groups = []
    port_class = None
    while reader.peek() != "END":
        keyword = reader.take()
        words = reader.statement()
        if keyword == "LAYER" and len(words) == 1:
            groups.append({"layer": words[0], "shapes": []})
        elif keyword == "CLASS" and len(words) == 1 and not groups:
            port_class = words[0]
        elif keyword in ("RECT", "POLYGON") and groups:
            mask = ""
            if words[:1] == ["MASK"] and len(words) > 1:
                mask = f"MASK {words[1]} "
                words = words[2:]
            count = 4 if keyword == "RECT" else len(words)
            if keyword == "POLYGON" and (count < 6 or count % 2):
                reader.fail(f"POLYGON of {owner} with {count} numbers")
            groups[-1]["shapes"].append(f"{keyword} {mask}{numbers(words, count, reader)}")
        else:
            reader.fail(f"{keyword} {' '.join(words)} ; in {owner}")
    reader.take("END")
    return port_class, groups


def read_pin(reader, name):
    pin = {"name": name}
    ports = []
    while reader.peek() != "END":
        keyword = reader.take()
        if keyword == "PORT":
            port_class, groups = read_geometry(reader, f"a port of pin {name}")
            ports.append({"class": port_class, "layers": groups} if port_class else {"layers": groups})
            continue
        words = reader.statement()
        field = keyword.lower()
        if field not in PIN_FIELDS or len(words) != 1 or field in pin:
            reader.fail(f"{keyword} {' '.join(words)} ; in pin {name}")
        pin[field] = words[0]
    reader.take("END")
    reader.take(name)
    pin["ports"] = ports
    return pin


def read_macro(reader, name):
    macro = {"name": name, **{field: None for field in MACRO_FIELDS}}
    pins = []
    obstructions = None
    while reader.peek() != "END":
        keyword = reader.take()
        if keyword == "PIN":
            pin_name = reader.take()
            if any(pin["name"] == pin_name for pin in pins):
                reader.fail(f"pin {pin_name} appears twice")
            pins.append(read_pin(reader, pin_name))
            continue
        if keyword == "OBS":
            if obstructions is not None:
                reader.fail("a second OBS")
            _, obstructions = read_geometry(reader, "OBS")
            continue
        words = reader.statement()
        field = keyword.lower()
        if field not in MACRO_FIELDS or macro[field] is not None or not words:
            reader.fail(f"{keyword} {' '.join(words)} ; in macro {name}")
        if field == "size":
            if len(words) != 3 or words[1] != "BY":
                reader.fail(f"SIZE {' '.join(words)}")
            words = [number(words[0], reader), "BY", number(words[2], reader)]
        elif field == "origin":
            words = numbers(words, 2, reader).split()
        elif field == "foreign" and len(words) >= 3:
            words = [words[0], *numbers(words[1:3], 2, reader).split(), *words[3:]]
        macro[field] = " ".join(words)
    reader.take("END")
    reader.take(name)
    return macro, pins, obstructions or []


def read_lef(path):
    """The library statements, the one macro, its pins in file order and its obstructions."""
    reader = Reader(path)
    library = {"end_library": False}
    found = None
    ended = False
    while reader.peek() is not None:
        if ended:
            reader.fail("statement after END LIBRARY")
        keyword = reader.take()
        if keyword == "MACRO":
            if found is not None:
                reader.fail("a second MACRO")
            found = read_macro(reader, reader.take())
        elif keyword == "UNITS":
            units = {}
            while reader.peek() != "END":
                words = reader.statement()
                if len(words) != 3:
                    reader.fail(f"{' '.join(words)} ; in UNITS")
                units[" ".join(words[:2])] = number(words[2], reader)
            reader.take("END")
            reader.take("UNITS")
            library["units"] = units
        elif keyword == "END":
            reader.take("LIBRARY")
            ended = library["end_library"] = True
        elif keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and keyword.lower() not in library:
            words = reader.statement()
            if len(words) != 1:
                reader.fail(f"{keyword} {' '.join(words)} ;")
            library[keyword.lower()] = words[0]
        else:
            reader.fail(f"{keyword} at library level")
    if found is None:
        raise Unparsed(f"cannot parse {path}: no MACRO")
    macro, pins, obstructions = found
    return {"library": library, "macro": macro, "obstructions": obstructions, "pins": pins}


# Pins against the digest of the base build's DEF. The digest keeps only a
# hash of the sorted PINS statements and their fingerprints, hashed as
# flow/base_digest.py does, so each pin's statement is rebuilt from its LEF
# shapes the way the router writes it: FIXED and N at the centre of the first
# shape, supplies SPECIAL. Pin order cannot be checked this way.

def digest_lines(lines):
    hasher = hashlib.sha256()
    for line in lines:
        hasher.update(line.encode())
        hasher.update(b"\n")
    return hasher.hexdigest()[:32]


def fingerprint(text):
    return hashlib.sha256(text.encode()).digest()[:3]


def def_statement(pin, scale):
    shapes = [(group["layer"], shape.split()) for port in pin["ports"] for group in port["layers"]
              for shape in group["shapes"]]
    if not shapes or any(words[0] != "RECT" or len(words) != 5 for _, words in shapes):
        return None
    values = [[Decimal(value) * scale for value in words[1:]] for _, words in shapes]
    if any(value != int(value) for row in values for value in row):
        return None
    units = [(layer, [int(value) for value in row]) for (layer, _), row in zip(shapes, values)]
    x0, y0, x1, y1 = units[0][1]
    if (x0 + x1) % 2 or (y0 + y1) % 2:
        return None
    x, y = (x0 + x1) // 2, (y0 + y1) // 2
    words = ["-", pin["name"], "+", "NET", pin["name"]]
    if pin.get("use") in SUPPLY_USES:
        words += ["+", "SPECIAL"]
    words += ["+", "DIRECTION", pin.get("direction"), "+", "USE", pin.get("use"), "+", "PORT"]
    for layer, (a, b, c, d) in units:
        words += ["+", "LAYER", layer, "(", str(a - x), str(b - y), ")", "(", str(c - x), str(d - y), ")"]
    words += ["+", "FIXED", "(", str(x), str(y), ")", "N", ";"]
    return " ".join(str(word) for word in words)


def against_digest(record, path):
    """Faults of the pins against the digest's DEF pins, and what was compared."""
    with open(path) as handle:
        saved = json.load(handle)["def"]
    scale = Decimal(record["library"].get("units", {}).get("DATABASE MICRONS", "1000"))
    statements = {pin["name"]: def_statement(pin, scale) for pin in record["pins"]}
    faults = [f"pin {name} cannot be written as a DEF statement (shape not a RECT on the grid)"
              for name, text in statements.items() if text is None]
    if faults:
        return faults, None
    if len(statements) != saved["pins"]:
        faults.append(f"{len(statements)} pins, the digest {saved['pins']}")
    if digest_lines(sorted(statements.values())) != saved["pins_hash"]:
        packed = zlib.decompress(base64.b64decode("".join(saved["pin_prints"])))
        prints = {packed[start:start + 3] for start in range(0, len(packed), 3)}
        changed = [name for name, text in statements.items() if fingerprint(text) not in prints]
        faults += [f"pin {name} differs from its DEF statement in the digest" for name in changed]
        if not changed:
            faults.append("pin hash differs from the digest's")
    summary = {"file": path, "pins": saved["pins"], "pins_hash": saved["pins_hash"]}
    return faults, summary


# Comparison

def shape_text(ports):
    return "; ".join(f"{group['layer']} {', '.join(group['shapes'])}" for port in ports for group in port["layers"])


def compare(found, saved):
    faults = []
    for section in ("library", "macro"):
        for field in sorted(set(found[section]) | set(saved[section])):
            if found[section].get(field) != saved[section].get(field):
                faults.append(f"{section} {field}: {found[section].get(field)} against {saved[section].get(field)} "
                              f"in the record")

    names = [pin["name"] for pin in found["pins"]]
    recorded = [pin["name"] for pin in saved["pins"]]
    faults += [f"pin {name} of the record is missing" for name in recorded if name not in names]
    faults += [f"pin {name} is not in the record" for name in names if name not in recorded]
    common = set(names) & set(recorded)
    order = [name for name in names if name in common]
    expected = [name for name in recorded if name in common]
    if order != expected:
        moved = [index for index, (name, other) in enumerate(zip(order, expected)) if name != other]
        first = moved[0]
        faults.append(f"pin order: {len(moved)} pins at other places, first {order[first]} where the record has "
                      f"{expected[first]} (position {first + 1})")

    by_name = {pin["name"]: pin for pin in saved["pins"]}
    for pin in found["pins"]:
        old = by_name.get(pin["name"])
        if old is None:
            continue
        for field in PIN_FIELDS:
            if pin.get(field) != old.get(field):
                faults.append(f"pin {pin['name']} {field}: {pin.get(field)} against {old.get(field)} in the record")
        if pin["ports"] != old["ports"]:
            faults.append(f"pin {pin['name']} shapes: {shape_text(pin['ports'])} against "
                          f"{shape_text(old['ports'])} in the record")

    if found["obstructions"] != saved["obstructions"]:
        layers = [group["layer"] for group in found["obstructions"]]
        old_layers = [group["layer"] for group in saved["obstructions"]]
        if layers != old_layers:
            faults.append(f"obstructions on {' '.join(layers) or 'no layer'} against {' '.join(old_layers)} in the record")
        else:
            changed = [group["layer"] for group, old in zip(found["obstructions"], saved["obstructions"]) if group != old]
            faults.append(f"obstruction shapes differ on {' '.join(changed)}")
    return faults


# Output

def write_record(record, path):
    head = {key: record[key] for key in ("generator", "digest", "library", "macro", "obstructions")}
    text = json.dumps(head, indent=1)[:-2]
    rows = ",\n".join("  " + json.dumps(pin) for pin in record["pins"])
    with open(path, "w") as handle:
        handle.write(f"{text},\n \"pins\": [\n{rows}\n ]\n}}\n")


def sha256(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def summary(record):
    supplies = [pin["name"] for pin in record["pins"] if pin.get("use") in SUPPLY_USES]
    size = record["macro"]["size"] or "no size"
    return f"{record['macro']['name']} {size}, {len(record['pins']) - len(supplies)} signal pins, {len(supplies)} supply pins"


def make_record(args):
    record = read_lef(args.lef)
    record["digest"] = None
    if args.digest:
        faults, checked = against_digest(record, args.digest)
        for fault in faults:
            print(f"FAULT digest: {fault}")
        if faults:
            print(f"LEF RECORD FAIL: {args.lef} does not hold the pins of {args.digest}, no record written")
            return 1
        record["digest"] = {**checked, "result": "each pin equals its DEF statement (the digest holds no pin order)"}
    command = ["$PYTHON_EXE", "flow/lef_record.py"] + sys.argv[1:]
    record["generator"] = {
        "script": "flow/lef_record.py",
        "command": " ".join(word if word.startswith("$") else shlex.quote(word) for word in command),
        "source": {"file": args.lef, "sha256": sha256(args.lef), "run": args.run},
    }
    write_record(record, args.out)
    print(f"{args.out}: {summary(record)}" + (f", pins equal to {args.digest}" if args.digest else ""))
    return 0


def check(args):
    with open(args.record) as handle:
        saved = json.load(handle)
    found = read_lef(args.lef)
    faults = compare(found, saved)
    if args.digest:
        digest_faults, _ = against_digest(found, args.digest)
        faults += [f"digest: {fault}" for fault in digest_faults]
    for fault in faults:
        print(f"FAULT {fault}")
    if faults:
        print(f"LEF CHECK FAIL {len(faults)} faults: {args.lef} against {args.record}")
        return 1
    print(f"LEF CHECK PASS {args.lef}: {summary(found)}, every statement equal to {args.record} "
          f"({saved['generator']['source']['run']})")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    modes = parser.add_subparsers(dest="mode", required=True)
    record = modes.add_parser("record", help="write the record of a LEF")
    record.add_argument("lef")
    record.add_argument("--digest", help="digest of the base build, whose DEF pins the LEF must hold")
    record.add_argument("--run", required=True, help="run and commit that made the LEF")
    record.add_argument("--out", required=True)
    compare_mode = modes.add_parser("compare", help="compare a LEF with a record")
    compare_mode.add_argument("lef")
    compare_mode.add_argument("--record", required=True)
    compare_mode.add_argument("--digest", help="also hold the pins to this digest")
    args = parser.parse_args()

    try:
        for path in [args.lef, getattr(args, "record", None), args.digest]:
            if path and not os.path.isfile(path):
                raise Unparsed(f"cannot read {path}: no such file")
        return make_record(args) if args.mode == "record" else check(args)
    except Unparsed as error:
        print(f"FAULT {error}")
    except (OSError, ValueError, KeyError, TypeError, zlib.error) as error:
        print(f"FAULT cannot read the inputs: {error}")
    print("LEF CHECK FAIL" if args.mode == "compare" else "LEF RECORD FAIL")
    return 2


if __name__ == "__main__":
    sys.exit(main())
