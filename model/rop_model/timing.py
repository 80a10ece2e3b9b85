"""Edges of tile writes and retire credits, counted from the edge that accepts the quad."""

from . import isa

FIRST_ISSUE = 4
INDEPENDENT_GAP = 4
DEPENDENT_GAP = 8
ISSUE_TO_WRITE = 6

_OPERANDS = ("opa", "opb", "opc", "opd", "ope")


def program_words(ucode, start):
    """The words one pixel runs from start, up to the one with last set."""
    words = []
    address = start & 0xFF
    for _ in range(256):
        word = ucode[address]
        if word is None:
            raise isa.ProgramError(f"microcode word {address} is undefined")
        words.append(word)
        if isa.decode(word)["last"]:
            return words
        address = (address + 1) & 0xFF
    raise isa.ProgramError("no instruction with last in 256 steps")


def registers_read(word):
    """Registers that the scoreboard sees read: ra or rb wherever any operand
    field selects it, whether or not the post-operation uses that field."""
    fields = isa.decode(word)
    found = set()
    for name in _OPERANDS:
        select = fields[name] & 0xF
        if select == isa.RA:
            found.add(fields["ra"])
        if select == isa.RB:
            found.add(fields["rb"])
    return found


def depends(before, after):
    """True when after reads or overwrites the register that before writes."""
    earlier = isa.decode(before)
    if not earlier["wr"]:
        return False
    later = isa.decode(after)
    overwrites = later["wr"] and later["rd"] == earlier["rd"]
    return overwrites or earlier["rd"] in registers_read(after)


def issue_edges(words):
    """Issue edge of each instruction of pixel 0."""
    edges = [FIRST_ISSUE]
    for before, after in zip(words, words[1:]):
        gap = DEPENDENT_GAP if depends(before, after) else INDEPENDENT_GAP
        edges.append(edges[-1] + gap)
    return edges


def isolated_quad(words):
    """Bank write edges of the four pixels, in the order the partition takes
    them, and the edge that raises retire_credit.

    A one-instruction quad retires at its last write. A longer one retires an
    edge later, because its done is raised only as the last pixel enters the
    tile-write register.
    """
    last_issue = issue_edges(words)[-1]
    writes = [last_issue + ISSUE_TO_WRITE + pixel for pixel in range(4)]
    credit = writes[-1] if len(words) == 1 else writes[-1] + 1
    return writes, credit


def serialized_quads(words, quads):
    """Credit edges of quads that run one program, given in tag order as (accepting edge,
    position). Each quad's kill is in by its accepting edge and leaves it some coverage.

    A quad issues one edge after it is accepted, at most one quad an edge in tag order, and
    not while an older quad at its position is in flight. The older quad leaves the in-flight
    table at the edge where the top's done register loads, one edge before its credit, so the
    younger issues (credit - 1) edges after it at the earliest: 12 for a one-instruction
    program. Credits come one an edge at most, in tag order.

    With one instruction a partition is always free, because each takes a quad for four edges
    and a credit for twelve. Longer programs are timed only while each quad is alone in the
    partitions, since their contention for threads is not modelled here.
    """
    latency = isolated_quad(words)[1]
    hold = latency - 1
    credits = []
    held = {}
    issue = None
    credit = None
    clear = None
    for accept, position in quads:
        earliest = accept + 1
        if issue is not None:
            earliest = max(earliest, issue + 1)
        issue = max(earliest, held.get(position, earliest))
        if len(words) > 1 and clear is not None and issue < clear:
            raise ValueError(f"quad accepted at edge {accept} meets an older quad in the partitions")
        credit = issue - 1 + latency if credit is None else max(issue - 1 + latency, credit + 1)
        credits.append(credit)
        held[position] = issue + hold
        clear = issue + hold
    return credits
