import random
from fractions import Fraction

import pytest

from rop_model import fp16
import reference

ONE = 0x3C00
HALF = 0x3800
TWO = 0x4000
QUARTER = 0x3400
MAX_NORMAL = 0x7BFF
MIN_NORMAL = 0x0400
NAN = 0x7E00
INF = 0x7C00
NEG_INF = 0xFC00


def h(value):
    return fp16.from_fraction(Fraction(value))


# FMA basics and rounding

def test_one_times_one_plus_zero():
    assert fp16.fma(ONE, ONE, 0) == 0x3C00


def test_exact_products():
    assert fp16.fma(TWO, HALF, QUARTER) == h(Fraction(5, 4))
    assert fp16.fma(h(3), h(-7), h(100)) == h(79)


def test_tie_rounds_to_even_down():
    # 1 + 2^-11 lies halfway between 1.0 and 1 + 2^-10
    assert fp16.fma(ONE, h(Fraction(1, 2048)), ONE) == 0x3C00


def test_tie_rounds_to_even_up():
    assert fp16.fma(ONE, h(Fraction(1, 2048)), 0x3C01) == 0x3C02


def test_sticky_bits_break_tie():
    # 2^-11 + 2^-22 from the product pushes past the midpoint
    above = h(Fraction(1, 2048) + Fraction(1, 2 ** 21))
    assert fp16.fma(ONE, above, ONE) == 0x3C01


def test_single_rounding():
    # (1 + 3 * 2^-10)^2 - 1 keeps the 9 * 2^-20 term only without an
    # intermediate rounding of the product
    a = 0x3C03
    exact = Fraction(1027, 1024) ** 2 - 1
    assert fp16.fma(a, a, 0xBC00) == h(exact)
    assert h(exact) != h(Fraction(6, 1024))


def test_overflow_to_infinity():
    assert fp16.fma(MAX_NORMAL, ONE, h(16)) == INF
    assert fp16.fma(MAX_NORMAL, ONE, h(15)) == MAX_NORMAL
    assert fp16.fma(MAX_NORMAL, TWO, 0) == INF
    assert fp16.fma(MAX_NORMAL, TWO | 0x8000, 0) == NEG_INF


# NaN and infinity

@pytest.mark.parametrize("nan", [0x7E00, 0x7C01, 0xFFFF, 0xFE00])
def test_nan_input_gives_canonical_nan(nan):
    assert fp16.fma(nan, ONE, 0) == NAN
    assert fp16.fma(ONE, nan, 0) == NAN
    assert fp16.fma(0, 0, nan) == NAN


def test_infinity_times_zero():
    assert fp16.fma(INF, 0, ONE) == NAN
    assert fp16.fma(0x8000, NEG_INF, 0) == NAN


def test_infinity_times_subnormal_is_nan():
    assert fp16.fma(INF, 0x0001, 0) == NAN


def test_opposite_infinities():
    assert fp16.fma(INF, ONE, NEG_INF) == NAN
    assert fp16.fma(INF, ONE, INF) == INF
    assert fp16.fma(ONE, h(5), NEG_INF) == NEG_INF
    assert fp16.fma(NEG_INF, NEG_INF, h(-3)) == INF


# signed zero, DAZ and FTZ

def test_zero_sum_signs():
    assert fp16.fma(0, ONE, 0) == 0
    assert fp16.fma(0x8000, ONE, 0x8000) == 0x8000
    assert fp16.fma(0x8000, ONE, 0) == 0
    assert fp16.fma(0x8000, 0x8000, 0x8000) == 0
    assert fp16.fma(ONE, 0xBC00, ONE) == 0


def test_subnormal_inputs_are_zero():
    assert fp16.fma(0x0001, ONE, 0) == 0
    assert fp16.fma(0x03FF, ONE, ONE) == ONE
    assert fp16.fma(0x8001, ONE, 0x8000) == 0x8000
    assert fp16.fma(ONE, ONE, 0x83FF) == ONE


