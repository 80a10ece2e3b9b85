"""Transaction-level model of the slice: packets in, tile and resolve out.

We apply a quad as soon as both it and its kill have arrived and every
older tag has retired, so quads are blended and retired in tag order.
In-band packets wait behind unretired quads, as the port does. The model
has no cycles, so a reset in mid-traffic is modelled by calling reset()
and sending the traffic that follows the restart; reset() also empties
the result lists.
"""

from collections import deque

from . import isa, pack

MASK64 = (1 << 64) - 1

QUAD, MICROCODE, STATE, TILE_COMMAND = range(4)
RESOLVE, CLEAR = 0, 1
CTRL, CONST0, CONST1 = range(3)
CLEAR_MODE = 4

TILE_SIZE = 32
ROWS = 256
TAGS = 64


class ProtocolError(Exception):
    """Traffic that the interface forbids, such as a tag out of order."""


# packets

def make_quad(pixels, coverage, qx, qy, tag):
    packet = 0
    for index, pixel in enumerate(pixels):
        packet |= (pixel & MASK64) << (64 * index)
    packet |= (coverage & 0xFFFF) << 256
    packet |= (qx & 0xF) << 272
    packet |= (qy & 0xF) << 276
    packet |= (tag & 0x3F) << 280
    return packet | QUAD << 286


def make_ucode(address, word):
    return MICROCODE << 286 | (address & 0xFF) << 64 | (word & MASK64)


def make_state(index, value):
    return STATE << 286 | (index & 0xF) << 64 | (value & MASK64)


def make_tile_command(op, clear_color):
    return TILE_COMMAND << 286 | (op & 3) << 64 | (clear_color & MASK64)


def program_packets(program):
    """Microcode and state packets that load an assembled program."""
    packets = [make_ucode(address, word) for address, word in program["words"]]
    state = program["state"]
    packets.append(make_state(CTRL, isa.ctrl_value(state)))
    packets.append(make_state(CONST0, state["const0"]))
    packets.append(make_state(CONST1, state["const1"]))
    return packets


# bank mapping

def pair_of(x, y):
    return 2 * (y % 2) + (x % 2)


def row_of(x, y):
    return (y // 2) << 4 | (x // 2)


def pixel_of(pair, row):
    """Tile position (x, y) held at a row of a bank pair."""
    return 2 * (row & 0xF) + (pair & 1), 2 * (row >> 4) + (pair >> 1)


def beat_of_tile(tile, k):
    beat = 0
    for pair in range(4):
        x, y = pixel_of(pair, k)
        beat |= tile[y * TILE_SIZE + x] << (64 * pair)
    return beat


class SliceModel:

    def __init__(self):
        self.reset()

    def reset(self):
        self.tile = [0] * (TILE_SIZE * TILE_SIZE)
        self.ucode = [None] * 256
        self.ctrl = 0
        self.const0 = 0
        self.const1 = 0
        self.clear_mode = 0
        self.clear_color = 0

        self.resolve_beats = []
        self.retired_tags = []
        self.instructions_executed = 0

        self._quads = [None] * TAGS
        self._kills = [None] * TAGS
        self._next_tag = 0
        self._head = 0
        self._outstanding = 0
        self._waiting = deque()

    # inputs

    def fragment(self, packet):
        self._waiting.append(packet)
        self._drain()

    def kill(self, tag, mask):
        tag &= TAGS - 1
        if self._kills[tag] is not None:
            raise ProtocolError(f"second kill for tag {tag} before it retired")
        self._kills[tag] = mask & 0xFFFF
        self._retire_ready()
        self._drain()

    # internals

    def _drain(self):
        while self._waiting:
            packet = self._waiting[0]
            kind = packet >> 286
            if kind != QUAD and self._outstanding:
                return
            self._waiting.popleft()
            if kind == QUAD:
                self._accept_quad(packet)
            else:
                self._apply(kind, packet)

    def _accept_quad(self, packet):
        tag = (packet >> 280) & 0x3F
        if tag != self._next_tag:
            raise ProtocolError(f"quad tag {tag} arrived, expected {self._next_tag}")
        if self._outstanding == TAGS:
            raise ProtocolError(f"tag {tag} reused before it retired")
        pixels = [(packet >> (64 * index)) & MASK64 for index in range(4)]
        coverage = (packet >> 256) & 0xFFFF
        qx = (packet >> 272) & 0xF
        qy = (packet >> 276) & 0xF
        self._quads[tag] = (pixels, coverage, qx, qy)
        self._next_tag = (tag + 1) % TAGS
        self._outstanding += 1
        self._retire_ready()

    def _retire_ready(self):
        while self._outstanding:
            head = self._head
            quad, mask = self._quads[head], self._kills[head]
            if quad is None or mask is None:
                return
            self._blend(*quad, mask)
            self._quads[head] = None
            self._kills[head] = None
            self.retired_tags.append(head)
            self._head = (head + 1) % TAGS
            self._outstanding -= 1

    def _blend(self, pixels, coverage, qx, qy, mask):
        coverage &= ~mask & 0xFFFF
        if coverage == 0:
            return
        state = isa.ctrl_fields(self.ctrl)
        state["const0"] = self.const0
        state["const1"] = self.const1
        mask = pack.write_mask(state["format"], state["write_disable"])

        # pixels without coverage still run, only their write is dropped
        for index in range(4):
            x = 2 * qx + (index & 1)
            y = 2 * qy + (index >> 1)
            position = y * TILE_SIZE + x
            state["src"] = pixels[index]
            state["dst_word"] = self.tile[position]
            word, executed = isa.run_pixel(self.ucode, state)
            self.instructions_executed += executed
            if (coverage >> (4 * index)) & 0xF:
                self._store(position, word, mask)

    def _store(self, position, word, mask):
        """Pixel write through the channel write mask."""
        self.tile[position] = (word & mask) | (self.tile[position] & ~mask)

    def _clear(self, color):
        """Clear write of every pixel. From release 1.4, CLEAR_MODE bit 0 sends it through the
        channel write mask of the CTRL in force, as a pixel write."""
        mask = MASK64
        if self.clear_mode:
            fields = isa.ctrl_fields(self.ctrl)
            mask = pack.write_mask(fields["format"], fields["write_disable"])
        self.tile = [(color & mask) | (word & ~mask) for word in self.tile]

    def _apply(self, kind, packet):
        value = packet & MASK64
        if kind == MICROCODE:
            self.ucode[(packet >> 64) & 0xFF] = value
        elif kind == STATE:
            index = (packet >> 64) & 0xF
            if index == CTRL:
                self.ctrl = value & 0x7FFFF
            elif index == CONST0:
                self.const0 = value
            elif index == CONST1:
                self.const1 = value
            elif index == CLEAR_MODE:
                self.clear_mode = value & 1
        else:
            op = (packet >> 64) & 3
            if op == RESOLVE:
                self.resolve_beats.append([beat_of_tile(self.tile, k) for k in range(ROWS)])
            if op in (RESOLVE, CLEAR):
                self.clear_color = value
                self._clear(value)

    # status

    @property
    def outstanding(self):
        """Quads accepted and not yet retired."""
        return self._outstanding

    @property
    def waiting(self):
        """Packets held behind an in-band packet that waits to drain."""
        return len(self._waiting)
