import itertools
import pathlib
import random

import pytest

from rop_model import asm, fp16, isa, pack

PROGRAMS = pathlib.Path(__file__).resolve().parents[2] / "tests" / "cases" / "programs"

# channel values on a 1/8 grid plus a few awkward ones
VALUES = [index / 8 for index in range(9)] + [0.1, 1 / 3, 0.49, 0.51, 0.999]


def load(name):
    program = asm.assemble_file(PROGRAMS / f"{name}.asm")
    ucode = [None] * 256
    for address, word in program["words"]:
        ucode[address] = word
    return ucode, program["state"]


def run(name, src, dst, fmt=None):
    ucode, state = load(name)
    state = dict(state)
    if fmt is not None:
        state["format"] = fmt
    src_word = isa.join([fp16.from_float(value) for value in src])
    dst_word = dst if isinstance(dst, int) else isa.join([fp16.from_float(value) for value in dst])
    word, executed = isa.run_pixel(ucode, dict(state, src=src_word, dst_word=dst_word))
    return word, executed


def floats(word):
    return [fp16.to_float(channel) for channel in isa.split(word)]


def pairs():
    generator = random.Random(3)
    grid = list(itertools.product(VALUES, VALUES))
    return grid + [(generator.random(), generator.random()) for _ in range(200)]


def test_replace():
    word, executed = run("replace", [0.25, -3.0, 65504.0, 0.5], [1, 1, 1, 1])
    assert floats(word) == [0.25, -3.0, 65504.0, 0.5]
    assert executed == 1


def test_additive_and_multiply():
    src, dst = [0.25, 0.5, 1.5, 2.0], [0.5, 0.25, 0.5, 3.0]
    assert floats(run("additive", src, dst)[0]) == [0.75, 0.75, 2.0, 5.0]
    assert floats(run("multiply", src, dst)[0]) == [0.125, 0.125, 0.75, 6.0]


def test_alpha_blend():
    for s, d in pairs():
        alpha = s
        word, executed = run("alpha_blend", [s, d, s, alpha], [d, s, d, d])
        assert executed == 2
        got = floats(word)
        assert got[0] == pytest.approx(s * alpha + d * (1 - alpha), abs=2e-3)
        assert got[1] == pytest.approx(d * alpha + s * (1 - alpha), abs=2e-3)


def overlay(s, d):
    return 2 * s * d if d < 0.5 else 1 - 2 * (1 - s) * (1 - d)


def test_overlay():
    for s, d in pairs():
        word, executed = run("overlay", [s, s, d, s], [d, d, s, d])
        assert executed == 4
        got = floats(word)
        assert got[0] == pytest.approx(overlay(s, d), abs=2e-3), (s, d)
        assert got[2] == pytest.approx(overlay(d, s), abs=2e-3), (s, d)


def color_dodge(s, d):
    if d == 0:
        return 0.0
    if s >= 1:
        return 1.0
    return min(1.0, d / (1 - s))


def test_color_dodge():
    worst = 0
    for s, d in pairs():
        s16 = fp16.to_float(fp16.from_float(s))
        d16 = fp16.to_float(fp16.from_float(d))
        word, executed = run("color_dodge", [s, s, s, s], [d, d, d, d])
        assert executed == 5
        error = abs(floats(word)[0] - color_dodge(s16, d16))
        worst = max(worst, error)
    assert worst < 2 ** -9


def test_color_dodge_corners():
    # s = 1 gives 1 unless d = 0, and d = 0 always gives 0
    assert floats(run("color_dodge", [1, 1, 0, 0.5], [0.5, 0, 0, 0])[0]) == [1.0, 0.0, 0.0, 0.0]


def test_logic_xor():
    src = [1.0, 0.5, 0.0, 1.0]
    dst_word = 0xDEAD_BEEF_0F0F_0F0F
    word, executed = run("logic_xor", src, dst_word)
    assert word == (0xFF_00_80_FF ^ 0x0F0F_0F0F)
    assert executed == 1


def test_over_unorm10():
    dst_word = 1023 | 0 << 10 | 512 << 20 | 3 << 30
    word, _ = run("over_unorm10", [0.25, 0.5, 0.0, 0.5], dst_word)
    # s + d (1 - 0.5) per channel, with d unpacked from UNORM10
    assert word & 0x3FF == 767
    assert (word >> 10) & 0x3FF == 512
    assert (word >> 20) & 0x3FF == 256
    assert word >> 30 == 3


def test_tint_blend():
    c0 = [1.0, 0.5, 0.25, 0.75]
    for s, d in pairs()[:80]:
        src = [s, s, s, s]
        word, executed = run("tint_blend", src, [d, d, d, d])
        assert executed == 3
        tinted = [value * tint for value, tint in zip(src, c0)]
        alpha = tinted[3]
        expected = [value * alpha + d * (1 - alpha) for value in tinted]
        assert floats(word) == pytest.approx(expected, abs=2e-3)


def test_programs_in_unorm_formats():
    word, _ = run("alpha_blend", [1.0, 0.0, 0.5, 0.5], 0x00_FF_00_FF, fmt=pack.FMT_UNORM8)
    assert word == pack.pack([fp16.from_float(value) for value in (1.0, 0.0, 0.75, 0.25)], pack.FMT_UNORM8)
