"""Blend instruction word and one pixel's program run.

A few cases the interface specification leaves open are decided here as
hard errors, since the RTL's behaviour there is undefined: a word with
reserved bits set, a read of r0 to r7 before the pixel's program wrote
it, an undefined microcode word, and a program that runs 256 instructions
without ``last``.
"""

from functools import lru_cache

from . import fp16, pack

# operand selects
SRC, DST, ZERO, ONE, HALF, TWO, C0, C1, RA, RB = range(10)

# operand modifiers, in the bit positions of a 7-bit operand field
ALPHA = 0x40
ONE_MINUS = 0x20
NEG = 0x10

# post-operations
POST_NONE, POST_MIN, POST_MAX, POST_SAT, POST_RCP, POST_SEL = range(6)

FIELDS = (
    ("opa", 0, 7), ("opb", 7, 7), ("opc", 14, 7), ("opd", 21, 7), ("ope", 28, 7),
    ("ra", 35, 3), ("rb", 38, 3), ("post", 41, 3), ("rd", 44, 3),
    ("wr", 47, 1), ("last", 48, 1),
)

_CONSTANTS = {ZERO: 0x0000, ONE: 0x3C00, HALF: 0x3800, TWO: 0x4000}


class ProgramError(Exception):
    """The program or the state breaks a rule of the instruction set."""


def encode(fields):
    word = 0
    for name, offset, width in FIELDS:
        value = fields.get(name, 0)
        if not 0 <= value < (1 << width):
            raise ValueError(f"{name}={value} does not fit in {width} bits")
        word |= value << offset
    return word


def decode(word):
    fields = {name: (word >> offset) & ((1 << width) - 1) for name, offset, width in FIELDS}
    fields["reserved"] = word >> 49
    return fields


def ctrl_value(state):
    """CTRL register value from its fields."""
    return (state.get("program_start", 0) & 0xFF
            | (state.get("format", 0) & 3) << 8
            | (state.get("logic_op_enable", 0) & 1) << 10
            | (state.get("logic_op", 0) & 0xF) << 11
            | (state.get("write_disable", 0) & 0xF) << 15)


def ctrl_fields(value):
    return {
        "program_start": value & 0xFF,
        "format": (value >> 8) & 3,
        "logic_op_enable": (value >> 10) & 1,
        "logic_op": (value >> 11) & 0xF,
        "write_disable": (value >> 15) & 0xF,
    }


def split(word):
    return [(word >> (16 * channel)) & 0xFFFF for channel in range(4)]


def join(channels):
    return channels[0] | channels[1] << 16 | channels[2] << 32 | channels[3] << 48


@lru_cache(maxsize=4096)
def _decoded(word):
    fields = decode(word)
    if fields["reserved"]:
        raise ProgramError(f"reserved bits set in {word:#018x}")
    return fields


def _operand(field, allowed, sources, registers, fields):
    select = field & 0xF
    if select == RA or select == RB:
        index = fields["ra"] if select == RA else fields["rb"]
        value = registers[index]
        if value is None:
            raise ProgramError(f"r{index} read before the program wrote it")
    elif select in _CONSTANTS:
        value = [_CONSTANTS[select]] * 4
    elif select < len(sources):
        value = sources[select]
    else:
        value = [0, 0, 0, 0]

    modifiers = field & allowed
    if modifiers & ALPHA:
        value = [value[3]] * 4
    if modifiers & ONE_MINUS:
        value = [fp16.one_minus(x) for x in value]
    if modifiers & NEG:
        value = [fp16.neg(x) for x in value]
    return value


def execute(fields, sources, registers):
    """Four-lane result of one decoded instruction."""
    a = _operand(fields["opa"], ALPHA | ONE_MINUS | NEG, sources, registers, fields)
    b = _operand(fields["opb"], ALPHA | ONE_MINUS | NEG, sources, registers, fields)
    c = _operand(fields["opc"], ALPHA | NEG, sources, registers, fields)
    t = [fp16.fma(a[lane], b[lane], c[lane]) for lane in range(4)]

    post = fields["post"]
    if post == POST_MIN or post == POST_MAX or post == POST_SEL:
        d = _operand(fields["opd"], ALPHA, sources, registers, fields)
        if post == POST_MIN:
            return [fp16.min_num(t[lane], d[lane]) for lane in range(4)]
        if post == POST_MAX:
            return [fp16.max_num(t[lane], d[lane]) for lane in range(4)]
        e = _operand(fields["ope"], ALPHA, sources, registers, fields)
        return [fp16.sel(t[lane], d[lane], e[lane]) for lane in range(4)]
    if post == POST_SAT:
        return [fp16.sat(x) for x in t]
    if post == POST_RCP:
        return [fp16.rcp(x) for x in t]
    return t


def run_pixel(ucode, state):
    """Run one pixel. Returns (packed result word, instructions executed)."""
    fmt = state.get("format", pack.FMT_FP16)
    dst_word = state["dst_word"]
    sources = [
        split(state["src"]),
        pack.unpack(dst_word, fmt),
        None, None, None, None,
        split(state.get("const0", 0)),
        split(state.get("const1", 0)),
    ]
    registers = [None] * 8
    address = state.get("program_start", 0) & 0xFF

    for executed in range(1, 257):
        word = ucode[address]
        if word is None:
            raise ProgramError(f"microcode word {address} is undefined")
        fields = _decoded(word)
        result = execute(fields, sources, registers)
        if fields["wr"]:
            registers[fields["rd"]] = result
        if fields["last"]:
            packed = pack.pack(result, fmt)
            if state.get("logic_op_enable", 0):
                packed = pack.logic_op(packed, dst_word, state.get("logic_op", 0), fmt)
            return packed, executed
        address = (address + 1) & 0xFF

    raise ProgramError("no instruction with last in 256 steps")
