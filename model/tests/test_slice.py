import pathlib

import pytest

from rop_model import asm, fp16, isa, pack
from rop_model import slice as rop

PROGRAMS = pathlib.Path(__file__).resolve().parents[2] / "tests" / "cases" / "programs"
FULL = 0xFFFF


def h(value):
    return fp16.from_float(value)


def gray(value):
    return isa.join([h(value)] * 4)


def loaded(name="replace"):
    model = rop.SliceModel()
    for packet in rop.program_packets(asm.assemble_file(PROGRAMS / f"{name}.asm")):
        model.fragment(packet)
    return model


def send(model, tag, pixels, coverage=FULL, qx=0, qy=0, kill=0):
    model.fragment(rop.make_quad(pixels, coverage, qx, qy, tag))
    if kill is not None:
        model.kill(tag, kill)


def at(model, x, y):
    return model.tile[y * 32 + x]


# packets and mapping

def test_quad_packet_fields():
    packet = rop.make_quad([1, 2, 3, 4], 0xABCD, 5, 9, 42)
    assert packet & ((1 << 64) - 1) == 1
    assert (packet >> 192) & ((1 << 64) - 1) == 4
    assert (packet >> 256) & 0xFFFF == 0xABCD
    assert (packet >> 272) & 0xF == 5
    assert (packet >> 276) & 0xF == 9
    assert (packet >> 280) & 0x3F == 42
    assert packet >> 286 == 0


def test_in_band_packet_fields():
    assert rop.make_ucode(0x81, 0x1234) == 1 << 286 | 0x81 << 64 | 0x1234
    assert rop.make_state(2, 0x55) == 2 << 286 | 2 << 64 | 0x55
    assert rop.make_tile_command(1, 0x77) == 3 << 286 | 1 << 64 | 0x77


def test_bank_mapping():
    assert [rop.pair_of(x, y) for x, y in ((0, 0), (1, 0), (0, 1), (1, 1))] == [0, 1, 2, 3]
    assert rop.row_of(2, 0) == 1
    assert rop.row_of(0, 2) == 16
    assert rop.row_of(0, 16) == 128
    assert rop.row_of(31, 31) == 255 and rop.pair_of(31, 31) == 3
    for pair in range(4):
        for row in range(256):
            x, y = rop.pixel_of(pair, row)
            assert (rop.pair_of(x, y), rop.row_of(x, y)) == (pair, row)


def test_beat_of_tile():
    tile = list(range(1024))
    beat = rop.beat_of_tile(tile, 0x35)
    # row 0x35 is x = 10 or 11, y = 6 or 7
    assert [(beat >> (64 * pair)) & 0xFFFF for pair in range(4)] == [6 * 32 + 10, 6 * 32 + 11,
                                                                     7 * 32 + 10, 7 * 32 + 11]


def test_quad_pixels_land_in_their_pairs():
    model = loaded()
    send(model, 0, [gray(1), gray(2), gray(3), gray(4)], qx=7, qy=12)
    assert at(model, 14, 24) == gray(1)
    assert at(model, 15, 24) == gray(2)
    assert at(model, 14, 25) == gray(3)
    assert at(model, 15, 25) == gray(4)
    model.fragment(rop.make_tile_command(rop.RESOLVE, 0))
    beat = model.resolve_beats[0][12 << 4 | 7]
    assert [(beat >> (64 * pair)) & ((1 << 64) - 1) for pair in range(4)] == [gray(value) for value in (1, 2, 3, 4)]


# reset

def test_reset_state():
    model = loaded()
    send(model, 0, [gray(1)] * 4)
    model.reset()
    assert model.tile == [0] * 1024
    assert model.ucode == [None] * 256
    assert model.retired_tags == [] and model.resolve_beats == []
    assert model.ctrl == 0 and model.const0 == 0 and model.const1 == 0


def test_quad_without_microcode_fails():
    model = rop.SliceModel()
    with pytest.raises(isa.ProgramError):
        send(model, 0, [gray(1)] * 4)


def test_fully_killed_quad_needs_no_microcode():
    model = rop.SliceModel()
    send(model, 0, [gray(1)] * 4, kill=FULL)
    send(model, 1, [gray(1)] * 4, coverage=0)
    assert model.retired_tags == [0, 1]
    assert model.tile == [0] * 1024


