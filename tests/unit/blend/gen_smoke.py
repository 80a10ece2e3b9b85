#!/usr/bin/env python3
"""Write a stimulus file for the partition smoke bench.

Usage: gen_smoke.py OUTPUT directed|random|rate [SEED or LENGTH]

The directed case checks hand-computed words: a one-instruction replace,
the two-instruction alpha blend, an UNORM8 XOR and a pixel with no
coverage. The random case runs the project's blend programs and random
programs against the reference model. The rate case streams 200 quads at
distinct positions through the first project program of the given length.
Each line of the output is one command for the bench:

    P p                          partition index
    C kind index data            microcode (kind 1) or state (kind 2) word
    Q tag row cov single s0..s3 e0..e3 mask
                                 quad: source and expected word of pixel
                                 j, mask bit j set where pixel j is written
    I pair row word              bank word before the run
    E pair row word              bank word after the run
"""

import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from rop_model import asm, fp16, isa, pack  # noqa: E402


class Scenario:
    def __init__(self, partition):
        self.lines = [f"P {partition}"]
        self.bank = {}
        self.initial = {}
        self.ucode = [None] * 256
        self.state = {}
        self.tag = 0

    def word(self, pair, row):
        return self.bank.get((pair, row), self.initial.setdefault((pair, row), 0))

    def set_initial(self, pair, row, word):
        self.initial[(pair, row)] = word
        self.bank[(pair, row)] = word

    def load(self, program):
        for address, word in program["words"]:
            self.ucode[address] = word
            self.lines.append(f"C 1 {address:x} {word:016x}")
        state = program["state"]
        self.state = {key: state[key] for key in ("program_start", "format", "logic_op_enable", "logic_op", "const0", "const1")}
        self.lines.append(f"C 2 0 {isa.ctrl_value(state):016x}")
        self.lines.append(f"C 2 1 {state['const0']:016x}")
        self.lines.append(f"C 2 2 {state['const1']:016x}")
        self.length = program["length"]

    def quad(self, row, sources, coverage, expected=None):
        results = []
        mask = 0
        for pixel in range(4):
            destination = self.word(pixel, row)
            result, executed = isa.run_pixel(self.ucode, dict(self.state, src=sources[pixel], dst_word=destination))
            assert executed == self.length
            if expected is not None:
                assert result == expected[pixel], f"model gives {result:016x}, hand value {expected[pixel]:016x}"
            if (coverage >> (4 * pixel)) & 0xF:
                mask |= 1 << pixel
                self.bank[(pixel, row)] = result
            results.append(result)
        single = 1 if self.length == 1 else 0
        fields = " ".join(f"{value:016x}" for value in sources + results)
        self.lines.append(f"Q {self.tag:x} {row:x} {coverage:04x} {single} {fields} {mask:x}")
        self.tag = (self.tag + 1) % 64

    def write(self, path):
        body = [f"I {pair} {row:x} {word:016x}" for (pair, row), word in sorted(self.initial.items())]
        body += self.lines
        body += [f"E {pair} {row:x} {word:016x}" for (pair, row), word in sorted(self.bank.items())]
        pathlib.Path(path).write_text("\n".join(body) + "\n")


def halves(*values):
    return sum(value << (16 * channel) for channel, value in enumerate(values))


def directed(scenario):
    # One-instruction replace: the source goes out as it is
    scenario.load(asm.assemble("mov out, src\n"))
    source = halves(0x3C00, 0x3800, 0x3400, 0x3C00)
    scenario.quad(5, [source] * 4, 0xFFFF, [source] * 4)

    # Alpha blend: r0 = dst * (1 - src.a), out = src * src.a + r0
    scenario.load(asm.assemble_file(ROOT / "tests/cases/programs/alpha_blend.asm"))
    for pixel in range(4):
        scenario.set_initial(pixel, 9, halves(0x3800, 0x3800, 0x3800, 0x3C00))
    source = halves(0x3C00, 0x3800, 0x3400, 0x3800)
    blended = halves(0x3A00, 0x3800, 0x3600, 0x3A00)
    scenario.quad(9, [source] * 4, 0xFFFF, [blended] * 4)

    # UNORM8 with XOR: 1.0, 0.5, 0, 0.25 pack to FF, 80 (tie to even), 00, 40
    scenario.load(asm.assemble(".format unorm8\n.logic_op xor\nmov out, src\n"))
    for pixel in range(4):
        scenario.set_initial(pixel, 0x21, 0xAAAAAAAA12345678)
    source = halves(0x3C00, 0x3800, 0x0000, 0x3400)
    scenario.quad(0x21, [source] * 4, 0x0F0F, [0x5234D687] * 4)


