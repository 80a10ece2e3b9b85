"""Assembler for blend programs.

A program is one straight run of instructions, one a line. A comment starts
with ``;`` or ``#``. Directives give the address and the blend state that
the program expects::

    .org 16                 ; address of the first instruction, default 0,
                            ; and so CTRL.program_start
    .format unorm8          ; fp16 (default), unorm8 or unorm10
    .logic_op xor           ; enables the logic op, by name or as 0b0110
    .const0 1.0, 0.5, 0, 0x3C00   ; R, G, B, A as decimals or FP16 patterns
    .const1 0, 0, 0, 0

    fma   r0, dst, 1-src.a, zero
    fma   out, src, src.a, r0

An instruction is ``OP DEST, A, B, C[, D[, E]]``. Every instruction
computes t = A * B + C in each lane, and the mnemonic picks the
post-operation:

========================  ==========================================
form                      result
========================  ==========================================
``fma  d, a, b, c``       t
``min  d, a, b, c, x``    minNum(t, x)
``max  d, a, b, c, x``    maxNum(t, x)
``sat  d, a, b, c``       t clamped to [0, 1]
``rcp  d, a, b, c``       reciprocal seed of t
``sel  d, a, b, c, x, y`` x where t < 0, else y
``mul  d, a, b``          fma with c = zero
``add  d, a, c``          fma with b = one
``mov  d, a``             fma with b = one, c = zero
========================  ==========================================

The destination is ``r0`` to ``r7``, or ``out`` for the last instruction,
whose result is packed and written to the tile. Exactly the final
instruction writes ``out``.

An operand is a source (``src``, ``dst``, ``zero`` or ``0``, ``one`` or
``1``, ``half`` or ``0.5``, ``two`` or ``2``, ``c0``, ``c1``, ``r0`` to
``r7``) with optional modifiers, which the hardware applies in this order:
``.a`` copies alpha to all channels, ``1-`` takes one minus the value
(operands A and B), and a leading ``-`` flips the sign (A, B and C). So
``-(1-src.a)`` is src.a - 1. An instruction reads at most two different
registers, and the assembler gives the first to port A and the second to
port B. The first instruction must not read a register, and no instruction
may read one that the program has not yet written.
"""

import pathlib
import re
from fractions import Fraction

from . import fp16, isa, pack

FORMATS = {"fp16": pack.FMT_FP16, "unorm8": pack.FMT_UNORM8, "unorm10": pack.FMT_UNORM10}

# bit 2s + d of each op gives the result for source bit s, destination bit d
LOGIC_OPS = {
    "clear": 0b0000, "and": 0b1000, "and_reverse": 0b0100, "copy": 0b1100,
    "and_inverted": 0b0010, "noop": 0b1010, "xor": 0b0110, "or": 0b1110,
    "nor": 0b0001, "equiv": 0b1001, "invert": 0b0101, "or_reverse": 0b1101,
    "copy_inverted": 0b0011, "or_inverted": 0b1011, "nand": 0b0111, "set": 0b1111,
}

_BASES = {
    "src": isa.SRC, "dst": isa.DST, "zero": isa.ZERO, "0": isa.ZERO,
    "one": isa.ONE, "1": isa.ONE, "half": isa.HALF, "0.5": isa.HALF,
    "two": isa.TWO, "2": isa.TWO, "c0": isa.C0, "c1": isa.C1,
}

_POSTS = {"fma": isa.POST_NONE, "min": isa.POST_MIN, "max": isa.POST_MAX,
          "sat": isa.POST_SAT, "rcp": isa.POST_RCP, "sel": isa.POST_SEL}

_OPERAND_COUNT = {"fma": 3, "min": 4, "max": 4, "sat": 3, "rcp": 3, "sel": 5,
                  "mul": 2, "add": 2, "mov": 1}

_ALLOWED = {"opa": isa.ALPHA | isa.ONE_MINUS | isa.NEG,
            "opb": isa.ALPHA | isa.ONE_MINUS | isa.NEG,
            "opc": isa.ALPHA | isa.NEG, "opd": isa.ALPHA, "ope": isa.ALPHA}

_REGISTER = re.compile(r"r([0-7])$")


class AsmError(Exception):
    pass


def _parse_operand(text):
    """Return (base name, modifier bits)."""
    text = text.replace(" ", "")
    modifiers = 0
    if text.startswith("-"):
        modifiers |= isa.NEG
        text = text[1:]
    if text.startswith("(") and text.endswith(")"):
        text = text[1:-1]
    if text.startswith("1-"):
        modifiers |= isa.ONE_MINUS
        text = text[2:]
    if text.endswith(".a"):
        modifiers |= isa.ALPHA
        text = text[:-2]
    if text not in _BASES and not _REGISTER.match(text):
        raise AsmError(f"unknown operand {text!r}")
    return text, modifiers


def _parse_value(text):
    text = text.strip()
    if text.lower().startswith("0x"):
        value = int(text, 16)
        if value > 0xFFFF:
            raise AsmError(f"{text} is not a 16-bit pattern")
        return value
    return fp16.from_fraction(Fraction(text))


def _parse_number(text):
    return int(text.strip(), 0)