# kills and coverage

@pytest.mark.parametrize("order", ["kill first", "quad first"])
def test_kill_order_gives_same_result(order):
    model = loaded()
    pixels = [gray(0.5)] * 4
    if order == "kill first":
        model.kill(0, 0x00F0)
        send(model, 0, pixels, kill=None)
    else:
        send(model, 0, pixels, kill=None)
        assert model.retired_tags == []
        model.kill(0, 0x00F0)
    assert model.retired_tags == [0]
    assert at(model, 0, 0) == gray(0.5)
    assert at(model, 1, 0) == 0
    assert at(model, 0, 1) == gray(0.5)


def test_kill_mask_bit_kills_sample():
    model = loaded()
    # one live sample is enough to write the pixel
    send(model, 0, [gray(1)] * 4, coverage=0x1111, kill=0x0110)
    assert [at(model, 0, 0), at(model, 1, 0), at(model, 0, 1), at(model, 1, 1)] == [gray(1), 0, 0, gray(1)]


def test_second_kill_before_retire_is_an_error():
    model = loaded()
    model.kill(3, 0)
    with pytest.raises(rop.ProtocolError):
        model.kill(3, 0)


# tag order and retire

def test_tag_out_of_order_is_an_error():
    model = loaded()
    send(model, 0, [gray(1)] * 4)
    with pytest.raises(rop.ProtocolError):
        send(model, 2, [gray(1)] * 4)


def test_retire_in_tag_order():
    model = loaded()
    for tag in range(4):
        send(model, tag, [gray(tag)] * 4, qx=tag, kill=None)
    for tag in (3, 1, 2):
        model.kill(tag, 0)
    assert model.retired_tags == []
    model.kill(0, 0)
    assert model.retired_tags == [0, 1, 2, 3]


def test_one_position_blends_in_tag_order():
    model = loaded("additive")
    send(model, 0, [gray(1)] * 4, kill=None)
    send(model, 1, [gray(2)] * 4, kill=None)
    model.kill(1, 0)
    model.kill(0, 0)
    assert at(model, 0, 0) == gray(3)
    model = loaded("alpha_blend")
    send(model, 0, [isa.join([h(1), 0, 0, h(0.5)])] * 4)
    send(model, 1, [isa.join([0, h(1), 0, h(0.5)])] * 4)
    assert at(model, 0, 0) == isa.join([h(0.25), h(0.5), 0, h(0.375)])


def test_full_queue_and_tag_wrap():
    model = loaded()
    for tag in range(64):
        send(model, tag, [gray(1)] * 4, kill=None)
    assert model.outstanding == 64
    with pytest.raises(rop.ProtocolError):
        send(model, 0, [gray(1)] * 4, kill=None)
    model = loaded()
    for index in range(130):
        send(model, index % 64, [gray(index % 7)] * 4, qx=index % 16)
    assert model.retired_tags == [index % 64 for index in range(130)]


# in-band packets

def test_state_waits_for_older_quads():
    model = loaded()
    for packet in rop.program_packets(asm.assemble_file(PROGRAMS / "additive.asm"))[:1]:
        model.fragment(packet)
    send(model, 0, [gray(1)] * 4, kill=None)
    model.fragment(rop.make_state(rop.CTRL, 1))
    send(model, 1, [gray(2)] * 4, kill=None)
    model.kill(1, 0)
    assert model.waiting == 2
    assert model.ctrl == 0
    model.kill(0, 0)
    # tag 0 replaced with the old CTRL, tag 1 added with the new one
    assert model.ctrl == 1
    assert model.retired_tags == [0, 1]
    assert at(model, 0, 0) == gray(3)


def test_microcode_write_waits():
    model = loaded()
    send(model, 0, [gray(1)] * 4, kill=None)
    replace_word = model.ucode[0]
    model.fragment(rop.make_ucode(0, isa.encode({"opa": isa.HALF, "opb": isa.ONE, "opc": isa.ZERO, "last": 1})))
    assert model.ucode[0] == replace_word
    model.kill(0, 0)
    assert at(model, 0, 0) == gray(1)
    send(model, 1, [gray(1)] * 4)
    assert at(model, 0, 0) == gray(0.5)


