import pathlib
import random

import pytest

from rop_model import asm, isa, timing

PROGRAMS = pathlib.Path(__file__).resolve().parents[2] / "tests" / "cases" / "programs"


def words_of(text):
    return [word for _, word in sorted(asm.assemble(text)["words"])]


def file_words(name):
    return [word for _, word in sorted(asm.assemble_file(PROGRAMS / f"{name}.asm")["words"])]


def span(first, credit):
    return [first, first + 1, first + 2, first + 3], credit


# issue rule

def test_one_instruction_matches_latency_table():
    assert timing.isolated_quad(file_words("additive")) == span(10, 13)


def test_two_instructions():
    assert timing.isolated_quad(file_words("alpha_blend")) == span(18, 22)
    independent = words_of("mul r0, src, dst\nadd out, src, dst")
    assert timing.isolated_quad(independent) == span(14, 18)


@pytest.mark.parametrize("text, first, credit", [
    pytest.param("mul r0, src, dst\nmul r1, dst, half\nadd out, src, dst", 18, 22, id="none_dependent"),
    pytest.param("mul r0, src, dst\nfma r1, r0, half, dst\nadd out, src, dst", 22, 26, id="second_dependent"),
    pytest.param("mul r0, src, dst\nmul r7, dst, c0\nfma out, r0, r7, src", 22, 26, id="third_dependent"),
])
def test_three_instructions(text, first, credit):
    assert timing.isolated_quad(words_of(text)) == span(first, credit)


def test_three_dependent_instructions():
    assert timing.isolated_quad(file_words("tint_blend")) == span(26, 30)


def test_only_the_instruction_before_counts():
    # r0 from the first instruction is in the register file long before the third reads it
    words = words_of("mul r0, src, dst\nmul r1, dst, half\nfma out, r0, half, src")
    assert timing.issue_edges(words) == [4, 8, 12]


def test_overwrite_counts_as_dependence():
    words = words_of("mul r3, src, dst\nmul r3, dst, half\nfma out, r3, src, dst")
    assert timing.issue_edges(words) == [4, 12, 20]


def test_operand_fields_count_whatever_the_post_operation():
    first = isa.encode({"opa": isa.SRC, "opb": isa.DST, "opc": isa.ZERO, "wr": 1, "rd": 4})
    unused_d = isa.encode({"opa": isa.SRC, "opb": isa.ONE, "opc": isa.DST, "opd": isa.RA, "ra": 4,
                           "post": isa.POST_NONE, "last": 1})
    named_only = isa.encode({"opa": isa.SRC, "opb": isa.ONE, "opc": isa.DST, "ra": 4, "rb": 4, "last": 1})
    assert timing.issue_edges([first, unused_d]) == [4, 12]
    assert timing.issue_edges([first, named_only]) == [4, 8]


def test_no_write_means_no_dependence():
    first = isa.encode({"opa": isa.SRC, "opb": isa.DST, "opc": isa.ZERO, "rd": 2})
    second = isa.encode({"opa": isa.RA, "opb": isa.ONE, "opc": isa.ZERO, "ra": 2, "wr": 1, "rd": 2, "last": 1})
    assert timing.issue_edges([first, second]) == [4, 8]


# position hold: the younger quad issues at the older one's done register edge + 1

def test_one_position_goes_every_twelve_edges():
    quads = [(0, (5, 9)), (1, (5, 9)), (2, (5, 9))]
    assert timing.serialized_quads(file_words("additive"), quads) == [13, 25, 37]


def test_hold_ends_at_the_done_register():
    words = file_words("additive")
    assert timing.serialized_quads(words, [(0, (3, 3)), (11, (3, 3))]) == [13, 25]
    assert timing.serialized_quads(words, [(0, (3, 3)), (12, (3, 3))]) == [13, 25]
    assert timing.serialized_quads(words, [(0, (3, 3)), (13, (3, 3))]) == [13, 26]


def test_twelve_positions_in_rotation_keep_full_rate():
    quads = [(index, (index % 12, 0)) for index in range(48)]
    credits = timing.serialized_quads(file_words("additive"), quads)
    assert [credit - accept for credit, (accept, _) in zip(credits, quads)] == [13] * 48


def test_quads_behind_a_held_head_wait_too():
    quads = [(index, (index % 6, 7)) for index in range(18)]
    credits = timing.serialized_quads(file_words("additive"), quads)
    assert credits == [13 + 12 * (index // 6) + index % 6 for index in range(18)]


def test_longer_program_holds_until_its_done_register():
    words = file_words("alpha_blend")
    assert timing.serialized_quads(words, [(0, (1, 2)), (1, (1, 2))]) == [22, 43]
    with pytest.raises(ValueError):
        timing.serialized_quads(words, [(0, (1, 2)), (1, (2, 2))])


# slot rule: pixel i is read at bank edge 2 + i

def test_writes_keep_the_slot_rule():
    generator = random.Random(5)
    for _ in range(300):
        words = []
        for index in range(generator.randrange(1, 6)):
            fields = {name: generator.randrange(128) for name in ("opa", "opb", "opc", "opd", "ope")}
            fields.update(ra=generator.randrange(8), rb=generator.randrange(8), rd=generator.randrange(8),
                          wr=generator.randrange(2))
            words.append(isa.encode(fields))
        words[-1] |= 1 << 48
        writes, credit = timing.isolated_quad(words)
        for pixel, edge in enumerate(writes):
            assert edge - (2 + pixel) >= 8 and (edge - (2 + pixel)) % 4 == 0
        assert credit >= writes[-1]


# program walk

def test_program_words_wrap_and_stop_at_last():
    ucode = [None] * 256
    ucode[255] = isa.encode({"opa": isa.SRC, "wr": 1, "rd": 0})
    ucode[0] = isa.encode({"opa": isa.RA, "ra": 0, "last": 1})
    ucode[1] = isa.encode({"opa": isa.DST, "last": 1})
    assert timing.program_words(ucode, 255) == [ucode[255], ucode[0]]


def test_program_words_errors():
    with pytest.raises(isa.ProgramError):
        timing.program_words([None] * 256, 3)
    with pytest.raises(isa.ProgramError):
        timing.program_words([isa.encode({"opa": isa.SRC})] * 256, 0)