def test_tiny_results_flush_with_sign():
    assert fp16.fma(MIN_NORMAL, HALF, 0) == 0
    assert fp16.fma(MIN_NORMAL, HALF | 0x8000, 0) == 0x8000
    # 2^-14 - 2^-25 is below 2^-14 after rounding to 11 bits
    assert fp16.fma(h(Fraction(23, 32)), h(Fraction(89, 64) / 2 ** 14), 0) == 0


def test_flush_boundary_tie_rounds_up_to_min_normal():
    # 63/64 * 65/64 = 1 - 2^-12, so the product is 2^-14 - 2^-26
    product = fp16.fma(h(Fraction(63, 64)), h(Fraction(65, 64) / 2 ** 14), 0)
    assert product == MIN_NORMAL


def test_cancellation_below_min_normal():
    # 3 * 2^-14 - 2.25 * 2^-14 leaves 0.75 * 2^-14
    a = h(Fraction(3, 2 ** 14))
    b = h(Fraction(-9, 2 ** 16))
    assert fp16.fma(a, ONE, b) == 0
    assert fp16.fma(b, ONE, a) == 0
    assert fp16.fma(fp16.neg(a), ONE, fp16.neg(b)) == 0x8000


def test_fma_against_independent_rounding():
    generator = random.Random(7)
    specials = [0, 0x8000, 0x0001, 0x8200, ONE, 0xBC00, MAX_NORMAL, MIN_NORMAL,
                INF, NEG_INF, NAN, 0x7C01, HALF, 0x3BFF, 0x0401]
    for _ in range(20000):
        operands = []
        for _ in range(3):
            if generator.random() < 0.15:
                operands.append(generator.choice(specials))
            elif generator.random() < 0.5:
                # nearby exponents so that cancellation happens often
                operands.append((generator.getrandbits(1) << 15) | ((generator.randint(12, 18)) << 10)
                                | generator.getrandbits(10))
            else:
                operands.append(generator.getrandbits(16))
        assert fp16.fma(*operands) == reference.fma(*operands), [hex(x) for x in operands]


# one minus and negate

def test_one_minus():
    assert fp16.one_minus(QUARTER) == 0x3A00
    assert fp16.one_minus(ONE) == 0
    assert fp16.one_minus(0x3C01) == 0x9400
    assert fp16.one_minus(0x0001) == ONE
    assert fp16.one_minus(INF) == NEG_INF
    assert fp16.one_minus(NEG_INF) == INF
    assert fp16.one_minus(0x7C01) == NAN


def test_one_minus_rounds_once():
    # 1 - 2^-12 is a tie between 1 - 2^-11 and 1.0
    assert fp16.one_minus(h(Fraction(1, 4096))) == ONE
    assert fp16.one_minus(h(Fraction(3, 4096))) == h(1 - Fraction(4, 4096))


def test_neg():
    assert fp16.neg(ONE) == 0xBC00
    assert fp16.neg(0) == 0x8000
    assert fp16.neg(0x8001) == 0x0001
    assert fp16.neg(0x7C01) == NAN
    assert fp16.neg(0xFE00) == NAN


# min and max

def test_min_max_ordinary():
    assert fp16.min_num(h(-1), HALF) == h(-1)
    assert fp16.max_num(h(-1), HALF) == HALF
    assert fp16.max_num(NEG_INF, ONE) == ONE
    assert fp16.min_num(INF, MAX_NORMAL) == MAX_NORMAL


def test_min_max_one_nan():
    assert fp16.min_num(ONE, NAN) == ONE
    assert fp16.min_num(0x7C01, TWO) == TWO
    assert fp16.max_num(NAN, TWO) == TWO
    assert fp16.max_num(h(-3), 0xFFFF) == h(-3)


def test_min_max_both_nan():
    assert fp16.min_num(0x7C01, 0xFFFF) == NAN
    assert fp16.max_num(NAN, 0x7D00) == NAN


def test_min_max_signed_zeros():
    assert fp16.min_num(0x8000, 0) == 0x8000
    assert fp16.min_num(0, 0x8000) == 0x8000
    assert fp16.max_num(0x8000, 0) == 0
    assert fp16.max_num(0, 0x8000) == 0


