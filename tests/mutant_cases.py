"""Stimulus for mutants that the locked runs leave alive, for gen_cases.py to append to a run."""

import struct
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

from rop_model import asm  # noqa: E402
from rop_model import isa  # noqa: E402

STATE_CTRL = 0
STATE_CONST0 = 1
FULL = 0xFFFF
FLAG_LATENCY_EXACT = 1 << 1


def half(value):
    return int.from_bytes(struct.pack("<e", value), "little")


def rgba(channels):
    return sum((value & 0xFFFF) << (16 * index) for index, value in enumerate(channels))


def free_address(vectors, length):
    """Lowest microcode address with length words that no loaded program uses."""
    used = {address for program in vectors.loaded.values() for address, _ in program.words}
    return next(base for base in range(256) if not used & set(range(base, base + length)))


def load_words(vectors, text):
    """Assembles text at a free address and returns its start."""
    words = sorted(asm.assemble(text)["words"])
    base = free_address(vectors, len(words))
    for offset, (_, word) in enumerate(words):
        vectors.ucode(base + offset, word)
    return base


def fma_cancellation(vectors, first_spot=0):
    """Products that nearly cancel against the addend in every lane.

    With x = 2^5 (1 + k/1024) and c0 = 2^10 (1 + 2k/1024), x * x - c0 is 2^-10 k^2, so the
    stage-2 magnitude keeps its leading one at window bit 3 to 8 and the normalizing shift is
    33 to 28. No other run leaves the top 26 bits of that magnitude clear with a normal result,
    and an error in the shift there changes the exponent by its own amount.
    """
    base = load_words(vectors, "fma out, src, src, -c0")
    for group in range(4):
        steps = [(group + lane) % 5 + 1 for lane in range(4)]
        vectors.state(STATE_CTRL, isa.ctrl_value({"program_start": base}))
        vectors.state(STATE_CONST0, rgba([half(1024.0 * (1 + 2 * k / 1024)) for k in steps]))
        for sign in (0, 1):
            source = rgba([half(32.0 * (1 + k / 1024)) | sign << 15 for k in steps])
            for spot in range(first_spot + 8 * group + 4 * sign, first_spot + 8 * group + 4 * sign + 4):
                qx, qy = vectors.position(spot)
                vectors.quad([source] * 4, FULL, qx, qy)
    vectors.tile(0)


def second_partition_orders(vectors, pairs=32, first_spot=64):
    """One-instruction quads in pairs, then one isolated quad for every tag.

    The second quad of a pair goes to the next partition while the first is still being sent.
    The idle cycles before a pair step through 0 to 7 and the second quad follows 0 to 3 cycles
    behind the first, so it starts at every slot phase, in every pixel order, and retires alone
    or together with the first. A partition that reports such a quad done twice leaves its done
    bit set at the top once the quad has retired, and the next quad with that tag then retires
    early, before it is even accepted. The isolated quads afterwards give every tag that chance.
    """
    base = load_words(vectors, "fma out, src, one, dst")
    vectors.state(STATE_CTRL, isa.ctrl_value({"program_start": base}))
    for pair in range(pairs):
        vectors.idle(pair % 8)
        for member in range(2):
            qx, qy = vectors.position(first_spot + 2 * pair + member)
            vectors.quad(vectors.pixels(), FULL, qx, qy, gap=member * (pair // 8 % 4))
    for index in range(64):
        vectors.idle(index % 4)
        qx, qy = vectors.position(first_spot + index)
        vectors.quad(vectors.pixels(), FULL, qx, qy, latency=FLAG_LATENCY_EXACT)
    vectors.tile(0)
