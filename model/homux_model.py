# HOMUX reference model

from sonet import (
    A1, A2, J0, ROWS, COLUMNS, SLOTS, TOH_COLUMNS, ROW_BYTES, FRAME_BYTES,
    ADD_WORDS_PER_COLUMN, DATA_CYCLES_PER_COLUMN, MAX_POINTER,
    I_BITS, D_BITS, NDF_NORMAL, NDF_ENABLED, INC as POINTER_INC, DEC as POINTER_DEC,
    PointerInterpreter, member_heads, window_offset, scramble,
    b1_of, b2_of,
)

RECENTRE, FILL, ACQ, LOCK = range(4)
STATE_NAMES = ("RECENTRE", "FILL", "ACQ", "LOCK")
NONE, INC, DEC, NDF, AIS = range(5)

STORE_DEPTH = 128
SAFE_LOW = 8
SAFE_HIGH = 120
RESUME_FILL = 64
HOLDOFF_FRAMES = 3
LOSS_OF_J1_WINDOWS = 3
FILL_LOW_RESET = 56
FILL_HIGH_RESET = 72

# Limits on the thresholds that the measurement uses: six entries of swing and hold-off, plus one
# step past the threshold, inside the safe band
THRESHOLD_LEAST = 15
THRESHOLD_MOST = 113

B1_POSITION = ROW_BYTES
B2_POSITION = 4 * ROW_BYTES
MEASURE_ROW = 2
MEASURE_COL = 45
POINTER_ROW = 3

# Gearbox credit, in bytes
CREDIT_LIMIT = 58
TX_START_BYTES = 32

# Time unit of the ideal schedule is 1 / 233.28 MHz
ADD_PERIOD = 3
CORE_PERIOD = 2
TX_PERIOD = 3
UNITS_PER_US = 233.28

# Odd parity over byte, J1 marker and stored parity bit
PARITY_OK = [bin(entry).count("1") & 1 == 1 for entry in range(1024)]


def limit_threshold(value):
    return min(max(value, THRESHOLD_LEAST), THRESHOLD_MOST)


def store_entry(byte, j1):
    parity = 0 if (bin(byte).count("1") + j1) & 1 else 1
    return byte | (j1 << 8) | (parity << 9)


def line_template():
    frame = bytearray(FRAME_BYTES)
    for slot in range(SLOTS):
        frame[slot] = A1
        frame[SLOTS + slot] = A2
        frame[2 * SLOTS + slot] = (slot + 1) & 0xFF
    frame[2 * SLOTS] = J0
    return frame


