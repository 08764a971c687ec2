# STS-48 line receiver

from dataclasses import dataclass, field

from sonet import (
    A1, A2, SLOTS, FRAME_BYTES, ROW_BYTES, TOH_COLUMNS, COLUMNS, WINDOW,
    NORMAL, INC, DEC, NDF, CI, AIS, PointerInterpreter, member_heads, index,
    popcount, scramble, b1_of, b2_of,
)

FRAMING_PATTERN = bytes([A1] * SLOTS + [A2] * SLOTS)
AIS_FRAMES = 3
WINDOW_HEAD = 522


@dataclass
class Segment:
    """Container bytes of one slot between two losses of the pointer."""
    first_frame: int
    data: bytearray = field(default_factory=bytearray)
    j1: list = field(default_factory=list)


@dataclass
class FrameReport:
    frame: int
    b1_errors: int = None
    b2_errors: list = None
    pointer: dict = field(default_factory=dict)
    path_ais: list = field(default_factory=list)


def spe_indices(slot, rows):
    return [index(row, col, slot) for row in rows for col in range(TOH_COLUMNS, COLUMNS)]


HEAD_INDICES = [spe_indices(slot, range(3, 9)) for slot in range(SLOTS)]
TAIL_INDICES = [spe_indices(slot, range(0, 3)) for slot in range(SLOTS)]


class LineReceiver:
    """Frames, descrambles and checks the line stream, interprets every
    pointer and extracts the container bytes of each slot."""

    def __init__(self, map_entries=None):
        self.heads = member_heads(map_entries) if map_entries else list(range(SLOTS))
        self.buffer = bytearray()
        self.aligned = False
        self.frame_count = 0
        self.previous_line = None
        self.previous_plain = None
        self.interpreters = [PointerInterpreter() for _ in range(SLOTS)]
        self.ais_count = [0] * SLOTS
        self.path_ais = [False] * SLOTS
        self.window = [None] * SLOTS
        self.segments = [[] for _ in range(SLOTS)]
        self.reports = []
        self.out_of_frame = 0

    def feed(self, data):
        self.buffer += data
        while True:
            if not self.aligned:
                start = self.buffer.find(FRAMING_PATTERN)
                if start < 0:
                    del self.buffer[:max(0, len(self.buffer) - len(FRAMING_PATTERN))]
                    return
                del self.buffer[:start]
                self.aligned = True
            if len(self.buffer) < FRAME_BYTES:
                return
            line = bytes(self.buffer[:FRAME_BYTES])
            if line[:len(FRAMING_PATTERN)] != FRAMING_PATTERN:
                self.out_of_frame += 1
                self.aligned = False
                del self.buffer[:1]
                continue
            del self.buffer[:FRAME_BYTES]
            self._frame(line)

    def _frame(self, line):
        plain = scramble(line)
        report = FrameReport(self.frame_count)

        # Check B1 and B2 against the previous frame
        if self.previous_line is not None:
            report.b1_errors = popcount(b1_of(self.previous_line) ^ plain[ROW_BYTES])
            expected = b2_of(self.previous_plain)
            report.b2_errors = [popcount(expected[slot] ^ plain[4 * ROW_BYTES + slot])
                                for slot in range(SLOTS)]

        # Finish the windows that started in the previous frame
        for slot in range(SLOTS):
            if self.window[slot] is not None:
                self._extract_tail(slot, plain)

        # Interpret the pointers
        for slot in range(SLOTS):
            h1 = plain[index(3, 0, slot)]
            h2 = plain[index(3, 1, slot)]
            if h1 == 0xFF and h2 == 0xFF:
                self.ais_count[slot] += 1
                if self.ais_count[slot] >= AIS_FRAMES:
                    self.path_ais[slot] = True
            else:
                self.ais_count[slot] = 0
            if self.heads[slot] != slot:
                report.pointer[slot] = CI if (h1, h2) == (0x93, 0xFF) else AIS if h1 == h2 == 0xFF else None
                continue
            kind = self.interpreters[slot].frame(h1, h2)
            if kind in (NORMAL, INC, DEC, NDF):
                self.path_ais[slot] = False
            report.pointer[slot] = kind
        report.path_ais = list(self.path_ais)

        # Start the windows of this frame
        for slot in range(SLOTS):
            head = self.heads[slot]
            kind = report.pointer[head]
            usable = kind in (NORMAL, INC, DEC, NDF) and not self.path_ais[head]
            usable = usable and report.pointer[slot] in (NORMAL, INC, DEC, NDF, CI)
            if not usable:
                self.window[slot] = None
                continue
            pointer = self.interpreters[head].value
            self._extract_head(slot, head, plain, kind, pointer)

        self.reports.append(report)
        self.previous_line = line
        self.previous_plain = plain
        self.frame_count += 1

    def _extract_head(self, slot, head, plain, kind, pointer):
        if self.window[slot] is None:
            self.segments[slot].append(Segment(self.frame_count))
        segment = self.segments[slot][-1]
        mark = slot == head

        if kind == DEC:
            if mark and pointer == WINDOW - 1:
                segment.j1.append(len(segment.data))
            segment.data.append(plain[index(3, 2, slot)])

        start = len(segment.data)
        stuffed = 1 if kind == INC else 0
        segment.data += bytes(plain[position] for position in HEAD_INDICES[slot][stuffed:])
        has_j1 = not (kind == INC and pointer == 0)
        if mark and has_j1 and pointer < WINDOW_HEAD:
            segment.j1.append(start + pointer - stuffed)
        self.window[slot] = (pointer, has_j1)

    def _extract_tail(self, slot, plain):
        pointer, has_j1 = self.window[slot]
        segment = self.segments[slot][-1]
        start = len(segment.data)
        segment.data += bytes(plain[position] for position in TAIL_INDICES[slot])
        if slot == self.heads[slot] and has_j1 and pointer >= WINDOW_HEAD:
            segment.j1.append(start + pointer - WINDOW_HEAD)
