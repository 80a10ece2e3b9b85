#!/usr/bin/env python3
"""Write unit-test vectors for the blend lanes from the reference model.

Each file holds one vector a line in hex, inputs first and the expected
result last. Usage: gen_vectors.py OUTPUT_DIR [SEED]
"""

import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from rop_model import fp16, pack  # noqa: E402

SPECIAL = [
    0x0000, 0x8000, 0x0001, 0x03FF, 0x8200, 0x0400, 0x8400, 0x0401,
    0x3BFF, 0x3C00, 0xBC00, 0x3C01, 0x3800, 0xB800, 0x4000, 0xC000,
    0x7BFF, 0xFBFF, 0x7C00, 0xFC00, 0x7C01, 0x7E00, 0xFE00, 0x7FFF,
    0x1000, 0x0C00, 0x5800, 0x6C00, 0x3555, 0xB555, 0x2E66, 0x5BFF,
]


def random_half(rng):
    """Mostly normal values over the whole range, sometimes a special one."""
    if rng.random() < 0.1:
        return rng.choice(SPECIAL)
    return rng.getrandbits(16)


def near_product_negative(rng, a, b):
    """An addend close to -(a * b), to make the sum cancel."""
    product = fp16.fma(a, b, 0)
    if fp16.is_nan(product) or fp16.is_inf(product):
        return random_half(rng)
    step = rng.randint(-3, 3)
    magnitude = (product & 0x7FFF) + step
    if not 0 <= magnitude < 0x7C00:
        magnitude = product & 0x7FFF
    return (product ^ 0x8000) & 0x8000 | magnitude


def fma_vectors(rng, count):
    for a in SPECIAL:
        for b in SPECIAL:
            for c in SPECIAL:
                yield a, b, c
    for _ in range(count):
        a = random_half(rng)
        b = random_half(rng)
        kind = rng.random()
        if kind < 0.3:
            c = near_product_negative(rng, a, b)
        elif kind < 0.5:
            # addend within a few binades of the product
            product = fp16.fma(a, b, 0)
            exponent = min(30, max(1, ((product >> 10) & 0x1F) + rng.randint(-13, 13)))
            c = rng.getrandbits(1) << 15 | exponent << 10 | rng.getrandbits(10)
        else:
            c = random_half(rng)
        yield a, b, c
    # products that are exact ties at FP16 precision, plus an addend so small
    # that only the sticky bit tells the round
    ties = []
    while len(ties) < 400:
        mantissa_a = 1024 | rng.getrandbits(10)
        mantissa_b = 1024 | rng.getrandbits(10)
        product = mantissa_a * mantissa_b
        round_position = product.bit_length() - 12
        if product & ((2 << round_position) - 1) == 1 << round_position:
            ties.append((mantissa_a, mantissa_b))
    for mantissa_a, mantissa_b in ties:
        exponent_a = rng.randint(14, 24)
        exponent_b = rng.randint(14, 24)
        for alignment in range(24, 42):
            exponent_c = exponent_a + exponent_b - 2 - alignment
            if not 1 <= exponent_c <= 30:
                continue
            sign = rng.getrandbits(1) << 15
            a = rng.getrandbits(1) << 15 | exponent_a << 10 | (mantissa_a - 1024)
            b = rng.getrandbits(1) << 15 | exponent_b << 10 | (mantissa_b - 1024)
            c = sign | exponent_c << 10 | rng.choice([0, 0, 1, 2, 0x200, rng.getrandbits(10)])
            yield a, b, c

    # products near the flush boundary 2^-14
    for _ in range(count // 8):
        a = rng.getrandbits(1) << 15 | rng.randint(1, 14) << 10 | rng.getrandbits(10)
        exponent_b = max(1, min(30, 15 - 14 - ((a >> 10) & 0x1F) + 15 + rng.randint(-1, 1)))
        b = rng.getrandbits(1) << 15 | exponent_b << 10 | rng.getrandbits(10)
        c = rng.choice([0, 0x8000, 0x0400, 0x8400, rng.getrandbits(16)])
        yield a, b, c


def main():
    out = pathlib.Path(sys.argv[1])
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    rng = random.Random(seed)
    out.mkdir(parents=True, exist_ok=True)

    with open(out / "fma.hex", "w") as f:
        for a, b, c in fma_vectors(rng, 300000):
            f.write(f"{a:04x}{b:04x}{c:04x}{fp16.fma(a, b, c):04x}\n")

    with open(out / "one_minus.hex", "w") as f:
        for x in range(65536):
            f.write(f"{x:04x}{fp16.one_minus(x):04x}\n")

    with open(out / "rcp.hex", "w") as f:
        for x in range(65536):
            f.write(f"{x:04x}{fp16.rcp(x):04x}\n")

    # t is an FMA result, so never subnormal and only the canonical NaN
    with open(out / "minmax.hex", "w") as f:
        operations = {
            1: lambda t, d, e: fp16.min_num(t, d),
            2: lambda t, d, e: fp16.max_num(t, d),
            3: lambda t, d, e: fp16.sat(t),
            5: fp16.sel,
            0: lambda t, d, e: t,
            6: lambda t, d, e: t,
        }
        cases = [(t, d, e) for t in SPECIAL for d in SPECIAL for e in SPECIAL[::3]]
        cases += [(random_half(rng), random_half(rng), random_half(rng)) for _ in range(100000)]
        for t, d, e in cases:
            t = fp16.fma(t, 0x3C00, 0x8000)
            for post, operation in operations.items():
                f.write(f"{post:x}{t:04x}{d:04x}{e:04x}{operation(t, d, e):04x}\n")

    with open(out / "unpack.hex", "w") as f:
        for value in range(256):
            word = value * 0x01010101
            f.write(f"1{word:016x}{join(pack.unpack(word, 1)):016x}\n")
        for value in range(1024):
            word = value | value << 10 | value << 20 | (value & 3) << 30
            f.write(f"2{word:016x}{join(pack.unpack(word, 2)):016x}\n")
        for _ in range(2000):
            word = rng.getrandbits(64)
            for fmt in range(4):
                f.write(f"{fmt:x}{word:016x}{join(pack.unpack(word, fmt)):016x}\n")

    # control nibble: format in [1:0], logic enable in [2]
    with open(out / "pack.hex", "w") as f:
        for fmt in range(4):
            for x in range(65536):
                word = x * 0x0001000100010001
                f.write(f"{fmt:x}0{word:016x}{0:016x}{pack.pack(split(word), fmt):016x}\n")
        for _ in range(50000):
            fmt = rng.randrange(4)
            op = rng.randrange(16)
            word = join([random_half(rng) for _ in range(4)])
            destination = rng.getrandbits(64)
            packed = pack.logic_op(pack.pack(split(word), fmt), destination, op, fmt)
            f.write(f"{4 | fmt:x}{op:x}{word:016x}{destination:016x}{packed:016x}\n")


def split(word):
    return [(word >> (16 * channel)) & 0xFFFF for channel in range(4)]


def join(channels):
    return sum(value << (16 * channel) for channel, value in enumerate(channels))


if __name__ == "__main__":
    main()