def _instruction(mnemonic, operands, written, is_first):
    if mnemonic not in _OPERAND_COUNT:
        raise AsmError(f"unknown mnemonic {mnemonic!r}")
    if len(operands) != _OPERAND_COUNT[mnemonic] + 1:
        raise AsmError(f"{mnemonic} takes {_OPERAND_COUNT[mnemonic] + 1} operands")
    destination, *sources = operands

    if mnemonic == "mul":
        sources = [sources[0], sources[1], "zero"]
    elif mnemonic == "add":
        sources = [sources[0], "one", sources[1]]
    elif mnemonic == "mov":
        sources = [sources[0], "one", "zero"]
    post = _POSTS.get(mnemonic, isa.POST_NONE)

    fields = {"post": post}
    ports = []
    for name, text in zip(("opa", "opb", "opc", "opd", "ope"), sources):
        base, modifiers = _parse_operand(text)
        if modifiers & ~_ALLOWED[name]:
            raise AsmError(f"modifier not allowed on operand {name[-1].upper()}: {text}")
        match = _REGISTER.match(base)
        if match:
            register = int(match.group(1))
            if is_first:
                raise AsmError("the first instruction must not read a register")
            if register not in written:
                raise AsmError(f"r{register} is read before it is written")
            if register not in ports:
                ports.append(register)
            if len(ports) > 2:
                raise AsmError("more than two registers read")
            select = isa.RA if ports.index(register) == 0 else isa.RB
        else:
            select = _BASES[base]
        fields[name] = select | modifiers
    if ports:
        fields["ra"] = ports[0]
    if len(ports) > 1:
        fields["rb"] = ports[1]

    if destination == "out":
        fields["last"] = 1
    else:
        match = _REGISTER.match(destination)
        if not match:
            raise AsmError(f"bad destination {destination!r}")
        fields["wr"] = 1
        fields["rd"] = int(match.group(1))
        written.add(fields["rd"])
    return fields


def assemble(text):
    origin = 0
    state = {"format": pack.FMT_FP16, "logic_op_enable": 0, "logic_op": 0,
             "const0": 0, "const1": 0}
    program = []
    written = set()

    for number, raw in enumerate(text.splitlines(), 1):
        line = re.split(r"[;#]", raw, maxsplit=1)[0].strip()
        if not line:
            continue
        try:
            keyword, _, rest = line.partition(" ")
            keyword = keyword.lower()
            rest = rest.strip()
            if keyword == ".org":
                if program:
                    raise AsmError(".org after the first instruction")
                origin = _parse_number(rest)
                if not 0 <= origin <= 255:
                    raise AsmError("address out of range")
            elif keyword == ".format":
                if rest.lower() not in FORMATS:
                    raise AsmError(f"unknown format {rest!r}")
                state["format"] = FORMATS[rest.lower()]
            elif keyword == ".logic_op":
                op = LOGIC_OPS.get(rest.lower())
                if op is None:
                    op = _parse_number(rest)
                if not 0 <= op <= 15:
                    raise AsmError("logic op out of range")
                state["logic_op_enable"] = 1
                state["logic_op"] = op
            elif keyword in (".const0", ".const1"):
                values = [_parse_value(part) for part in rest.split(",")]
                if len(values) != 4:
                    raise AsmError(f"{keyword} takes four channels")
                state[keyword[1:]] = isa.join(values)
            elif keyword.startswith("."):
                raise AsmError(f"unknown directive {keyword}")
            else:
                if program and program[-1]["last"]:
                    raise AsmError("instruction after the one that writes out")
                operands = [part.strip() for part in rest.split(",")]
                fields = _instruction(keyword, operands, written, not program)
                fields.setdefault("last", 0)
                program.append(fields)
        except (AsmError, ValueError, ZeroDivisionError) as error:
            raise AsmError(f"line {number}: {error}") from None

    if not program or not program[-1]["last"]:
        raise AsmError("the program must end with an instruction that writes out")
    if len(program) > 256:
        raise AsmError("program longer than the microcode memory")

    state["program_start"] = origin
    state["ctrl"] = isa.ctrl_value(state)
    words = [((origin + index) & 0xFF, isa.encode(fields)) for index, fields in enumerate(program)]
    return {"words": words, "state": state, "length": len(program)}


def assemble_file(path):
    return assemble(pathlib.Path(path).read_text())


def _operand_text(field, fields):
    select = field & 0xF
    names = {isa.SRC: "src", isa.DST: "dst", isa.ZERO: "zero", isa.ONE: "one",
             isa.HALF: "half", isa.TWO: "two", isa.C0: "c0", isa.C1: "c1",
             isa.RA: f"r{fields['ra']}", isa.RB: f"r{fields['rb']}"}
    text = names.get(select, f"sel{select}")
    if field & isa.ALPHA:
        text += ".a"
    if field & isa.ONE_MINUS:
        text = f"(1-{text})"
    if field & isa.NEG:
        text = f"-{text}"
    return text


def disassemble(word):
    """One instruction word as assembler text, for logs."""
    fields = isa.decode(word)
    mnemonic = {value: name for name, value in _POSTS.items()}.get(fields["post"], "fma")
    count = {"min": 4, "max": 4, "sel": 5}.get(mnemonic, 3)
    operands = [_operand_text(fields[name], fields) for name in ("opa", "opb", "opc", "opd", "ope")[:count]]
    destination = "out" if fields["last"] else f"r{fields['rd']}" if fields["wr"] else "-"
    if fields["last"] and fields["wr"]:
        destination = f"out+r{fields['rd']}"
    return f"{mnemonic} {destination}, " + ", ".join(operands)
