# Add bus source

import random
from dataclasses import dataclass, field

import numpy as np

from sonet import (
    A1, A2, J0, SLOTS, FRAME_BYTES, FRAME_WORDS, TOH_COLUMNS, COLUMNS, WINDOW,
    NORMAL, INC, DEC, NDF, CI, AIS, encode_pointer, index,
)

WINDOW_HEAD = 522
WINDOW_TAIL = WINDOW - WINDOW_HEAD

POPCOUNT = np.array([bin(value).count("1") for value in range(256)], dtype=np.uint8)


class AddFrame:
    """One add bus frame: 9,720 words of four bytes, lane 0 first, with
    one J1 marker per byte and one parity bit per word. The frame pulse is
    on word 0."""

    def __init__(self):
        self.data = bytearray(FRAME_BYTES)
        self.j1 = bytearray(FRAME_BYTES)
        self.parity = bytearray(FRAME_WORDS)

    def set_parity(self):
        ones = self._ones()
        self.parity = bytearray(((ones + 1) % 2).astype(np.uint8).tobytes())

    def parity_errors(self):
        ones = self._ones() + np.frombuffer(bytes(self.parity), dtype=np.uint8)
        return (ones % 2 == 0).tolist()

    def _ones(self):
        data = POPCOUNT[np.frombuffer(bytes(self.data), dtype=np.uint8)].reshape(-1, 4)
        j1 = np.frombuffer(bytes(self.j1), dtype=np.uint8).reshape(-1, 4)
        return data.sum(axis=1, dtype=np.int64) + j1.sum(axis=1, dtype=np.int64)

    def words(self):
        """Yield (add_data, add_j1, add_fp, add_par) for every word."""
        for word in range(FRAME_WORDS):
            chunk = self.data[4 * word: 4 * word + 4]
            marks = self.j1[4 * word: 4 * word + 4]
            j1 = sum(bit << lane for lane, bit in enumerate(marks))
            yield int.from_bytes(chunk, "little"), j1, 1 if word == 0 else 0, self.parity[word]


@dataclass
class Tributary:
    """An STS-1 or STS-Nc on the add bus, timed independently of the others.
    Frame numbers count add frames from the start of the stream."""

    slots: list
    pointer: int = 0
    justify: dict = field(default_factory=dict)
    jumps: dict = field(default_factory=dict)
    ais: set = field(default_factory=set)
    silent: set = field(default_factory=set)
    seed: int = 1

    @property
    def head(self):
        return self.slots[0]


def spe_positions(slot):
    head = [index(row, col, slot) for row in range(3, 9) for col in range(TOH_COLUMNS, COLUMNS)]
    tail = [index(row, col, slot) for row in range(0, 3) for col in range(TOH_COLUMNS, COLUMNS)]
    return np.array(head), np.array(tail)


POSITIONS = [spe_positions(slot) for slot in range(SLOTS)]


def template():
    data = np.zeros(FRAME_BYTES, dtype=np.uint8)
    data[0:SLOTS] = A1
    data[SLOTS:2 * SLOTS] = A2
    data[2 * SLOTS:3 * SLOTS] = (np.arange(SLOTS) + 1) & 0xFF
    data[2 * SLOTS] = J0
    return data


