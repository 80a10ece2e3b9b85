import pytest

from rop_model import fp16, isa, pack

ONE = 0x3C00
HALF = 0x3800
QUARTER = 0x3400
THREE_QUARTERS = 0x3A00


def h(value):
    return fp16.from_float(value)


def color(r, g, b, a):
    return isa.join([h(r), h(g), h(b), h(a)])


def program(*instructions, start=0):
    ucode = [None] * 256
    for offset, fields in enumerate(instructions):
        ucode[(start + offset) % 256] = isa.encode(fields)
    return ucode


def state(**overrides):
    values = {"program_start": 0, "format": pack.FMT_FP16, "logic_op_enable": 0,
              "logic_op": 0, "const0": 0, "const1": 0, "src": 0, "dst_word": 0}
    values.update(overrides)
    return values


def run(*instructions, **overrides):
    return isa.run_pixel(program(*instructions), state(**overrides))


# instruction word

def test_field_positions():
    assert isa.encode({"opa": 0x7F}) == 0x7F
    assert isa.encode({"opb": 0x7F}) == 0x7F << 7
    assert isa.encode({"opc": 1}) == 1 << 14
    assert isa.encode({"opd": 1}) == 1 << 21
    assert isa.encode({"ope": 0x40}) == 0x40 << 28
    assert isa.encode({"ra": 7}) == 7 << 35
    assert isa.encode({"rb": 1}) == 1 << 38
    assert isa.encode({"post": 5}) == 5 << 41
    assert isa.encode({"rd": 3}) == 3 << 44
    assert isa.encode({"wr": 1}) == 1 << 47
    assert isa.encode({"last": 1}) == 1 << 48


def test_encode_decode_round_trip():
    fields = {"opa": 0x48, "opb": 0x35, "opc": 0x12, "opd": 0x49, "ope": 0x07,
              "ra": 5, "rb": 2, "post": 4, "rd": 6, "wr": 1, "last": 0}
    decoded = isa.decode(isa.encode(fields))
    assert decoded.pop("reserved") == 0
    assert decoded == fields


def test_encode_rejects_wide_values():
    with pytest.raises(ValueError):
        isa.encode({"ra": 8})


def test_ctrl_packing():
    fields = {"program_start": 0xA5, "format": 2, "logic_op_enable": 1, "logic_op": 0b0110,
              "write_disable": 0b1001}
    value = isa.ctrl_value(fields)
    assert value == 0xA5 | 2 << 8 | 1 << 10 | 0b0110 << 11 | 0b1001 << 15
    assert isa.ctrl_fields(value) == fields


# operands and modifiers

def test_replace_copies_source():
    src = color(0.25, 0.5, 1.0, 0.75)
    word, executed = run({"opa": isa.SRC, "opb": isa.ONE, "opc": isa.ZERO, "last": 1}, src=src)
    assert word == src
    assert executed == 1


def test_constant_selects():
    selects = {isa.ZERO: 0, isa.ONE: ONE, isa.HALF: HALF, isa.TWO: 0x4000}
    for select, value in selects.items():
        word, _ = run({"opa": select, "opb": isa.ONE, "opc": isa.ZERO, "last": 1})
        assert word == isa.join([value] * 4)


def test_unused_selects_read_zero():
    src = color(5, 5, 5, 5)
    for select in range(10, 16):
        word, _ = run({"opa": isa.ONE, "opb": isa.ONE, "opc": select, "last": 1}, src=src)
        assert word == isa.join([ONE] * 4)
        word, _ = run({"opa": select, "opb": isa.ONE, "opc": isa.ONE, "last": 1}, src=src)
        assert word == isa.join([ONE] * 4)


def test_const_registers():
    const0 = color(1, 2, 3, 4)
    const1 = color(0.5, 0.5, 0.5, 0.5)
    word, _ = run({"opa": isa.C0, "opb": isa.C1, "opc": isa.ZERO, "last": 1},
                  const0=const0, const1=const1)
    assert word == color(0.5, 1, 1.5, 2)


def test_modifier_order():
    # ALPHA, then 1 - x, then NEG: -(1 - 0.75) = -0.25 in every lane
    src = color(0.1, 0.2, 0.3, 0.75)
    field = isa.SRC | isa.ALPHA | isa.ONE_MINUS | isa.NEG
    word, _ = run({"opa": field, "opb": isa.ONE, "opc": isa.ZERO, "last": 1}, src=src)
    assert word == isa.join([h(-0.25)] * 4)


def test_modifiers_ignored_where_not_defined():
    src = color(0.25, 0.25, 0.25, 0.25)
    # ONE_MINUS on C is ignored, NEG on C is kept
    word, _ = run({"opa": isa.ZERO, "opb": isa.ZERO, "opc": isa.SRC | isa.ONE_MINUS, "last": 1}, src=src)
    assert word == src
    # NEG on D is ignored, ALPHA on D is kept
    min_first = {"opa": isa.ONE, "opb": isa.ONE, "opc": isa.ZERO, "post": isa.POST_MIN, "last": 1}
    word, _ = run(dict(min_first, opd=isa.SRC | isa.NEG), src=src)
    assert word == src
    word, _ = run(dict(min_first, opd=isa.SRC | isa.ALPHA), src=color(2, 0.5, 2, 0.5))
    assert word == isa.join([HALF] * 4)


def test_destination_is_unpacked():
    dst_word = 0xFF_80_00_FF
    word, _ = run({"opa": isa.DST, "opb": isa.ONE, "opc": isa.ZERO, "last": 1},
                  format=pack.FMT_UNORM8, dst_word=dst_word)
    assert word == dst_word


# post-operations