def random_program(rng):
    """A straight-line program that reads only registers written before."""
    length = rng.choice([1, 1, 2, 2, 3, 4])
    words = []
    written = set()
    for index in range(length):
        fields = {}
        readable = sorted(written)
        for name in ("opa", "opb", "opc", "opd", "ope"):
            choices = list(range(8)) + [10, 15]
            if readable:
                choices += [isa.RA, isa.RB] * 2
            select = rng.choice(choices)
            modifiers = rng.choice([0, 0, isa.ALPHA, isa.ONE_MINUS, isa.NEG, isa.ALPHA | isa.ONE_MINUS | isa.NEG])
            fields[name] = select | modifiers
        if readable:
            fields["ra"] = rng.choice(readable)
            fields["rb"] = rng.choice(readable)
        fields["post"] = rng.randrange(8)
        last = index == length - 1
        fields["wr"] = 1 if not last or rng.random() < 0.3 else 0
        fields["rd"] = rng.randrange(8)
        fields["last"] = 1 if last else 0
        if fields["wr"]:
            written.add(fields["rd"])
        words.append(isa.encode(fields))
    start = rng.randrange(256)
    state = {
        "program_start": start,
        "format": rng.randrange(4),
        "logic_op_enable": 1 if rng.random() < 0.2 else 0,
        "logic_op": rng.randrange(16),
        "const0": random_word(rng),
        "const1": random_word(rng),
    }
    return {"words": [((start + i) % 256, word) for i, word in enumerate(words)], "state": state, "length": length}


def random_half(rng):
    kind = rng.random()
    if kind < 0.5:
        # mostly within a few binades of 1.0
        return rng.getrandbits(1) << 15 | rng.randint(11, 17) << 10 | rng.getrandbits(10)
    if kind < 0.6:
        return rng.choice([0x0000, 0x8000, 0x3C00, 0x7C00, 0xFC00, 0x7E00, 0x0001, 0x7BFF])
    return rng.getrandbits(16)


def random_word(rng):
    return halves(*(random_half(rng) for _ in range(4)))


def random_case(scenario, rng):
    programs = sorted((ROOT / "tests/cases/programs").glob("*.asm"))
    for phase in range(12):
        if phase < len(programs):
            program = asm.assemble_file(programs[phase])
        else:
            program = random_program(rng)
        scenario.load(program)
        rows = list(range(256))
        for _ in range(rng.randint(20, 60)):
            # a few rows again and again, so quads at one position follow each other
            row = rng.choice(rows[:8]) if rng.random() < 0.3 else rng.choice(rows)
            coverage = rng.getrandbits(16) if rng.random() < 0.3 else 0xFFFF
            for pixel in range(4):
                if (pixel, row) not in scenario.bank:
                    scenario.set_initial(pixel, row, random_word(rng))
            scenario.quad(row, [random_word(rng) for _ in range(4)], coverage)


def rate_case(scenario, rng, length):
    for path in sorted((ROOT / "tests/cases/programs").glob("*.asm")):
        program = asm.assemble_file(path)
        if program["length"] == length:
            break
    else:
        sys.exit(f"no program of length {length}")
    scenario.load(program)
    for row in range(200):
        for pixel in range(4):
            scenario.set_initial(pixel, row, random_word(rng))
        scenario.quad(row, [random_word(rng) for _ in range(4)], 0xFFFF)


def main():
    output = sys.argv[1]
    mode = sys.argv[2]
    number = int(sys.argv[3]) if len(sys.argv) > 3 else 1
    rng = random.Random(number)
    scenario = Scenario(number % 4)
    if mode == "directed":
        directed(scenario)
    elif mode == "rate":
        rate_case(scenario, rng, number)
    else:
        random_case(scenario, rng)
    scenario.write(output)


if __name__ == "__main__":
    main()
