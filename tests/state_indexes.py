#!/usr/bin/env python3
"""Count the state words of each vector folder by register index.

Usage: state_indexes.py [--free N] [FOLDER ...]
With no folder, every ops.hex under tests/cases/vectors is read. With --free N
the check fails when any state word goes to index N.
"""

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
VECTORS = ROOT / "tests" / "cases" / "vectors"

OP_CODES = {0x00: "end", 0x01: "frag", 0x02: "kill", 0x04: "idle", 0x05: "reset", 0x06: "measure",
            0x07: "ready", 0x08: "segment", 0x09: "wait"}
OP_FRAG = 0x01
KIND_STATE = 2
INDEXES = 16
WORD = re.compile(r"[0-9a-fA-F]{96}")


def read_ops(path):
    """State-word counts by index, and the lines that could not be read."""
    counts = [0] * INDEXES
    faults = []
    words = 0
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if text.startswith("//"):
            continue
        if not WORD.fullmatch(text):
            faults.append("%s:%d: not a 384-bit op word: %r" % (path, number, text[:60]))
            continue
        word = int(text, 16)
        code = (word >> 320) & 0xFF
        if code not in OP_CODES:
            faults.append("%s:%d: unknown op code %02x" % (path, number, code))
            continue
        words += 1

        # Packets held during a reset are never accepted, so only fragment ops count
        if code == OP_FRAG and (word >> 286) & 3 == KIND_STATE:
            counts[(word >> 64) & 0xF] += 1
    if words == 0:
        faults.append("%s: no op words" % path)
    return counts, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--free", type=int, choices=range(INDEXES), metavar="N",
                        help="fail if any state word goes to index N")
    parser.add_argument("folders", nargs="*", type=Path)
    arguments = parser.parse_args()

    files = []
    faults = []
    if arguments.folders:
        for folder in arguments.folders:
            found = sorted(folder.rglob("ops.hex")) if folder.is_dir() else []
            if not found:
                faults.append("%s: no ops.hex" % folder)
            files += found
    else:
        files = sorted(VECTORS.rglob("ops.hex"))
        if not files:
            faults.append("%s: no ops.hex" % VECTORS)

    # table of counts
    rows = []
    totals = [0] * INDEXES
    for path in files:
        counts, file_faults = read_ops(path)
        faults += file_faults
        rows.append((path.parent.name, counts))
        totals = [total + count for total, count in zip(totals, counts)]
    width = max([len(name) for name, _ in rows] + [6])
    print("%-*s %s" % (width, "folder", " ".join("%5d" % index for index in range(INDEXES))))
    for name, counts in rows + [("total", totals)]:
        print("%-*s %s" % (width, name, " ".join("%5d" % count for count in counts)))

    if arguments.free is not None:
        for name, counts in rows:
            if counts[arguments.free]:
                faults.append("%s: %d state words to index %d" % (name, counts[arguments.free], arguments.free))

    for fault in faults:
        print("FAULT " + fault)
    if faults:
        print("STATE INDEX FAIL (%d faults)" % len(faults))
        return 1
    verdict = "index %d free in %d files" % (arguments.free, len(files)) if arguments.free is not None else \
        "%d files read" % len(files)
    print("STATE INDEX PASS: " + verdict)
    return 0


if __name__ == "__main__":
    sys.exit(main())
