# STS-48 frame helpers

import numpy as np

ROWS = 9
COLUMNS = 90
SLOTS = 48
TOH_COLUMNS = 3
SPE_COLUMNS = COLUMNS - TOH_COLUMNS
WINDOW = 783
ROW_BYTES = COLUMNS * SLOTS
FRAME_BYTES = ROWS * ROW_BYTES
FRAME_WORDS = FRAME_BYTES // 4
ADD_WORDS_PER_COLUMN = SLOTS // 4
DATA_CYCLES_PER_COLUMN = SLOTS // 3
DATA_CYCLES = FRAME_BYTES // 3

A1 = 0xF6
A2 = 0x28
J0 = 0x01

# Line rate figures
FRAME_US = 125.0
CORE_MHZ = 116.64
CORE_CYCLES = round(CORE_MHZ * FRAME_US)
LINE_MBPS = FRAME_BYTES * 8 / FRAME_US

# Pointer field masks
I_BITS = 0x2AA
D_BITS = 0x155
NDF_NORMAL = 0b0110
NDF_ENABLED = 0b1001
CI_VALUE = 0x3FF
MAX_POINTER = WINDOW - 1

# Pointer interpretation
LAPSE_AIS_FRAMES = 3
QUIET_FRAMES = 3

NORMAL, INC, DEC, NDF, CI, AIS = range(6)
KIND_NAMES = ("normal", "inc", "dec", "ndf", "ci", "ais")


def index(row, col, slot):
    return row * ROW_BYTES + col * SLOTS + slot


def window_offset(row, col):
    if col < TOH_COLUMNS:
        return None
    return ((row + 6) % ROWS) * SPE_COLUMNS + (col - TOH_COLUMNS)


def offset_position(offset):
    row = (offset // SPE_COLUMNS + 3) % ROWS
    col = offset % SPE_COLUMNS + TOH_COLUMNS
    return row, col


def popcount(value):
    return bin(value).count("1")


def scrambler_bytes(count):
    state = 0x7F
    out = bytearray()
    for _ in range(count):
        byte = 0
        for _ in range(8):
            bit = (state >> 6) & 1
            feedback = ((state >> 6) ^ (state >> 5)) & 1
            state = ((state << 1) | feedback) & 0x7F
            byte = (byte << 1) | bit
        out.append(byte)
    return bytes(out)


def bip8(data):
    result = 0
    for byte in data:
        result ^= byte
    return result


def scrambler_mask():
    # The sequence restarts on every frame at row 0 col 3 slot 0, so one
    # 127-byte period tiles the rest of the frame.
    period = scrambler_bytes(127)
    start = index(0, TOH_COLUMNS, 0)
    mask = np.zeros(FRAME_BYTES, dtype=np.uint8)
    repeats = (FRAME_BYTES - start) // 127 + 1
    mask[start:] = np.frombuffer(period * repeats, dtype=np.uint8)[: FRAME_BYTES - start]
    return mask


SCRAMBLER_MASK = scrambler_mask()


def scramble(frame):
    data = np.frombuffer(bytes(frame), dtype=np.uint8)
    return (data ^ SCRAMBLER_MASK).tobytes()


def b1_of(scrambled_frame):
    data = np.frombuffer(bytes(scrambled_frame), dtype=np.uint8)
    return int(np.bitwise_xor.reduce(data))


def b2_of(unscrambled_frame):
    data = np.frombuffer(bytes(unscrambled_frame), dtype=np.uint8).reshape(ROWS, COLUMNS, SLOTS).copy()
    data[0:3, 0:TOH_COLUMNS, :] = 0
    return [int(value) for value in np.bitwise_xor.reduce(data.reshape(-1, SLOTS), axis=0)]


def encode_pointer(value, kind):
    if kind == AIS:
        return 0xFF, 0xFF
    if kind == CI:
        return 0x93, 0xFF
    if kind == INC:
        value ^= I_BITS
    elif kind == DEC:
        value ^= D_BITS
    flag = NDF_ENABLED if kind == NDF else NDF_NORMAL
    return (flag << 4) | (value >> 8), value & 0xFF


def ndf_matches(flag, pattern):
    return popcount(~(flag ^ pattern) & 0xF) >= 3


class PointerInterpreter:
    """Pointer interpretation of one slot, one call per frame at H2."""

    def __init__(self):
        self.value = 0
        self.valid = False
        self.new_value = None
        self.new_count = 0
        self.ais_count = 0
        self.quiet_count = 0

    def frame(self, h1, h2):
        kind = self._decode(h1, h2)
        if kind in (INC, DEC, NDF):
            self.quiet_count = 0
        else:
            self.quiet_count = min(self.quiet_count + 1, QUIET_FRAMES)
        return kind

    def _decode(self, h1, h2):
        # Lapse in the third frame of path AIS running. Path AIS and concatenation
        # indication leave a run of equal values as it is.
        if h1 == 0xFF and h2 == 0xFF:
            self.ais_count += 1
            if self.ais_count >= LAPSE_AIS_FRAMES:
                self.valid = False
            return AIS
        self.ais_count = 0

        flag = h1 >> 4
        value = ((h1 & 3) << 8) | h2

        # Decode the new data flag first
        if ndf_matches(flag, NDF_ENABLED):
            if value == CI_VALUE:
                return CI
            self.new_count = 0
            if value <= MAX_POINTER:
                self.value = value
                self.valid = True
                return NDF
            return None
        if not ndf_matches(flag, NDF_NORMAL):
            self.new_count = 0
            return None

        # Justify on a majority of five inverted I or D bits, three frames after the last adjustment or NDF
        if self.valid and value != self.value and self.quiet_count >= QUIET_FRAMES:
            inverted_i = popcount((value ^ self.value) & I_BITS)
            inverted_d = popcount((value ^ self.value) & D_BITS)
            if inverted_i >= 3 and inverted_d < 3:
                self.value = 0 if self.value == MAX_POINTER else self.value + 1
                self.new_count = 0
                return INC
            if inverted_d >= 3 and inverted_i < 3:
                self.value = MAX_POINTER if self.value == 0 else self.value - 1
                self.new_count = 0
                return DEC

        if self.valid and value == self.value:
            self.new_count = 0
            return NORMAL

        # Accept a new value seen in three frames running
        if value > MAX_POINTER:
            self.new_count = 0
            return None
        if value == self.new_value and self.new_count > 0:
            self.new_count += 1
        else:
            self.new_value = value
            self.new_count = 1
        if self.new_count >= 3:
            self.value = value
            self.valid = True
            self.new_count = 0
            return NORMAL
        return None


def member_heads(entries):
    """Resolve map entries (member, head) into the head of every slot."""
    heads = list(range(SLOTS))
    for slot, (member, head) in enumerate(entries):
        if member and head < slot and not entries[head][0]:
            heads[slot] = head
    return heads


def concatenation_map(groups):
    """Map entries for STS-Nc groups given as lists of slots, head first."""
    entries = [(False, slot) for slot in range(SLOTS)]
    for group in groups:
        head = group[0]
        for slot in group[1:]:
            entries[slot] = (True, head)
    return entries


def sts3c_slots(first):
    return [first, first + 16, first + 32]


def sts12c_slots(first):
    return sorted(first + lane + 16 * third for lane in range(4) for third in range(3))