def test_state_indexes():
    model = rop.SliceModel()
    model.fragment(rop.make_state(rop.CTRL, (1 << 64) - 1))
    model.fragment(rop.make_state(rop.CONST0, 0x1111))
    model.fragment(rop.make_state(rop.CONST1, 0x2222))
    model.fragment(rop.make_state(3, 0x3333))
    model.fragment(rop.make_state(15, 0x4444))
    assert model.ctrl == 0x7FFFF
    assert (model.const0, model.const1) == (0x1111, 0x2222)


def test_program_packets_load_constants():
    model = loaded("tint_blend")
    assert model.const0 == isa.join([h(1.0), h(0.5), h(0.25), h(0.75)])
    assert model.const1 == 0
    assert model.ctrl == 16
    send(model, 0, [gray(1)] * 4)
    # tinted source (1, 0.5, 0.25, 0.75) over black
    assert at(model, 0, 0) == isa.join([h(0.75), h(0.375), h(0.1875), h(0.5625)])


def test_program_state_reaches_pixels():
    model = loaded("logic_xor")
    send(model, 0, [isa.join([h(1), 0, h(1), 0])] * 4)
    assert at(model, 0, 0) == 0x00FF00FF
    send(model, 1, [isa.join([h(1), 0, h(1), 0])] * 4)
    assert at(model, 0, 0) == 0


# tile commands

def test_resolve_then_clear():
    model = loaded()
    send(model, 0, [gray(1), gray(2), gray(3), gray(4)], qx=15, qy=15)
    model.fragment(rop.make_tile_command(rop.RESOLVE, 0xC0C0))
    assert len(model.resolve_beats) == 1
    beats = model.resolve_beats[0]
    assert len(beats) == 256
    assert beats[255] == gray(1) | gray(2) << 64 | gray(3) << 128 | gray(4) << 192
    assert all(beat == 0 for beat in beats[:255])
    assert model.tile == [0xC0C0] * 1024


def test_clear_without_output_and_ignored_ops():
    model = loaded()
    send(model, 0, [gray(1)] * 4)
    model.fragment(rop.make_tile_command(2, 0x99))
    model.fragment(rop.make_tile_command(3, 0x99))
    assert at(model, 0, 0) == gray(1)
    model.fragment(rop.make_tile_command(rop.CLEAR, 0x5A5A))
    assert model.resolve_beats == []
    assert model.tile == [0x5A5A] * 1024


def test_resolve_waits_for_quads():
    model = loaded()
    send(model, 0, [gray(1)] * 4, kill=None)
    model.fragment(rop.make_tile_command(rop.RESOLVE, 0))
    assert model.resolve_beats == []
    model.kill(0, 0)
    assert model.resolve_beats[0][0] == gray(1) | gray(1) << 64 | gray(1) << 128 | gray(1) << 192


def test_blend_uses_stored_format():
    model = loaded("over_unorm10")
    send(model, 0, [isa.join([h(0.5), 0, 0, h(0.5)])] * 4)
    send(model, 1, [isa.join([h(0.5), 0, 0, h(0.5)])] * 4)
    word = at(model, 0, 0)
    # 0.5 + 0.5 * 0.5 = 0.75 in red, alpha 0.75 packs to 2 of 3
    assert word & 0x3FF == 767
    assert word >> 30 == 2
    assert word >> 32 == 0


# channel write disable

def ctrl(start=0, fmt=0, write_disable=0, logic_op=None):
    fields = {"program_start": start, "format": fmt, "write_disable": write_disable}
    if logic_op is not None:
        fields["logic_op_enable"] = 1
        fields["logic_op"] = logic_op
    return rop.make_state(rop.CTRL, isa.ctrl_value(fields))


OLD_WORD = 0x5A5A_C3C3_0F0F_A5A5
SOURCE = isa.join([h(1), h(0.25), h(0.75), h(0.5)])
PACKED = {0: SOURCE, 1: 0x80BF_40FF, 2: 2 << 30 | 767 << 20 | 256 << 10 | 1023, 3: SOURCE}


