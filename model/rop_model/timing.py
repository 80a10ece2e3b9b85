"""Edges of an isolated quad's tile writes and retire credit, from its accepting edge."""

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