def post_run(post, t, d=(0, 0, 0, 0), e=(0, 0, 0, 0)):
    return run({"opa": isa.SRC, "opb": isa.ONE, "opc": isa.ZERO, "opd": isa.C0, "ope": isa.C1,
                "post": post, "last": 1},
               src=isa.join(t), const0=isa.join(d), const1=isa.join(e))[0]


def test_post_operations_per_lane():
    t = [h(-1), h(0.5), 0x7E00, h(3)]
    d = [h(-2), h(1), h(7), 0x7E00]
    e = [h(9), h(9), h(9), h(9)]
    assert post_run(isa.POST_NONE, t) == isa.join(t)
    assert post_run(isa.POST_MIN, t, d) == isa.join([h(-2), h(0.5), h(7), h(3)])
    assert post_run(isa.POST_MAX, t, d) == isa.join([h(-1), h(1), h(7), h(3)])
    assert post_run(isa.POST_SAT, t) == isa.join([0, h(0.5), 0, ONE])
    assert post_run(isa.POST_RCP, t) == isa.join([fp16.rcp(x) for x in t])
    assert post_run(isa.POST_SEL, t, d, e) == isa.join([h(-2), h(9), h(9), h(9)])


def test_posts_six_and_seven_pass_t():
    t = [h(-1), h(0.5), h(2), h(3)]
    assert post_run(6, t, t, t) == isa.join(t)
    assert post_run(7, t, t, t) == isa.join(t)


# registers and control

def test_register_ports():
    src = color(1, 2, 3, 4)
    word, executed = run(
        {"opa": isa.SRC, "opb": isa.ONE, "opc": isa.ZERO, "wr": 1, "rd": 2},
        {"opa": isa.SRC, "opb": isa.TWO, "opc": isa.ZERO, "wr": 1, "rd": 5},
        {"opa": isa.RA, "opb": isa.ONE, "opc": isa.RB, "ra": 2, "rb": 5, "last": 1},
        src=src)
    assert word == color(3, 6, 9, 12)
    assert executed == 3


def test_undefined_register_read_fails():
    with pytest.raises(isa.ProgramError):
        run({"opa": isa.RA, "opb": isa.ONE, "opc": isa.ZERO, "ra": 0, "last": 1})
    with pytest.raises(isa.ProgramError):
        run({"opa": isa.SRC, "opb": isa.ONE, "opc": isa.ZERO, "wr": 1, "rd": 1},
            {"opa": isa.RA, "opb": isa.RB, "opc": isa.ZERO, "ra": 1, "rb": 2, "last": 1})


def test_unread_register_field_is_harmless():
    word, _ = run({"opa": isa.ONE, "opb": isa.ONE, "opc": isa.ZERO, "ra": 3, "rb": 4, "last": 1})
    assert word == isa.join([ONE] * 4)


def test_undefined_microcode_fails():
    with pytest.raises(isa.ProgramError):
        isa.run_pixel([None] * 256, state())


@pytest.mark.parametrize("bit", range(49, 64))
def test_reserved_bits_fail(bit):
    ucode = program({"opa": isa.SRC, "opb": isa.ONE, "opc": isa.ZERO, "last": 1})
    ucode[0] |= 1 << bit
    with pytest.raises(isa.ProgramError):
        isa.run_pixel(ucode, state())


def test_missing_last_fails():
    ucode = [isa.encode({"opa": isa.SRC, "opb": isa.ONE})] * 256
    with pytest.raises(isa.ProgramError):
        isa.run_pixel(ucode, state())


def test_program_counter_wraps():
    ucode = program(
        {"opa": isa.SRC, "opb": isa.TWO, "opc": isa.ZERO, "wr": 1, "rd": 0},
        {"opa": isa.RA, "opb": isa.TWO, "opc": isa.ZERO, "ra": 0, "last": 1},
        start=255)
    assert ucode[255] is not None and ucode[0] is not None
    word, executed = isa.run_pixel(ucode, state(program_start=255, src=color(1, 1, 1, 1)))
    assert word == color(4, 4, 4, 4)
    assert executed == 2


def test_program_start():
    ucode = program({"opa": isa.ZERO, "opb": isa.ZERO, "opc": isa.ZERO, "last": 1},
                    {"opa": isa.HALF, "opb": isa.ONE, "opc": isa.ZERO, "last": 1}, start=40)
    assert isa.run_pixel(ucode, state(program_start=41))[0] == isa.join([HALF] * 4)


# pack and logic op at the end

def test_pack_to_format():
    src = color(1.0, 0.5, 0.0, 1.0)
    replace = {"opa": isa.SRC, "opb": isa.ONE, "opc": isa.ZERO, "last": 1}
    assert run(replace, src=src, format=pack.FMT_UNORM8)[0] == 0xFF_00_80_FF
    assert run(replace, src=src, format=pack.FMT_UNORM10)[0] == 0x3FF | 512 << 10 | 3 << 30
    assert run(replace, src=src, format=3)[0] == src


def test_logic_op_applied_when_enabled():
    src = color(1.0, 0.0, 1.0, 0.0)
    replace = {"opa": isa.SRC, "opb": isa.ONE, "opc": isa.ZERO, "last": 1}
    dst_word = 0xFFFF_FFFF_0F0F_0F0F
    word, _ = run(replace, src=src, dst_word=dst_word, format=pack.FMT_UNORM8,
                  logic_op_enable=1, logic_op=0b0110)
    assert word == 0x00FF00FF ^ 0x0F0F0F0F
    word, _ = run(replace, src=src, dst_word=dst_word, format=pack.FMT_UNORM8,
                  logic_op_enable=0, logic_op=0b0110)
    assert word == 0x00FF00FF
    word, _ = run(replace, src=src, dst_word=dst_word, format=pack.FMT_FP16,
                  logic_op_enable=1, logic_op=0b1000)
    assert word == src & dst_word
