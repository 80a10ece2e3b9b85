from fractions import Fraction

import pytest

from rop_model import fp16, pack
import reference

ONE = 0x3C00
HALF = 0x3800
NAN = 0x7E00


def h(value):
    return fp16.from_fraction(Fraction(value))


def expected_unorm(x, width):
    top = (1 << width) - 1
    value = reference.value_of(x)
    if value is None or value <= 0:
        return 0
    if value >= 1:
        return top
    return reference.round_half_even(value * top)


# unpack

def test_unpack_unorm8_known_values():
    assert pack.unpack(0x00000000, pack.FMT_UNORM8) == [0, 0, 0, 0]
    assert pack.unpack(0xFF0080FF, pack.FMT_UNORM8) == [ONE, 0x3804, 0, ONE]
    # 1/255 = 0.00392..., nearest FP16 is 0x1C04
    assert pack.unpack(0x01, pack.FMT_UNORM8)[0] == 0x1C04


def test_unpack_unorm10_fields():
    word = 1023 | (512 << 10) | (1 << 20) | (2 << 30)
    r, g, b, a = pack.unpack(word, pack.FMT_UNORM10)
    assert r == ONE
    assert g == reference.encode(Fraction(512, 1023), False)
    assert b == reference.encode(Fraction(1, 1023), False)
    assert a == reference.encode(Fraction(2, 3), False)
    assert pack.unpack(3 << 30, pack.FMT_UNORM10)[3] == ONE


@pytest.mark.parametrize("width, fmt, channel", [(8, pack.FMT_UNORM8, 1), (10, pack.FMT_UNORM10, 2),
                                                 (2, pack.FMT_UNORM10, 3)])
def test_unpack_matches_exact_division(width, fmt, channel):
    offset = {pack.FMT_UNORM8: 8 * channel, pack.FMT_UNORM10: 10 * channel}[fmt]
    top = (1 << width) - 1
    for value in range(1, top + 1):
        unpacked = pack.unpack(value << offset, fmt)[channel]
        assert unpacked == reference.encode(Fraction(value, top), False)


def test_unpack_ignores_upper_half_for_unorm():
    assert pack.unpack(0xFFFFFFFF00000000, pack.FMT_UNORM8) == [0, 0, 0, 0]
    assert pack.unpack(0xFFFFFFFF00000000, pack.FMT_UNORM10) == [0, 0, 0, 0]


def test_fp16_unpacks_as_stored():
    word = 0x7C01_8001_3C00_1234
    assert pack.unpack(word, pack.FMT_FP16) == [0x1234, 0x3C00, 0x8001, 0x7C01]
    assert pack.unpack(word, 3) == [0x1234, 0x3C00, 0x8001, 0x7C01]


# pack

def test_pack_ties_to_even():
    # 0.5 * 255 = 127.5, 0.5 * 1023 = 511.5 and 0.5 * 3 = 1.5
    assert pack.pack([HALF] * 4, pack.FMT_UNORM8) == 0x80808080
    assert pack.pack([HALF] * 4, pack.FMT_UNORM10) == 512 | (512 << 10) | (512 << 20) | (2 << 30)


def test_pack_limits():
    channels = [NAN, 0x8000, h(-3), 0x0001]
    assert pack.pack(channels, pack.FMT_UNORM8) == 0
    assert pack.pack(channels, pack.FMT_UNORM10) == 0
    channels = [ONE, 0x7C00, h(2), 0x3C01]
    assert pack.pack(channels, pack.FMT_UNORM8) == 0xFFFFFFFF
    assert pack.pack(channels, pack.FMT_UNORM10) == 0xFFFFFFFF


def test_pack_rounds_to_nearest():
    # 0.25 * 255 = 63.75 and 0.75 * 1023 = 767.25
    assert pack.pack([0x3400, 0, 0, 0], pack.FMT_UNORM8) == 64
    assert pack.pack([0x3A00, 0, 0, 0], pack.FMT_UNORM10) == 767


@pytest.mark.parametrize("width", [2, 8, 10])
def test_pack_every_pattern_below_one(width):
    for x in list(range(0, 0x3C01)) + [0x8000 | bits for bits in range(0, 0x7C01, 97)]:
        assert pack.to_unorm(x, width) == expected_unorm(x, width), hex(x)