@pytest.mark.parametrize("fmt", range(4))
@pytest.mark.parametrize("write_disable", range(16))
def test_write_disable_keeps_disabled_channels(fmt, write_disable):
    model = loaded()
    model.fragment(rop.make_tile_command(rop.CLEAR, OLD_WORD))
    model.fragment(ctrl(fmt=fmt, write_disable=write_disable))
    send(model, 0, [SOURCE] * 4)
    mask = pack.write_mask(fmt, write_disable)
    assert at(model, 0, 0) == (PACKED[fmt] & mask) | (OLD_WORD & ~mask)
    assert at(model, 2, 0) == OLD_WORD


def test_write_disable_unorm_clears_upper_half():
    model = loaded()
    model.fragment(rop.make_tile_command(rop.CLEAR, OLD_WORD))
    model.fragment(ctrl(fmt=pack.FMT_UNORM8, write_disable=0b1111))
    send(model, 0, [SOURCE] * 4)
    assert at(model, 0, 0) == OLD_WORD & 0xFFFF_FFFF


@pytest.mark.parametrize("fmt", range(4))
def test_write_disable_after_logic_op(fmt):
    model = loaded()
    model.fragment(rop.make_tile_command(rop.CLEAR, OLD_WORD))
    model.fragment(ctrl(fmt=fmt, write_disable=0b0101, logic_op=0b0110))
    send(model, 0, [SOURCE] * 4)
    mask = pack.write_mask(fmt, 0b0101)
    result = pack.logic_op(PACKED[fmt], OLD_WORD, 0b0110, fmt)
    assert at(model, 0, 0) == (result & mask) | (OLD_WORD & ~mask)


def test_write_disable_suppressed_pixels_write_nothing():
    model = loaded()
    model.fragment(rop.make_tile_command(rop.CLEAR, OLD_WORD))
    model.fragment(ctrl(write_disable=0b0010))
    send(model, 0, [SOURCE] * 4, coverage=0xF0F0, kill=0x0F00)
    assert [at(model, 0, 0), at(model, 0, 1)] == [OLD_WORD, OLD_WORD]
    assert at(model, 1, 0) == (SOURCE & ~0xFFFF_0000) | (OLD_WORD & 0xFFFF_0000)


@pytest.mark.parametrize("operation", [rop.RESOLVE, rop.CLEAR])
def test_clear_ignores_write_disable(operation):
    model = loaded()
    model.fragment(ctrl(fmt=pack.FMT_UNORM10, write_disable=0b1111))
    send(model, 0, [SOURCE] * 4)
    model.fragment(rop.make_tile_command(operation, OLD_WORD))
    assert model.tile == [OLD_WORD] * 1024
    send(model, 1, [SOURCE] * 4)
    assert at(model, 0, 0) == OLD_WORD & 0xFFFF_FFFF


def test_write_disable_applies_from_its_state_word():
    model = loaded()
    model.fragment(rop.make_tile_command(rop.CLEAR, OLD_WORD))
    send(model, 0, [SOURCE] * 4, kill=None)
    model.fragment(ctrl(write_disable=0b1000))
    send(model, 1, [gray(2)] * 4, qx=1)
    assert at(model, 2, 0) == OLD_WORD
    model.kill(0, 0)
    assert at(model, 0, 0) == SOURCE
    assert at(model, 2, 0) == (gray(2) & 0xFFFF_FFFF_FFFF) | (OLD_WORD & 0xFFFF << 48)


def test_write_disable_only_from_ctrl():
    model = loaded()
    model.fragment(ctrl(write_disable=0b0001))
    for index in (rop.CONST0, rop.CONST1, 3, 15):
        model.fragment(rop.make_state(index, 0xF << 15 | 2 << 8))
    model.fragment(rop.make_state(rop.CTRL, (1 << 64) - 1 << 19 | 0b0100 << 15))
    assert isa.ctrl_fields(model.ctrl)["write_disable"] == 0b0100
    assert isa.ctrl_fields(model.ctrl)["format"] == 0


def test_reset_returns_write_disable_to_zero():
    model = loaded()
    model.fragment(ctrl(fmt=pack.FMT_UNORM8, write_disable=0b1111))
    model.reset()
    assert model.ctrl == 0
    for packet in rop.program_packets(asm.assemble_file(PROGRAMS / "replace.asm"))[:1]:
        model.fragment(packet)
    send(model, 0, [SOURCE] * 4)
    assert at(model, 0, 0) == SOURCE


