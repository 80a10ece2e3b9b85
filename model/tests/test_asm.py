import pathlib

import pytest

from rop_model import asm, fp16, isa, pack

PROGRAMS = pathlib.Path(__file__).resolve().parents[2] / "tests" / "cases" / "programs"


def words(text):
    return [word for _, word in asm.assemble(text)["words"]]


def test_single_instruction():
    assert words("fma out, src, one, zero") == [
        isa.encode({"opa": isa.SRC, "opb": isa.ONE, "opc": isa.ZERO, "last": 1})]


def test_short_forms():
    assert words("mov out, src") == words("fma out, src, one, zero")
    assert words("add out, src, dst") == words("fma out, src, one, dst")
    assert words("mul out, src, dst") == words("fma out, src, dst, zero")


def test_source_aliases():
    assert words("fma out, 1, 0.5, 0") == words("fma out, one, half, zero")
    assert words("fma out, 2, c0, c1") == [
        isa.encode({"opa": isa.TWO, "opb": isa.C0, "opc": isa.C1, "last": 1})]


def test_modifiers():
    (word,) = words("fma out, -(1-src.a), 1-dst, -c0.a")
    fields = isa.decode(word)
    assert fields["opa"] == isa.SRC | isa.ALPHA | isa.ONE_MINUS | isa.NEG
    assert fields["opb"] == isa.DST | isa.ONE_MINUS
    assert fields["opc"] == isa.C0 | isa.ALPHA | isa.NEG


def test_post_operations():
    text = """
        fma r0, src, one, zero
        min r1, src, one, zero, r0.a
        max r2, src, one, zero, dst
        sat r3, src, one, zero
        rcp r4, src, one, zero
        sel out, r1, r2, zero, r1, r2.a
    """
    posts = [isa.decode(word)["post"] for word in words(text)]
    assert posts == [isa.POST_NONE, isa.POST_MIN, isa.POST_MAX, isa.POST_SAT, isa.POST_RCP, isa.POST_SEL]
    fields = isa.decode(words(text)[1])
    assert fields["opd"] == isa.RA | isa.ALPHA and fields["ra"] == 0


def test_register_ports():
    text = """
        mov r3, src
        mov r6, dst
        sel out, r6, r3, r6, r3, r6.a
    """
    fields = isa.decode(words(text)[2])
    assert (fields["ra"], fields["rb"]) == (6, 3)
    assert fields["opa"] == isa.RA and fields["opb"] == isa.RB and fields["opc"] == isa.RA
    assert fields["opd"] == isa.RB and fields["ope"] == isa.RA | isa.ALPHA
    assert isa.decode(words(text)[0])["wr"] == 1 and isa.decode(words(text)[0])["rd"] == 3


def test_directives_and_state():
    result = asm.assemble("""
        .org 200            ; placed high
        .format unorm10
        .logic_op 0b1000
        .const0 1.0, 0.5, 0x3400, -2
        .const1 0, 0, 0, 0.1
        mov out, src
    """)
    state = result["state"]
    assert result["words"][0][0] == 200
    assert state["program_start"] == 200
    assert state["format"] == pack.FMT_UNORM10
    assert state["logic_op_enable"] == 1 and state["logic_op"] == 0b1000
    assert state["const0"] == isa.join([0x3C00, 0x3800, 0x3400, 0xC000])
    assert state["const1"] == isa.join([0, 0, 0, fp16.from_float(0.1)])
    assert state["ctrl"] == 200 | 2 << 8 | 1 << 10 | 0b1000 << 11
    assert result["length"] == 1


def test_logic_op_names():
    assert asm.LOGIC_OPS["copy"] == 0b1100
    assert asm.LOGIC_OPS["xor"] == 0b0110
    assert asm.LOGIC_OPS["and"] == 0b1000
    assert len(set(asm.LOGIC_OPS.values())) == 16
    state = asm.assemble(".logic_op xor\nmov out, src")["state"]
    assert state["logic_op"] == 0b0110


def test_addresses_wrap():
    result = asm.assemble(".org 255\nmov r0, src\nmov out, r0")
    assert [address for address, _ in result["words"]] == [255, 0]


@pytest.mark.parametrize("text", [
    "mov out, r0",                                   # first instruction reads a register
    "mov r0, src\nmov out, r1",                      # read before write
    "mov r0, src\nmov r1, src\nmov r2, src\nfma out, r0, r1, r2",  # three registers
    "mov r0, src",                                   # no out
    "mov out, src\nmov out, src",                    # instruction after out
    "fma out, src, one, 1-dst",                      # 1- on operand C
    "min out, src, one, zero, -dst",                 # negate on operand D
    "fma out, src, one",                             # operand count
    "foo out, src, one, zero",                       # mnemonic
    "mov out, r8",                                   # register range
    "mov r0, src\n.org 4\nmov out, r0",              # late origin
    ".format unorm12\nmov out, src",
    ".const0 1, 2, 3\nmov out, src",
    ".const0 0, 0, 0, 0x10000\nmov out, src",
    ".logic_op 16\nmov out, src",
    ".bogus\nmov out, src",
])
def test_errors(text):
    with pytest.raises(asm.AsmError):
        asm.assemble(text)


def test_error_names_the_line():
    with pytest.raises(asm.AsmError, match="line 3"):
        asm.assemble("; header\nmov r0, src\nmov out, r5\n")


def test_disassembly_reassembles():
    prefix = "".join(f"mov r{index}, src\n" for index in range(8))
    for path in sorted(PROGRAMS.glob("*.asm")):
        for _, word in asm.assemble_file(path)["words"]:
            text = asm.disassemble(word)
            suffix = "" if isa.decode(word)["last"] else "\nmov out, src"
            reassembled = asm.assemble(prefix + text + suffix)["words"]
            assert reassembled[8][1] == word, (path.name, text)


def test_program_files():
    lengths = {"replace": 1, "additive": 1, "multiply": 1, "alpha_blend": 2, "overlay": 4,
               "color_dodge": 5, "logic_xor": 1, "over_unorm10": 1, "tint_blend": 3}
    used = {}
    for name, length in lengths.items():
        result = asm.assemble_file(PROGRAMS / f"{name}.asm")
        assert result["length"] == length, name
        for address, _ in result["words"]:
            assert address not in used, (name, used.get(address))
            used[address] = name
    assert asm.assemble_file(PROGRAMS / "logic_xor.asm")["state"]["format"] == pack.FMT_UNORM8
