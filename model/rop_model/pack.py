"""Stored tile word formats and the logic op."""

from fractions import Fraction

from . import fp16

FMT_FP16 = 0
FMT_UNORM8 = 1
FMT_UNORM10 = 2

# (bit offset, width) of R, G, B, A in the stored word
_FIELDS = {
    FMT_UNORM8: ((0, 8), (8, 8), (16, 8), (24, 8)),
    FMT_UNORM10: ((0, 10), (10, 10), (20, 10), (30, 2)),
}
_FP16_FIELDS = ((0, 16), (16, 16), (32, 16), (48, 16))


def _unpack_table(width):
    top = (1 << width) - 1
    return [fp16.from_fraction(Fraction(value, top)) for value in range(top + 1)]


_UNPACK = {width: _unpack_table(width) for width in (2, 8, 10)}


def _is_unorm(fmt):
    return fmt in _FIELDS


def unpack(word, fmt):
    """Four FP16 patterns (R, G, B, A) from a stored word."""
    if not _is_unorm(fmt):
        return [(word >> (16 * channel)) & 0xFFFF for channel in range(4)]
    return [_UNPACK[width][(word >> offset) & ((1 << width) - 1)]
            for offset, width in _FIELDS[fmt]]


def to_unorm(x, width):
    """One FP16 channel to an unsigned normalized integer of width bits."""
    top = (1 << width) - 1
    if fp16.is_nan(x) or x & fp16.SIGN or fp16.is_zero(x):
        return 0
    if x >= fp16.ONE:
        return top

    # x is normal and below 1.0, so exactly mantissa * 2**exponent
    mantissa = 1024 | (x & 0x3FF)
    shift = 25 - ((x >> 10) & 0x1F)
    scaled = mantissa * top
    value = scaled >> shift
    rest = scaled & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    if rest > half or (rest == half and value & 1):
        value += 1
    return value


def pack(channels, fmt):
    """64-bit stored word from four FP16 patterns."""
    if not _is_unorm(fmt):
        word = 0
        for channel, value in enumerate(channels):
            word |= (value & 0xFFFF) << (16 * channel)
        return word
    word = 0
    for value, (offset, width) in zip(channels, _FIELDS[fmt]):
        word |= to_unorm(value, width) << offset
    return word


def write_mask(fmt, write_disable):
    """Bits of the tile word that a pixel write stores, 1 = written.

    Bits 63:32 of a UNORM word belong to no channel and are always written."""
    mask = (1 << 64) - 1
    for channel, (offset, width) in enumerate(_FIELDS.get(fmt, _FP16_FIELDS)):
        if (write_disable >> channel) & 1:
            mask &= ~(((1 << width) - 1) << offset)
    return mask


def logic_op(src_word, dst_word, op, fmt=FMT_FP16):
    """Bitwise op where result bit = op[2s + d]."""
    mask = (1 << 64) - 1
    src_word &= mask
    dst_word &= mask
    result = 0
    if op & 8:
        result |= src_word & dst_word
    if op & 4:
        result |= src_word & ~dst_word
    if op & 2:
        result |= ~src_word & dst_word
    if op & 1:
        result |= ~src_word & ~dst_word
    result &= mask
    if _is_unorm(fmt):
        result &= 0xFFFFFFFF
    return result
