"""FP16 arithmetic of the blend lanes, bit exact.

Every function takes and returns 16-bit patterns. The rules are those of
the interface specification, section "Arithmetic". Where that section is
silent we decided as follows, and the RTL must do the same:

* "Rounded magnitude below 2^-14" means the value rounded to 11 significant
  bits with an unbounded exponent, as a normalize-round-flush datapath
  gives. So 2^-14 - 2^-25 flushes to zero, while anything from the tie
  2^-14 - 2^-26 upwards rounds to 2^-14 (0x0400).
* A flushed or underflowed RCP result is a zero with the sign of x.
* min_num, max_num, sat and sel take subnormal inputs as signed zero and
  return the flushed value, and return 0x7E00 for any NaN they pass on. No
  unit ever outputs a subnormal or a NaN other than 0x7E00.
* neg flips the sign of a subnormal as it is (it is a sign flip, not a unit).
"""

from fractions import Fraction

NAN = 0x7E00
POS_INF = 0x7C00
NEG_INF = 0xFC00
ONE = 0x3C00
SIGN = 0x8000

_MIN_NORMAL_EXP = 1
_MAX_EXP = 30


def is_nan(x):
    return (x & 0x7C00) == 0x7C00 and (x & 0x03FF) != 0


def is_inf(x):
    return (x & 0x7FFF) == 0x7C00


def is_zero(x):
    # subnormals count as zero
    return (x & 0x7C00) == 0


def _flush(x):
    if is_nan(x):
        return NAN
    if is_zero(x):
        return x & SIGN
    return x


def _round(sign, magnitude, exponent):
    """Round sign * magnitude * 2**exponent (magnitude > 0) to FP16."""
    length = magnitude.bit_length()
    if length > 11:
        shift = length - 11
        kept = magnitude >> shift
        rest = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
            if kept == 2048:
                kept = 1024
                shift += 1
        exponent += shift
    else:
        kept = magnitude << (11 - length)
        exponent -= 11 - length

    biased = exponent + 10 + 15
    sign_bit = SIGN if sign else 0
    if biased > _MAX_EXP:
        return sign_bit | POS_INF
    if biased < _MIN_NORMAL_EXP:
        return sign_bit
    return sign_bit | (biased << 10) | (kept - 1024)


def _parts(x):
    """Sign, integer significand and exponent of a normal value."""
    biased = (x >> 10) & 0x1F
    return x >> 15, 1024 | (x & 0x3FF), biased - 25


# operand classes, decoded once for all 65536 patterns
_ZERO, _NORMAL, _INF, _NAN = range(4)


def _classify(x):
    if is_nan(x):
        return _NAN, 0, 0, 0
    if is_inf(x):
        return _INF, x >> 15, 0, 0
    if is_zero(x):
        return _ZERO, x >> 15, 0, 0
    return (_NORMAL,) + _parts(x)


_DECODED = [_classify(x) for x in range(1 << 16)]


def fma(a, b, c):
    """a * b + c with one rounding."""
    a_class, a_sign, a_mant, a_exp = _DECODED[a]
    b_class, b_sign, b_mant, b_exp = _DECODED[b]
    c_class, c_sign, c_mant, c_exp = _DECODED[c]
    if a_class == _NAN or b_class == _NAN or c_class == _NAN:
        return NAN

    product_sign = a_sign ^ b_sign
    if a_class == _INF or b_class == _INF:
        if a_class == _ZERO or b_class == _ZERO:
            return NAN
        if c_class == _INF and c_sign != product_sign:
            return NAN
        return (product_sign << 15) | POS_INF
    if c_class == _INF:
        return c

    product_zero = a_class == _ZERO or b_class == _ZERO
    if product_zero:
        if c_class == _ZERO:
            return SIGN if product_sign and c_sign else 0
        return _round(c_sign, c_mant, c_exp)
    product = a_mant * b_mant
    product_exp = a_exp + b_exp
    if c_class == _ZERO:
        return _round(product_sign, product, product_exp)

    # align both terms to the smaller exponent and add as integers
    base = min(product_exp, c_exp)
    total = (product << (product_exp - base)) * (-1 if product_sign else 1)
    total += (c_mant << (c_exp - base)) * (-1 if c_sign else 1)
    if total == 0:
        return 0
    return _round(total < 0, abs(total), base)


def neg(x):
    if is_nan(x):
        return NAN
    return x ^ SIGN


def one_minus(x):
    return fma(ONE, ONE, neg(x))


def min_num(a, b):
    a, b = _flush(a), _flush(b)
    if a == NAN:
        return b
    if b == NAN:
        return a
    return a if _order_key(a) <= _order_key(b) else b


def max_num(a, b):
    a, b = _flush(a), _flush(b)
    if a == NAN:
        return b
    if b == NAN:
        return a
    return a if _order_key(a) >= _order_key(b) else b


def _order_key(x):
    # total order on non-NaN patterns with -0 below +0
    if x & SIGN:
        return -(x & 0x7FFF) - 1
    return x


def sat(x):
    x = _flush(x)
    if x == NAN or x & SIGN:
        return 0
    if x > ONE:
        return ONE
    return x


def _rcp_entry(index):
    exact = Fraction(2) / (1 + Fraction(2 * index + 1, 64)) - 1
    return min(round(1024 * exact), 1023)


RCP_TABLE = [_rcp_entry(index) for index in range(32)]


def rcp(x):
    """Reciprocal seed, accurate to about 1.6%."""
    x = _flush(x)
    if x == NAN:
        return NAN
    sign_bit = x & SIGN
    if is_zero(x):
        return sign_bit | POS_INF
    if is_inf(x):
        return sign_bit
    biased = (x >> 10) & 0x1F
    result_exp = 29 - biased
    if result_exp < 1:
        return sign_bit
    return sign_bit | (result_exp << 10) | RCP_TABLE[(x >> 5) & 0x1F]


def sel(t, d, e):
    """d where t is negative and nonzero, else e."""
    t = _flush(t)
    if t != NAN and t & SIGN and not is_zero(t):
        return _flush(d)
    return _flush(e)


def from_fraction(value):
    """Round an exact rational to FP16 by the lane rules."""
    value = Fraction(value)
    if value == 0:
        return 0
    sign = value < 0
    value = abs(value)
    numerator, denominator = value.numerator, value.denominator

    # scale to at least 24 quotient bits, keep a sticky bit for the rest
    shift = 24 - (numerator.bit_length() - denominator.bit_length())
    if shift > 0:
        numerator <<= shift
    else:
        denominator <<= -shift
    quotient, remainder = divmod(numerator, denominator)
    quotient = (quotient << 1) | (1 if remainder else 0)
    return _round(sign, quotient, -shift - 1)


def from_float(value):
    if value != value:
        return NAN
    if value in (float("inf"), float("-inf")):
        return POS_INF if value > 0 else NEG_INF
    if value == 0:
        return SIGN if str(value).startswith("-") else 0
    return from_fraction(Fraction(value))


def to_float(bits):
    """IEEE meaning of a pattern, subnormals included."""
    sign = -1.0 if bits & SIGN else 1.0
    biased = (bits >> 10) & 0x1F
    fraction = bits & 0x3FF
    if biased == 0x1F:
        return float("nan") if fraction else sign * float("inf")
    if biased == 0:
        return sign * fraction * 2.0 ** -24
    return sign * (1024 + fraction) * 2.0 ** (biased - 25)