# masked clear, release 1.4

NEW_COLOR = 0x1234_5678_9ABC_DEF0


def clear_mode(keep_disabled):
    return rop.make_state(rop.CLEAR_MODE, keep_disabled)


@pytest.mark.parametrize("operation", [rop.RESOLVE, rop.CLEAR])
@pytest.mark.parametrize("fmt", range(4))
@pytest.mark.parametrize("write_disable", range(16))
def test_masked_clear_keeps_disabled_channels(operation, fmt, write_disable):
    model = loaded()
    model.fragment(rop.make_tile_command(rop.CLEAR, OLD_WORD))
    model.fragment(ctrl(fmt=fmt, write_disable=write_disable))
    model.fragment(clear_mode(1))
    model.fragment(rop.make_tile_command(operation, NEW_COLOR))
    mask = pack.write_mask(fmt, write_disable)
    assert model.tile == [(NEW_COLOR & mask) | (OLD_WORD & ~mask)] * 1024


def test_masked_clear_writes_unorm_upper_half():
    model = loaded()
    model.fragment(rop.make_tile_command(rop.CLEAR, OLD_WORD))
    model.fragment(ctrl(fmt=pack.FMT_UNORM10, write_disable=0b1111))
    model.fragment(clear_mode(1))
    model.fragment(rop.make_tile_command(rop.CLEAR, NEW_COLOR))
    assert model.tile == [(NEW_COLOR & ~0xFFFF_FFFF) | (OLD_WORD & 0xFFFF_FFFF)] * 1024


def test_resolve_beats_come_before_masked_clear():
    model = loaded()
    model.fragment(rop.make_tile_command(rop.CLEAR, OLD_WORD))
    model.fragment(ctrl(write_disable=0b0001))
    model.fragment(clear_mode(1))
    send(model, 0, [SOURCE] * 4)
    model.fragment(rop.make_tile_command(rop.RESOLVE, NEW_COLOR))
    written = SOURCE & ~0xFFFF | OLD_WORD & 0xFFFF
    assert model.resolve_beats[0][0] == written * (1 | 1 << 64 | 1 << 128 | 1 << 192)
    assert model.tile == [NEW_COLOR & ~0xFFFF | OLD_WORD & 0xFFFF] * 1024


def test_clear_mode_zero_writes_whole_word():
    model = loaded()
    model.fragment(ctrl(fmt=pack.FMT_UNORM8, write_disable=0b0110))
    model.fragment(clear_mode(1))
    model.fragment(clear_mode(0))
    model.fragment(rop.make_tile_command(rop.CLEAR, NEW_COLOR))
    assert model.tile == [NEW_COLOR] * 1024


def test_clear_mode_only_from_index_4_bit_0():
    model = loaded()
    for index in (3, *range(5, 16)):
        model.fragment(rop.make_state(index, 1))
    assert model.clear_mode == 0
    model.fragment(clear_mode((1 << 64) - 2))
    assert model.clear_mode == 0
    ctrl_before = model.ctrl
    model.fragment(clear_mode((1 << 64) - 1))
    assert model.clear_mode == 1
    assert (model.ctrl, model.const0, model.const1) == (ctrl_before, 0, 0)


def test_clear_mode_waits_for_older_quads():
    model = loaded()
    model.fragment(ctrl(write_disable=0b1000))
    send(model, 0, [SOURCE] * 4, kill=None)
    model.fragment(clear_mode(1))
    assert model.clear_mode == 0
    model.kill(0, 0)
    assert model.clear_mode == 1


def test_reset_returns_clear_mode_to_zero():
    model = loaded()
    model.fragment(clear_mode(1))
    model.reset()
    assert model.clear_mode == 0
    assert model.tile == [0] * 1024
    for packet in rop.program_packets(asm.assemble_file(PROGRAMS / "replace.asm")):
        model.fragment(packet)
    model.fragment(ctrl(write_disable=0b0100))
    send(model, 0, [SOURCE] * 4)
    model.fragment(rop.make_tile_command(rop.RESOLVE, NEW_COLOR))
    assert model.tile == [NEW_COLOR] * 1024