class Homux:
    """Ideal-timed model of the add side, elastic stores, pointer generator
    and frame generator.

    Add words and core cycles are interleaved on an ideal time grid with
    nominal clocks. There are no synchronizer delays and no read pipeline:
    the core sees a write pointer as soon as the add word that moved it is
    taken, and each line byte is decided in the cycle that reads it.

    watch_band selects the rule of release 1.2 (ECO 1), which watches the top
    of the safe band in every cycle. Without it the model follows release
    1.1, which judged the fill at visits alone.
    """

    def __init__(self, add_frames, map_entries=None, fill_low=FILL_LOW_RESET,
                 fill_high=FILL_HIGH_RESET, counter_width=16, add_phase=1, tx_phase=0,
                 watch_band=True):
        self.add_frames = iter(add_frames)
        self.heads = member_heads(map_entries) if map_entries else list(range(SLOTS))
        self.fill_low = fill_low
        self.fill_high = fill_high
        self.counter_width = counter_width
        self.recentre_hold = False
        self.watch_band = watch_band

        # ALARM register
        self.overfill = False

        # Ideal schedule
        self.add_time = add_phase
        self.core_time = 0
        self.tx_time = tx_phase
        self.core_cycle = 0
        self.issued_bytes = 0
        self.consumed_bytes = 0
        self.tx_started = False
        self.tx_stop = None
        self.frame_start_cycles = []

        # Add side
        self.add_frame = None
        self.add_word = 0
        self.add_errors = None
        self.framed = False
        self.add_parity_count = 0
        self.interpreters = [PointerInterpreter() for _ in range(SLOTS)]
        self.add_h1 = [0] * SLOTS
        self.add_just = [NONE] * SLOTS
        self.wptr = [0] * SLOTS
        self.wrote = []

        # Elastic stores
        self.store = [[store_entry(0, 0)] * STORE_DEPTH for _ in range(SLOTS)]

        # Pointer generator
        self.state = [RECENTRE] * SLOTS
        self.pointer = [0] * SLOTS
        self.adjust = [NONE] * SLOTS
        self.holdoff = [0] * SLOTS
        self.candidate = [0] * SLOTS
        self.candidate_valid = [False] * SLOTS
        self.jump_pending = [False] * SLOTS
        self.j1_window = [False] * SLOTS
        self.j1_at_pointer = [False] * SLOTS
        self.miss = [0] * SLOTS
        self.rptr = [0] * SLOTS
        self.read = []

        # Frame generator
        self.row = 0
        self.col = 0
        self.j = 0
        self.frame = line_template()
        self.frame_count = 0
        self.b1 = 0
        self.b2 = [0] * SLOTS

        # Counters
        self.increments = [0] * SLOTS
        self.decrements = [0] * SLOTS
        self.ndfs = [0] * SLOTS
        self.parity_errors = [0] * SLOTS

        # Trace of pointer events, one tuple per event
        self.events = []

    # Register port

    def counters(self):
        mask = (1 << self.counter_width) - 1
        return {
            "increments": [value & mask for value in self.increments],
            "decrements": [value & mask for value in self.decrements],
            "ndfs": [value & mask for value in self.ndfs],
            "parity_errors": [value & mask for value in self.parity_errors],
            "add_parity": self.add_parity_count & mask,
        }

    def slot_states(self):
        return [self.state[self.heads[slot]] for slot in range(SLOTS)]

    def recentre(self, heads=None):
        for head in range(SLOTS) if heads is None else heads:
            self.state[head] = RECENTRE

    def fill(self, head):
        return (self.wptr[head] - self.rptr[head]) % STORE_DEPTH

    def stop_tx(self, microseconds, after_us=0.0):
        """Stop tx_clk for a time, without a reset, from after_us on. The
        gearbox fills, the core stops issuing, and the add side writes on."""
        start = self.core_time + round(after_us * UNITS_PER_US)
        self.tx_stop = (start, start + round(microseconds * UNITS_PER_US))

    # Schedule

    def next_frame(self):
        """Run until the frame generator completes one line frame and return
        it as 38,880 scrambled bytes in line order."""
        while True:
            while self.add_time <= self.core_time:
                self._add_word()
                self.add_time += ADD_PERIOD
            while self.tx_time <= self.core_time:
                if self.tx_stop and self.tx_stop[0] <= self.tx_time < self.tx_stop[1]:
                    self.tx_time = self.tx_stop[1]
                    continue
                self._tx_edge()
                self.tx_time += TX_PERIOD
            done = self._core_cycle()
            self.core_time += CORE_PERIOD
            self.core_cycle += 1
            if done:
                return self._finish_frame()

    def _tx_edge(self):
        in_flight = self.issued_bytes - self.consumed_bytes
        if not self.tx_started and in_flight >= TX_START_BYTES:
            self.tx_started = True
        if self.tx_started and in_flight >= 4:
            self.consumed_bytes += 4

    # Add side

    def _add_word(self):
        if self.add_frame is None or self.add_word == len(self.add_frame.parity):
            self.add_frame = next(self.add_frames, None)
            self.add_word = 0
            if self.add_frame is None:
                return
            self.add_errors = self.add_frame.parity_errors()
            self.framed = True

        word = self.add_word
        self.add_word += 1
        error = self.add_errors[word]
        if error:
            self.add_parity_count += 1

        row, rest = divmod(word, 1080)
        col, m = divmod(rest, ADD_WORDS_PER_COLUMN)
        if col >= TOH_COLUMNS or row == POINTER_ROW:
            self._add_bytes(word, row, col, m, error)

        # Advance write pointers at the end of the column
        if m == ADD_WORDS_PER_COLUMN - 1 and self.wrote:
            wptr = self.wptr
            for head in self.wrote:
                wptr[head] = (wptr[head] + 1) % STORE_DEPTH
            if self.watch_band:
                self._watch_band(self.wrote)
            self.wrote = []

    def _watch_band(self, heads):
        # Only a write pointer step raises a fill, so a check at each step
        # sees what a check in every core cycle sees
        for head in heads:
            fill = self.fill(head)
            if fill > SAFE_HIGH and self.state[head] != RECENTRE:
                if self.state[head] in (ACQ, LOCK) and not self.recentre_hold:
                    self.overfill = True
                self.state[head] = RECENTRE
                self.adjust[head] = AIS
                self.events.append((self.frame_count, head, "overfill", fill))

    def _add_bytes(self, word, row, col, m, error):
        data = self.add_frame.data
        j1 = self.add_frame.j1
        heads = self.heads
        just = self.add_just
        for lane in range(4):
            slot = 4 * m + lane
            position = 4 * word + lane
            byte = data[position]
            head = heads[slot]

            # Interpret the add pointer at H2
            if row == POINTER_ROW and col < TOH_COLUMNS:
                if col == 0:
                    self.add_h1[slot] = byte
                    continue
                if col == 1:
                    event = self.interpreters[slot].frame(self.add_h1[slot], byte)
                    just[slot] = INC if event == POINTER_INC else DEC if event == POINTER_DEC else NONE
                    continue
                if just[head] != DEC:
                    continue
            elif row == POINTER_ROW and col == TOH_COLUMNS and just[head] == INC:
                continue

            # Store nothing for a head whose pointer the add side has not yet acquired
            if not self.interpreters[head].valid:
                continue

            entry = store_entry(byte, j1[position])
            if error:
                entry ^= 0x200
            self.store[slot][self.wptr[head]] = entry
            if slot == head:
                self.wrote.append(head)

    # Core side

    def _core_cycle(self):
        in_flight = self.issued_bytes - self.consumed_bytes
        if in_flight > CREDIT_LIMIT:
            return False
        self.issued_bytes += 3

        row, col, j = self.row, self.col, self.j
        if row == 0 and col == 0 and j == 0:
            self.frame_start_cycles.append(self.core_cycle)
        heads = self.heads
        state = self.state
        first = 3 * j

        # Members see their head's state as it was at the start of the cycle,
        # as the state registers do when head and member share a cycle
        before = (state[heads[first]], state[heads[first + 1]], state[heads[first + 2]])

        for lane in range(3):
            slot = first + lane
            head = heads[slot]
            current = before[lane]
            recentred = False
            if slot == head:
                recentred = self._visit(head, current, row, col)
            self._position(slot, head, current, recentred, row, col)

        # Advance read pointers at the end of the column
        if j == DATA_CYCLES_PER_COLUMN - 1:
            if self.read:
                rptr = self.rptr
                for head in self.read:
                    rptr[head] = (rptr[head] + 1) % STORE_DEPTH
                self.read = []
            self.j = 0
            self.col += 1
            if self.col == COLUMNS:
                self.col = 0
                self.row += 1
                if self.row == ROWS:
                    self.row = 0
                    return True
        else:
            self.j = j + 1
        return False

    def _visit(self, head, current, row, col):
        fill = (self.wptr[head] - self.rptr[head]) % STORE_DEPTH
        recentred = False

        # Re-centre on request, and whenever the fill leaves the safe band
        if current == RECENTRE:
            if not self.recentre_hold:
                self._restart(head)
        elif current == FILL:
            if fill >= RESUME_FILL:
                self.state[head] = ACQ
        elif fill < SAFE_LOW or fill > SAFE_HIGH:
            self._restart(head)
            recentred = True
            self.events.append((self.frame_count, head, "recentre", fill))

        # Measure the fill once a frame
        if row == MEASURE_ROW and col == MEASURE_COL:
            if recentred or current in (RECENTRE, FILL):
                self.adjust[head] = AIS
            elif self.jump_pending[head]:
                self.adjust[head] = NDF
            elif current == ACQ:
                self.adjust[head] = AIS
            elif self.holdoff[head] == 0 and fill > limit_threshold(self.fill_high):
                self.adjust[head] = DEC
            elif self.holdoff[head] == 0 and fill < limit_threshold(self.fill_low):
                self.adjust[head] = INC
            else:
                self.adjust[head] = NONE

        return recentred

    def _restart(self, head):
        self.rptr[head] = self.wptr[head]
        self.state[head] = FILL
        self.adjust[head] = AIS
        self.candidate_valid[head] = False
        self.jump_pending[head] = False
        self.miss[head] = 0
        self.holdoff[head] = 0

    def _window_end(self, head):
        adjust = self.adjust[head]
        frame = self.frame_count
        if adjust == INC:
            self.pointer[head] = 0 if self.pointer[head] == MAX_POINTER else self.pointer[head] + 1
            self.increments[head] += 1
            self.events.append((frame, head, "inc", self.pointer[head]))
        elif adjust == DEC:
            self.pointer[head] = MAX_POINTER if self.pointer[head] == 0 else self.pointer[head] - 1
            self.decrements[head] += 1
            self.events.append((frame, head, "dec", self.pointer[head]))

        # A jump re-establishes the pointer, so it also clears the J1 misses
        if adjust == NDF:
            self.pointer[head] = self.candidate[head]
            self.state[head] = LOCK
            self.jump_pending[head] = False
            self.candidate_valid[head] = False
            self.miss[head] = 0
            self.ndfs[head] += 1
            self.events.append((frame, head, "ndf", self.pointer[head]))
        elif self.state[head] == LOCK and not self.j1_at_pointer[head]:
            self.miss[head] += 1
            if self.miss[head] >= LOSS_OF_J1_WINDOWS:
                self.state[head] = ACQ
                self.miss[head] = 0
                self.events.append((frame, head, "loss", self.pointer[head]))

        if adjust in (INC, DEC, NDF):
            self.holdoff[head] = HOLDOFF_FRAMES
        elif self.holdoff[head]:
            self.holdoff[head] -= 1
        if self.j1_at_pointer[head]:
            self.miss[head] = 0
        if not self.j1_window[head]:
            self.candidate_valid[head] = False
        self.j1_window[head] = False
        self.j1_at_pointer[head] = False

    def _read(self, slot, head):
        entry = self.store[slot][self.rptr[head]]
        if not PARITY_OK[entry & 0x3FF]:
            self.parity_errors[slot] += 1
        if slot == head:
            self.read.append(head)
        return entry

    def _j1_event(self, head, offset):
        self.j1_window[head] = True
        if self.state[head] == LOCK and offset == self.pointer[head]:
            self.j1_at_pointer[head] = True
            self.candidate_valid[head] = False
            self.jump_pending[head] = False
        elif self.candidate_valid[head] and offset == self.candidate[head]:
            self.jump_pending[head] = True
        else:
            self.candidate[head] = offset
            self.candidate_valid[head] = True
            self.jump_pending[head] = False
            self.events.append((self.frame_count, head, "candidate", offset))

    def _position(self, slot, head, current, recentred, row, col):
        frame = self.frame
        position = row * ROW_BYTES + col * SLOTS + slot
        adjust = self.adjust[head]

        # Transport overhead
        if col < TOH_COLUMNS:
            if row != POINTER_ROW:
                return
            # Read H3 only while the slot reads. A re-centre after the
            # measurement replaces the chosen adjustment with path AIS.
            if col == 2:
                if current == RECENTRE or current == FILL or adjust == AIS:
                    frame[position] = 0xFF
                elif adjust == DEC:
                    frame[position] = self._read(slot, head) & 0xFF
                else:
                    frame[position] = 0x00
                if slot == head:
                    self._window_end(head)
                return
            if slot != head:
                frame[position] = 0x93 if col == 0 and adjust != AIS else 0xFF
                return
            if adjust == NDF:
                value = (NDF_ENABLED << 12) | self.candidate[head]
            elif adjust == AIS:
                value = 0xFFFF
            else:
                inverted = I_BITS if adjust == INC else D_BITS if adjust == DEC else 0
                value = (NDF_NORMAL << 12) | (self.pointer[head] ^ inverted)
            frame[position] = value >> 8 if col == 0 else value & 0xFF
            return

        # Positive justification opportunity
        if row == POINTER_ROW and col == TOH_COLUMNS and adjust == INC:
            frame[position] = 0x00
            return

        # Synchronous payload envelope
        if current == LOCK or current == ACQ:
            if recentred:
                frame[position] = 0xFF
                return
            entry = self._read(slot, head)
            if slot == head and entry & 0x100:
                self._j1_event(head, window_offset(row, col))
            frame[position] = entry & 0xFF if current == LOCK else 0xFF
        else:
            frame[position] = 0xFF

    def _finish_frame(self):
        frame = self.frame
        frame[B1_POSITION] = self.b1
        frame[B2_POSITION:B2_POSITION + SLOTS] = bytes(self.b2)
        line = scramble(frame)
        self.b1 = b1_of(line)
        self.b2 = b2_of(frame)
        self.frame = line_template()
        self.frame_count += 1
        return line


def line_words(line_frame):
    """Split a line frame into (line_data, line_fp) words, lane 0 first."""
    for word in range(len(line_frame) // 4):
        chunk = line_frame[4 * word: 4 * word + 4]
        yield int.from_bytes(chunk, "little"), 1 if word == 0 else 0