class AddSource:
    """Generates add bus frames and keeps, for every slot, the stream of
    container bytes in the order the add side must store them."""

    def __init__(self, tributaries):
        self.tributaries = tributaries
        self.frame_count = 0
        self.streams = [bytearray() for _ in range(SLOTS)]
        self.j1_marks = [[] for _ in range(SLOTS)]
        self.history = []
        self.template = template()
        self.random = {id(tributary): random.Random(tributary.seed) for tributary in tributaries}
        self.window = {id(tributary): (tributary.pointer, False, True) for tributary in tributaries}
        self.previous_ais = {id(tributary): True for tributary in tributaries}

    def __iter__(self):
        return self

    def __next__(self):
        return self.next_frame()

    def next_frame(self):
        frame_number = self.frame_count
        data = self.template.copy()
        j1 = np.zeros(FRAME_BYTES, dtype=np.uint8)
        events = {}

        for tributary in self.tributaries:
            key = id(tributary)
            rng = self.random[key]
            old_pointer, old_ais, old_j1 = self.window[key]

            # Choose this frame's pointer action
            if frame_number in tributary.ais:
                kind = AIS
            elif frame_number in tributary.jumps or self.previous_ais[key]:
                kind = NDF
                pointer = tributary.jumps.get(frame_number, old_pointer)
            else:
                kind = {"inc": INC, "dec": DEC}.get(tributary.justify.get(frame_number), NORMAL)
            self.previous_ais[key] = kind == AIS
            if kind != NDF:
                pointer = old_pointer
            # A silent frame sends its new pointer without NDF
            sent = NORMAL if kind == NDF and frame_number in tributary.silent else kind
            h1, h2 = encode_pointer(pointer, sent)
            if kind == INC:
                pointer = (pointer + 1) % WINDOW
            elif kind == DEC:
                pointer = (pointer - 1) % WINDOW
            events[tributary.head] = (kind, pointer)
            ais = kind == AIS

            # An increment from 782 leaves this window without J1, and a
            # decrement from 0 puts J1 into H3
            has_j1 = not ais and not (kind == INC and pointer == 0)
            j1_in_h3 = kind == DEC and pointer == WINDOW - 1

            for rank, slot in enumerate(tributary.slots):
                head_positions, tail_positions = POSITIONS[slot]
                stream = self.streams[slot]

                # Finish the previous window in rows 0 to 2
                tail = b"\xff" * WINDOW_TAIL if old_ais else rng.randbytes(WINDOW_TAIL)
                data[tail_positions] = np.frombuffer(tail, dtype=np.uint8)
                stream += tail
                if rank == 0 and old_j1 and old_pointer >= WINDOW_HEAD:
                    j1[tail_positions[old_pointer - WINDOW_HEAD]] = 1
                    self.j1_marks[slot].append(len(stream) - WINDOW_TAIL + old_pointer - WINDOW_HEAD)

                # Pointer bytes
                if rank > 0:
                    h1_slot, h2_slot = encode_pointer(0, AIS if ais else CI)
                else:
                    h1_slot, h2_slot = h1, h2
                data[index(3, 0, slot)] = h1_slot
                data[index(3, 1, slot)] = h2_slot
                if kind == DEC:
                    extra = rng.randbytes(1)
                    data[index(3, 2, slot)] = extra[0]
                    stream += extra
                    if rank == 0 and j1_in_h3:
                        j1[index(3, 2, slot)] = 1
                        self.j1_marks[slot].append(len(stream) - 1)
                elif ais:
                    data[index(3, 2, slot)] = 0xFF

                # Start the new window in rows 3 to 8
                head = b"\xff" * WINDOW_HEAD if ais else rng.randbytes(WINDOW_HEAD)
                stuffed = 1 if kind == INC else 0
                if stuffed:
                    head = b"\x00" + head[1:]
                stream += head[stuffed:]
                data[head_positions] = np.frombuffer(head, dtype=np.uint8)
                if rank == 0 and has_j1 and pointer < WINDOW_HEAD:
                    j1[head_positions[pointer]] = 1
                    self.j1_marks[slot].append(len(stream) - WINDOW_HEAD + pointer)

            self.window[key] = (pointer, ais, has_j1)

        frame = AddFrame()
        frame.data = bytearray(data.tobytes())
        frame.j1 = bytearray(j1.tobytes())
        frame.set_parity()
        self.history.append(events)
        self.frame_count += 1
        return frame


def independent_sts1s(seed, frames, first_justification=4):
    """48 STS-1s with random pointers, each justifying at its own rate."""
    rng = random.Random(seed)
    tributaries = []
    for slot in range(SLOTS):
        period = rng.randint(4, 9)
        phase = rng.randint(first_justification, first_justification + period)
        direction = rng.choice(["inc", "dec"])
        justify = {frame: direction for frame in range(phase, frames, period)}
        tributaries.append(Tributary([slot], pointer=rng.randrange(WINDOW), justify=justify,
                                     seed=rng.randrange(1 << 30)))
    return tributaries
