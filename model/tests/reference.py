"""Slow rounding written apart from the model, to cross-check it."""

from fractions import Fraction


def value_of(bits):
    """Exact value of a pattern after DAZ, or None for NaN."""
    sign = -1 if bits & 0x8000 else 1
    biased = (bits >> 10) & 0x1F
    fraction = bits & 0x3FF
    if biased == 31:
        return None if fraction else sign * float("inf")
    if biased == 0:
        return Fraction(0)
    return sign * Fraction(1024 + fraction, 1024) * Fraction(2) ** (biased - 15)


def round_half_even(value):
    floor = value.numerator // value.denominator
    rest = value - floor
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and floor % 2):
        return floor + 1
    return floor


def encode(value, negative):
    """Round a nonzero exact value to FP16 with flush and overflow."""
    sign = 0x8000 if negative else 0
    magnitude = abs(value)
    exponent = 0
    while magnitude >= 2 * Fraction(2) ** exponent:
        exponent += 1
    while magnitude < Fraction(2) ** exponent:
        exponent -= 1
    significand = round_half_even(magnitude / Fraction(2) ** (exponent - 10))
    if significand == 2048:
        significand = 1024
        exponent += 1
    if exponent > 15:
        return sign | 0x7C00
    if exponent < -14:
        return sign
    return sign | ((exponent + 15) << 10) | (significand - 1024)


def fma(a, b, c):
    va, vb, vc = value_of(a), value_of(b), value_of(c)
    if va is None or vb is None or vc is None:
        return 0x7E00
    sa, sb, sc = a >> 15, b >> 15, c >> 15
    sp = sa ^ sb
    infinite_a = isinstance(va, float)
    infinite_b = isinstance(vb, float)
    if infinite_a or infinite_b:
        if va == 0 or vb == 0:
            return 0x7E00
        if isinstance(vc, float) and sc != sp:
            return 0x7E00
        return (sp << 15) | 0x7C00
    if isinstance(vc, float):
        return c
    exact = va * vb + vc
    if exact == 0:
        product_negative = sp == 1
        return 0x8000 if product_negative and sc else 0
    return encode(exact, exact < 0)