def test_min_max_flush_subnormals():
    assert fp16.min_num(0x0005, ONE) == 0
    assert fp16.max_num(0x8005, h(-1)) == 0x8000


# saturate and select

@pytest.mark.parametrize("value, expected", [
    (NAN, 0), (0x7C01, 0), (0x8000, 0), (h(-2), 0), (NEG_INF, 0), (0x8001, 0),
    (TWO, ONE), (INF, ONE), (0x3C01, ONE), (HALF, HALF), (ONE, ONE), (0, 0),
])
def test_sat(value, expected):
    assert fp16.sat(value) == expected


def test_sel():
    d, e = h(10), h(20)
    assert fp16.sel(h(-1), d, e) == d
    assert fp16.sel(NEG_INF, d, e) == d
    assert fp16.sel(0x8000, d, e) == e
    assert fp16.sel(0x8001, d, e) == e
    assert fp16.sel(NAN, d, e) == e
    assert fp16.sel(0xFE00, d, e) == e
    assert fp16.sel(ONE, d, e) == e
    assert fp16.sel(0, d, e) == e


def test_sel_canonical_outputs():
    assert fp16.sel(h(-1), 0x7C01, ONE) == NAN
    assert fp16.sel(ONE, ONE, 0x8003) == 0x8000


# reciprocal seed

def test_rcp_table_entries():
    assert len(fp16.RCP_TABLE) == 32
    # round(1024 * 63/65) and round(1024/127)
    assert fp16.RCP_TABLE[0] == 992
    assert fp16.RCP_TABLE[31] == 8
    assert fp16.RCP_TABLE[16] == 327
    assert all(0 <= entry <= 1023 for entry in fp16.RCP_TABLE)
    for index, entry in enumerate(fp16.RCP_TABLE):
        exact = Fraction(1024) * (Fraction(128, 65 + 2 * index) - 1)
        assert entry == reference.round_half_even(exact)


def test_rcp_values():
    assert fp16.rcp(ONE) == 0x3BE0
    assert fp16.rcp(TWO) == 0x37E0
    assert fp16.rcp(0xBC00) == 0xBBE0
    assert fp16.rcp(h(Fraction(3, 2))) == (14 << 10) | fp16.RCP_TABLE[16]


def test_rcp_special():
    assert fp16.rcp(0) == INF
    assert fp16.rcp(0x8000) == NEG_INF
    assert fp16.rcp(0x0200) == INF
    assert fp16.rcp(INF) == 0
    assert fp16.rcp(NEG_INF) == 0x8000
    assert fp16.rcp(0x7C01) == NAN


def test_rcp_exponent_limits():
    # biased exponent 28 gives 1, 29 and 30 go below 1 and give zero
    assert fp16.rcp(0x7000) == 0x0400 | 992
    assert fp16.rcp(0x7400) == 0
    assert fp16.rcp(0xF7FF) == 0x8000
    assert fp16.rcp(MIN_NORMAL) == (28 << 10) | 992


def test_rcp_seed_accuracy():
    for fraction in range(1024):
        x = 0x3C00 | fraction
        product = fp16.to_float(x) * fp16.to_float(fp16.rcp(x))
        assert abs(product - 1) < 0.017


# conversion helpers

def test_from_float():
    assert fp16.from_float(1.0) == ONE
    assert fp16.from_float(-0.0) == 0x8000
    assert fp16.from_float(65520.0) == INF
    assert fp16.from_float(65519.0) == MAX_NORMAL
    assert fp16.from_float(float("nan")) == NAN
    assert fp16.from_float(1 / 3) == 0x3555
    assert fp16.from_float(2.0 ** -15) == 0


def test_to_float():
    assert fp16.to_float(ONE) == 1.0
    assert fp16.to_float(MAX_NORMAL) == 65504.0
    assert fp16.to_float(0x0001) == 2.0 ** -24
    assert fp16.to_float(NEG_INF) == float("-inf")