@pytest.mark.parametrize("fmt, width", [(pack.FMT_UNORM8, 8), (pack.FMT_UNORM10, 10)])
def test_round_trip(fmt, width):
    for value in range(1 << width):
        word = value | (value << width) | (value << 2 * width)
        if fmt == pack.FMT_UNORM8:
            word |= value << 24
        else:
            word |= (value & 3) << 30
        assert pack.pack(pack.unpack(word, fmt), fmt) == word


def test_pack_fp16_as_is():
    channels = [0x1234, 0x8001, 0x7E00, 0xFFFF]
    assert pack.pack(channels, pack.FMT_FP16) == 0xFFFF_7E00_8001_1234
    assert pack.pack(channels, 3) == 0xFFFF_7E00_8001_1234


def test_unorm10_layout():
    word = pack.pack([ONE, 0, ONE, ONE], pack.FMT_UNORM10)
    assert word == 0x3FF | (0x3FF << 20) | (3 << 30)


# logic op

def test_logic_op_named_cases():
    s, d = 0xF0F0_F0F0_1234_5678, 0xFF00_FF00_8765_4321
    assert pack.logic_op(s, d, 0b1100) == s
    assert pack.logic_op(s, d, 0b0110) == s ^ d
    assert pack.logic_op(s, d, 0b1000) == s & d
    assert pack.logic_op(s, d, 0b1010) == d
    assert pack.logic_op(s, d, 0b0000) == 0
    assert pack.logic_op(s, d, 0b1111) == (1 << 64) - 1


@pytest.mark.parametrize("op", range(16))
def test_logic_op_bit_rule(op):
    s = 0b1100 | (0b1100 << 60)
    d = 0b1010 | (0b1010 << 60)
    result = pack.logic_op(s, d, op)
    for bit in list(range(4)) + list(range(60, 64)):
        index = 2 * ((s >> bit) & 1) + ((d >> bit) & 1)
        assert (result >> bit) & 1 == (op >> index) & 1


def test_logic_op_unorm_clears_upper_half():
    s, d = 0x0000_0000_00FF_00FF, 0xFFFF_FFFF_0F0F_0F0F
    assert pack.logic_op(s, d, 0b0110, pack.FMT_UNORM8) == 0x0FF0_0FF0
    assert pack.logic_op(s, d, 0b1111, pack.FMT_UNORM10) == 0xFFFF_FFFF
    assert pack.logic_op(s, d, 0b1111, pack.FMT_FP16) == (1 << 64) - 1


# channel write mask

# bits of R, G, B and A in each format, typed from the stored word layouts
CHANNEL_BITS = {
    pack.FMT_FP16: (0x0000_0000_0000_FFFF, 0x0000_0000_FFFF_0000, 0x0000_FFFF_0000_0000, 0xFFFF_0000_0000_0000),
    pack.FMT_UNORM8: (0x0000_00FF, 0x0000_FF00, 0x00FF_0000, 0xFF00_0000),
    pack.FMT_UNORM10: (0x0000_03FF, 0x000F_FC00, 0x3FF0_0000, 0xC000_0000),
}
CHANNEL_BITS[3] = CHANNEL_BITS[pack.FMT_FP16]
MASK_GROUPS = [(0, 7), (8, 9), (10, 15), (16, 19), (20, 23), (24, 29), (30, 31), (32, 47), (48, 63)]


@pytest.mark.parametrize("fmt", range(4))
@pytest.mark.parametrize("write_disable", range(16))
def test_write_mask_every_channel(fmt, write_disable):
    kept = 0
    for channel in range(4):
        if (write_disable >> channel) & 1:
            kept |= CHANNEL_BITS[fmt][channel]
    assert pack.write_mask(fmt, write_disable) == ((1 << 64) - 1) & ~kept


@pytest.mark.parametrize("fmt", (pack.FMT_UNORM8, pack.FMT_UNORM10))
def test_write_mask_unorm_upper_half_always_written(fmt):
    assert pack.write_mask(fmt, 0b1111) == 0xFFFF_FFFF_0000_0000


def test_write_mask_field_zero_writes_everything():
    for fmt in range(4):
        assert pack.write_mask(fmt, 0) == (1 << 64) - 1


def test_write_mask_groups():
    columns = {}
    for bit in range(64):
        columns[bit] = tuple((pack.write_mask(fmt, field) >> bit) & 1 for fmt in range(4) for field in range(16))
    groups = []
    for first, last in MASK_GROUPS:
        assert len({columns[bit] for bit in range(first, last + 1)}) == 1
        groups.append(columns[first])
    assert len(set(groups)) == len(MASK_GROUPS)
