# Reference model tests

import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import make_cases
from add_source import AddSource, Tributary, independent_sts1s
from homux_model import (
    Homux, FILL, LOCK, FILL_LOW_RESET, FILL_HIGH_RESET, SAFE_HIGH, limit_threshold, line_words,
)
from line_receiver import LineReceiver
from sonet import (
    SLOTS, FRAME_BYTES, FRAME_WORDS, DATA_CYCLES, CORE_CYCLES, LINE_MBPS, WINDOW,
    NORMAL, INC, DEC, NDF, CI, AIS, PointerInterpreter, b1_of, b2_of,
    bip8, concatenation_map, encode_pointer, index, scramble, scrambler_bytes,
    offset_position, sts3c_slots, sts12c_slots, window_offset,
)

SETTLED = 4

# Bytes per us that a store takes within the SPE columns
STORE_RATE = 6.48


def run(model, receiver, frames, adjust=None):
    """Run the model for a number of line frames and feed the receiver."""
    for frame in range(frames):
        if adjust:
            adjust(frame, model)
        line = model.next_frame()
        model.fill_low, model.fill_high = FILL_LOW_RESET, FILL_HIGH_RESET
        receiver.feed(line)
        locked = sum(state == LOCK for state in model.slot_states())
        print(f"  frame {frame}: {locked} slots locked")


def common_prefix(first, second):
    length = min(len(first), len(second))
    if first[:length] == second[:length]:
        return length
    for position in range(length):
        if first[position] != second[position]:
            return position
    return length


def check_group(source, receiver, slots, segment_number, fill_tail=False, j1_limit=None):
    """Check one receiver segment of a group against the source streams and
    return the matched (start, length) in the head's stream. J1 positions
    are compared up to j1_limit in the head's stream."""
    head = slots[0]
    segment = receiver.segments[head][segment_number]
    start = source.streams[head].find(bytes(segment.data[:64]))
    assert start >= 0, f"slot {head}: segment {segment_number} not found in the source"

    matched = None
    for slot in slots:
        data = receiver.segments[slot][segment_number].data
        expected = source.streams[slot][start:start + len(data)]
        length = common_prefix(expected, data)
        tail = data[length:]
        if fill_tail:
            assert tail.count(0xFF) == len(tail) and len(tail) < WINDOW, \
                f"slot {slot}: {len(tail)} bytes after the match are not fill"
        else:
            assert length == len(data), f"slot {slot}: first difference at byte {length} of {len(data)}"
        matched = length if matched is None else min(matched, length)

    # Compare J1 positions in the matched part
    end = matched if j1_limit is None else min(matched, j1_limit - start)
    marks = [mark - start for mark in source.j1_marks[head] if start <= mark < start + end]
    received = [mark for mark in segment.j1 if mark < end]
    assert received == marks, f"slot {head}: J1 marks differ"
    return start, matched


def frames_with(receiver, slot, kinds, first=0):
    return [report.frame for report in receiver.reports[first:] if report.pointer.get(slot) in kinds]


# Line rate

def test_line_rate():
    print("checking frame size and throughput")
    assert FRAME_BYTES == 38880
    assert DATA_CYCLES == 12960 and CORE_CYCLES == 14580
    assert LINE_MBPS == pytest.approx(2488.32)
    assert 3 * DATA_CYCLES == FRAME_BYTES

    source = AddSource(independent_sts1s(seed=3, frames=6))
    model = Homux(source)
    for frame in range(4):
        line = model.next_frame()
        assert len(line) == FRAME_BYTES
        print(f"  frame {frame} started at core cycle {model.frame_start_cycles[-1]}")
    words = list(line_words(line))
    assert len(words) == FRAME_WORDS and words[0][1] == 1 and sum(fp for _, fp in words) == 1

    # Measure a frame in steady state
    periods = [second - first for first, second in zip(model.frame_start_cycles[1:], model.frame_start_cycles[2:])]
    assert periods and all(period == CORE_CYCLES for period in periods)
    mbps = FRAME_BYTES * 8 / (periods[-1] / 116.64)
    print(f"  {periods[-1]} core cycles per frame, {periods[-1] - DATA_CYCLES} idle, {mbps:.2f} Mb/s")
    assert mbps == pytest.approx(2488.32)


# Round trip of 48 STS-1s

def test_round_trip_48_sts1():
    print("48 independently timed STS-1s, all pointers adjusting together")
    frames = 17
    source = AddSource(independent_sts1s(seed=11, frames=frames + 2))
    model = Homux(source)
    receiver = LineReceiver()

    # Hold the high threshold down for five frames to see the hold-off
    def adjust(frame, model):
        if 7 <= frame <= 11:
            model.fill_high = 40
        if frame == 15:
            model.fill_low = 100

    run(model, receiver, frames, adjust)

    assert all(state == LOCK for state in model.slot_states())
    for slot in range(SLOTS):
        assert frames_with(receiver, slot, {DEC}) == [7, 11]
        assert frames_with(receiver, slot, {INC}) == [15]

    # Expect no new data flag once every slot has locked
    for slot in range(SLOTS):
        assert frames_with(receiver, slot, {NDF}, SETTLED) == []
        assert model.counters()["ndfs"][slot] == 1
        assert model.counters()["decrements"][slot] == 2
        assert model.counters()["increments"][slot] == 1
        assert len(receiver.segments[slot]) == 1
        start, length = check_group(source, receiver, [slot], 0)
        assert length > 10 * WINDOW

    assert all(report.b1_errors == 0 for report in receiver.reports[1:])
    assert all(sum(report.b2_errors) == 0 for report in receiver.reports[1:])
    assert sum(model.counters()["parity_errors"]) == 0
    adjustments = sum(1 for frame in source.history for kind, _ in frame.values() if kind in (INC, DEC))
    print(f"  {adjustments} add side justifications, every byte delivered in order")
    assert adjustments > SLOTS


# Concatenation

def test_concatenated_members_follow_head():
    print("STS-3c and STS-12c through justifications and a re-centre")
    sts3c = sts3c_slots(0)
    sts12c = sts12c_slots(4)
    groups = [sts3c, sts12c]
    entries = concatenation_map(groups)
    tributaries = [
        Tributary(sts3c, pointer=500, justify={4: "inc", 9: "dec", 14: "dec"}, seed=31),
        Tributary(sts12c, pointer=60, justify={5: "dec", 10: "inc"}, seed=32),
    ]
    concatenated = set(sts3c) | set(sts12c)
    tributaries += [Tributary([slot], pointer=7 * slot, seed=40 + slot) for slot in range(SLOTS) if slot not in concatenated]
    source = AddSource(tributaries)
    model = Homux(source, entries)
    receiver = LineReceiver(entries)

    def adjust(frame, model):
        if frame == 6:
            model.fill_high = 40
        if frame == 10:
            model.fill_low = 100
        if frame == 12:
            print("  re-centring both groups")
            model.recentre([sts3c[0], sts12c[0]])

    run(model, receiver, 20, adjust)

    for group in groups:
        head = group[0]
        for slot in group[1:]:
            assert all(report.pointer[slot] in (CI, AIS) for report in receiver.reports)
            assert model.counters()["increments"][slot] == 0
        assert frames_with(receiver, head, {DEC}) == [6]
        assert frames_with(receiver, head, {INC}) == [10]
        assert len(receiver.segments[head]) == 2
        first_start, first_length = check_group(source, receiver, group, 0, fill_tail=True)
        second_start, _ = check_group(source, receiver, group, 1)
        print(f"  head {head}: {second_start - first_start - first_length} bytes dropped by the re-centre")
        assert second_start > first_start + first_length
    assert all(state == LOCK for state in model.slot_states())


# Pointer wrap

def test_pointer_wrap():
    print("justifications across pointer 782 to 0 on both sides")
    probe = AddSource([Tributary([slot], pointer=0, seed=slot) for slot in range(SLOTS)])
    model = Homux(probe)
    for _ in range(3):
        model.next_frame()
    delay = model.pointer[2]
    print(f"  line pointer is {delay} above the add pointer")

    # Put slot 2 at line pointer 0, and wrap slots 0 and 1 on the add bus
    tributaries = [
        Tributary([0], pointer=782, justify={5: "inc"}, seed=1),
        Tributary([1], pointer=0, justify={5: "dec"}, seed=2),
        Tributary([2], pointer=(-delay) % WINDOW, seed=3),
    ]
    tributaries += [Tributary([slot], pointer=0, seed=slot) for slot in range(3, SLOTS)]
    source = AddSource(tributaries)
    model = Homux(source)
    receiver = LineReceiver()

    def adjust(frame, model):
        if frame == 7:
            model.fill_high = 40
        if frame == 11:
            model.fill_low = 100

    run(model, receiver, 14, adjust)

    wraps = [event[2:] for event in model.events if event[1] == 2 and event[2] in ("inc", "dec")]
    print(f"  slot 2 line events {wraps}")
    assert wraps == [("dec", 782), ("inc", 0)]
    for slot in range(3):
        assert frames_with(receiver, slot, {NDF}, SETTLED) == []
        assert not any(event[1] == slot and event[2] == "loss" for event in model.events)
        assert len(receiver.segments[slot]) == 1
        check_group(source, receiver, [slot], 0)


# Upstream pointer jumps

@pytest.mark.parametrize("new_pointer", [682, 341])
def test_upstream_ndf_jump(new_pointer):
    print(f"upstream jump from 0 to {new_pointer}")
    jump_frame = 5
    tributaries = [Tributary([0], pointer=0, jumps={jump_frame: new_pointer}, seed=5)]
    tributaries += [Tributary([slot], pointer=100 + slot, seed=50 + slot) for slot in range(1, SLOTS)]
    source = AddSource(tributaries)
    model = Homux(source)
    receiver = LineReceiver()
    run(model, receiver, 12)

    # Expect one new data flag, a frame later when J1 follows the measurement
    jumps = frames_with(receiver, 0, {NDF}, SETTLED)
    line_pointer = receiver.interpreters[0].value
    late = line_pointer > window_offset(2, 45)
    print(f"  line pointer {line_pointer}, new data flag in frame {jumps}")
    assert jumps == [jump_frame + 2 + late]
    assert not any(event[2] == "loss" for event in model.events)

    # Expect no lost or added byte across the jump
    assert len(receiver.segments[0]) == 1
    segment = receiver.segments[0][0]
    start = source.streams[0].find(bytes(segment.data[:64]))
    expected = source.streams[0][start:start + len(segment.data)]
    assert common_prefix(expected, segment.data) == len(segment.data)

    # Compare J1 positions from the window after the jump
    first_window = (jumps[0] - segment.first_frame) * WINDOW
    marks = [mark - start for mark in source.j1_marks[0] if start + first_window <= mark < start + len(segment.data)]
    assert [mark for mark in segment.j1 if mark >= first_window] == marks
    assert all(report.b1_errors == 0 for report in receiver.reports[1:])


# Path AIS

def test_upstream_ais_reaches_line():
    print("upstream path AIS on slot 2")
    ais_frames = set(range(5, 12))
    tributaries = [Tributary([slot], pointer=300 + slot, seed=70 + slot,
                             ais=ais_frames if slot == 2 else set()) for slot in range(SLOTS)]
    source = AddSource(tributaries)
    model = Homux(source)
    receiver = LineReceiver()
    run(model, receiver, 20)

    first_ais = frames_with(receiver, 2, {AIS}, SETTLED)[0]
    declared = next(report.frame for report in receiver.reports if report.path_ais[2])
    print(f"  all-ones pointer from line frame {first_ais}, path AIS declared in frame {declared}")

    # Allow three windows for loss of J1, one frame to the next pointer bytes
    # and one frame when the store delay moves J1 into the next line window
    assert first_ais <= min(ais_frames) + 3 + 1 + 1
    assert declared == first_ais + 2
    assert not any(report.path_ais[slot] for report in receiver.reports for slot in range(SLOTS) if slot != 2)

    # Expect the slot back in service with a new data flag
    assert model.slot_states()[2] == LOCK
    assert len(frames_with(receiver, 2, {NDF}, max(ais_frames))) == 1

    # The pointer still points into the AIS bytes until loss of J1
    marks = source.j1_marks[2]
    last_before_ais = next(first for first, second in zip(marks, marks[1:]) if second - first > WINDOW + 1)
    assert len(receiver.segments[2]) == 2
    check_group(source, receiver, [2], 0, j1_limit=last_before_ais + 1)
    check_group(source, receiver, [2], 1)


# New pointer without NDF

STALE_PAIRS = [(782, 751), (20, 349)]


@pytest.mark.parametrize("old_pointer, new_pointer", STALE_PAIRS)
def test_interpreter_takes_new_value_read_as_justification(old_pointer, new_pointer):
    print(f"pointer {old_pointer}, then {new_pointer} without NDF")
    interpreter = PointerInterpreter()
    assert interpreter.frame(*encode_pointer(old_pointer, NDF)) == NDF
    for _ in range(3):
        assert interpreter.frame(*encode_pointer(old_pointer, NORMAL)) == NORMAL

    # The first frame reads as a justification, the next three are a new value
    kinds = [interpreter.frame(*encode_pointer(new_pointer, NORMAL)) for _ in range(4)]
    print(f"  decoded {kinds}, pointer {interpreter.value}")
    assert kinds[0] in (INC, DEC)
    assert kinds[1:] == [None, None, NORMAL]
    assert interpreter.value == new_pointer and interpreter.valid


@pytest.mark.parametrize("old_pointer, new_pointer", STALE_PAIRS)
def test_interpreter_lapses_in_path_ais(old_pointer, new_pointer):
    print(f"pointer {old_pointer}, path AIS, then {new_pointer} without NDF")
    interpreter = PointerInterpreter()
    assert interpreter.frame(*encode_pointer(old_pointer, NDF)) == NDF

    # Two frames of path AIS keep the pointer, the third lets it lapse
    assert interpreter.frame(0xFF, 0xFF) == AIS
    assert interpreter.frame(0xFF, 0xFF) == AIS
    assert interpreter.frame(*encode_pointer(old_pointer, NORMAL)) == NORMAL
    for frame in range(3):
        assert interpreter.frame(0xFF, 0xFF) == AIS
        assert interpreter.valid == (frame < 2)

    # The new value is acquired as after a reset, with no justification. One more frame of path AIS
    # inside the run leaves it as it is.
    sent = [encode_pointer(new_pointer, NORMAL), (0xFF, 0xFF), encode_pointer(new_pointer, NORMAL),
            encode_pointer(new_pointer, NORMAL)]
    kinds = [interpreter.frame(h1, h2) for h1, h2 in sent]
    print(f"  decoded {kinds}, pointer {interpreter.value}")
    assert kinds == [None, AIS, None, NORMAL]
    assert interpreter.value == new_pointer and interpreter.valid


@pytest.mark.parametrize("ais", [False, True], ids=["jump", "after_ais"])
@pytest.mark.parametrize("old_pointer, new_pointer", STALE_PAIRS)
def test_new_pointer_without_ndf(old_pointer, new_pointer, ais):
    jump_frame = 8
    ais_frames = set(range(4, jump_frame)) if ais else set()
    print(f"slot 0 from {old_pointer} to {new_pointer} without NDF in frame {jump_frame}, path AIS in {sorted(ais_frames)}")
    tributaries = [Tributary([0], pointer=old_pointer, jumps={jump_frame: new_pointer}, silent={jump_frame},
                             ais=ais_frames, seed=5)]
    tributaries += [Tributary([slot], pointer=100 + slot, seed=50 + slot) for slot in range(1, SLOTS)]
    source = AddSource(tributaries)
    model = Homux(source)
    receiver = LineReceiver()
    run(model, receiver, jump_frame + 14)

    # Expect one new data flag within 12 frames and the slot locked
    jumps = frames_with(receiver, 0, {NDF}, jump_frame)
    print(f"  new data flag in frame {jumps}, state {model.slot_states()[0]}")
    assert len(jumps) == 1 and jumps[0] <= jump_frame + 12
    assert model.slot_states()[0] == LOCK
    assert not any(event[1] == 0 and event[2] == "recentre" for event in model.events if event[0] > jumps[0])

    # Compare the SPEs from the new data flag on. Without path AIS the segment runs on through the jump,
    # so only its last three windows are compared.
    if ais:
        assert len(receiver.segments[0]) == 2
        check_group(source, receiver, [0], 1)
    else:
        segment = receiver.segments[0][-1]
        first = segment.j1[-3]
        data = bytes(segment.data[first:])
        start = source.streams[0].find(data[:64])
        assert start >= 0 and source.streams[0][start:start + len(data)] == data
        marks = [mark - start for mark in source.j1_marks[0] if start <= mark < start + len(data)]
        assert [mark - first for mark in segment.j1[-3:]] == marks


# False J1 marker

@pytest.mark.parametrize("offset", [40, 700])
def test_false_j1_causes_no_jump(offset):
    print(f"single false J1 marker at window offset {offset}")
    tributaries = [Tributary([slot], pointer=400, seed=90 + slot) for slot in range(SLOTS)]
    source = AddSource(tributaries)

    # Mark one SPE byte of slot 3 as J1, with good parity
    def frames():
        for frame in source:
            if source.frame_count == 7:
                row, col = offset_position(offset)
                frame.j1[index(row, col, 3)] = 1
                frame.set_parity()
            yield frame

    model = Homux(frames())
    receiver = LineReceiver()
    run(model, receiver, 12)

    candidates = [event for event in model.events if event[1] == 3 and event[2] == "candidate" and event[0] >= SETTLED]
    print(f"  candidate offsets after lock: {[event[3] for event in candidates]}")
    assert len(candidates) == 1
    assert frames_with(receiver, 3, {NDF}, SETTLED) == []
    assert [event for event in model.events if event[1] == 3 and event[2] in ("loss", "recentre", "inc", "dec")] == []
    assert len(receiver.segments[3]) == 1
    check_group(source, receiver, [3], 0)


# Safe band

def test_safe_band_recentre_when_writes_stop():
    print("add bus stops after four frames, every store drains to the safe band")
    source = AddSource(independent_sts1s(seed=17, frames=8))
    model = Homux(source.next_frame() for _ in range(4))
    receiver = LineReceiver()
    run(model, receiver, 7)

    recentres = [event for event in model.events if event[2] == "recentre"]
    print(f"  {len(recentres)} re-centres, at fill {sorted(set(event[3] for event in recentres))}")
    assert sorted(event[1] for event in recentres) == list(range(SLOTS))
    assert all(event[3] == 7 for event in recentres)
    assert all(state == FILL for state in model.slot_states())
    assert all(receiver.reports[-1].path_ais)
    for slot in range(SLOTS):
        assert len(receiver.segments[slot]) == 1
        check_group(source, receiver, [slot], 0, fill_tail=True)


def test_recentre_after_measurement_sends_ais():
    print("every head in upstream path AIS, stores run dry between the measurement and H3")
    ais_frames = set(range(5, 16))
    tributaries = [Tributary([slot], pointer=300 + slot, seed=90 + slot, ais=ais_frames) for slot in range(SLOTS)]
    source = AddSource(tributaries)
    model = Homux(source, add_phase=25499)
    receiver = LineReceiver()
    run(model, receiver, 16)

    recentres = [event for event in model.events if event[2] == "recentre"]
    print(f"  {len(recentres)} re-centres, {sum(model.increments)} increments, {sum(model.decrements)} decrements")
    assert sorted(event[1] for event in recentres) == list(range(SLOTS))
    assert sum(model.increments) == 0 and sum(model.decrements) == 0
    assert not frames_with(receiver, 0, {INC, DEC}, SETTLED)


@pytest.mark.parametrize("fill_low, fill_high", [(119, 120), (113, 113)])
def test_thresholds_at_top_of_band_keep_traffic(fill_low, fill_high):
    print(f"fill thresholds {fill_low} and {fill_high} in steady traffic, fills raised to about 110")
    source = AddSource(independent_sts1s(seed=23, frames=30))
    model = Homux(source)
    receiver = LineReceiver()
    run(model, receiver, SETTLED + 1)
    fullest = max(model.fill(slot) for slot in range(SLOTS))
    model.stop_tx((110 - fullest) / STORE_RATE)
    first = len(receiver.reports)

    def thresholds(frame, model):
        model.fill_low, model.fill_high = fill_low, fill_high

    run(model, receiver, 24, thresholds)
    print(f"  fills {min(model.fill(slot) for slot in range(SLOTS))} to {max(model.fill(slot) for slot in range(SLOTS))}, "
          f"{sum(model.increments)} increments, {sum(model.decrements)} decrements")
    assert not [event for event in model.events if event[2] in ("overfill", "recentre")]
    assert not model.overfill
    assert all(state == LOCK for state in model.slot_states())
    assert sum(model.increments) > 0
    for slot in range(SLOTS):
        assert frames_with(receiver, slot, {AIS, NDF}, first) == []
        assert len(receiver.segments[slot]) == 1
        check_group(source, receiver, [slot], 0)


def test_thresholds_limited_to_margin():
    assert [limit_threshold(value) for value in (0, 8, 14, 15, 64, 113, 114, 120, 127)] == \
        [15, 15, 15, 15, 64, 113, 113, 113, 113]


# Stopped transmit clock


def stop_in_traffic(stop_us, watch_band=True, recentre_first=False):
    """Lock an STS-3c, an STS-12c and 36 STS-1s, stop tx_clk without a reset
    and run seven frames more. Return the source, model, receiver, groups and
    the first frame after the stop. A stop_us of None stops until every fill
    is two entries below the top of the safe band. With recentre_first every
    head re-centres and the stop starts 2 us later, while the heads fill."""
    sts3c = sts3c_slots(0)
    sts12c = sts12c_slots(4)
    entries = concatenation_map([sts3c, sts12c])
    concatenated = set(sts3c) | set(sts12c)
    groups = [sts3c, sts12c] + [[slot] for slot in range(SLOTS) if slot not in concatenated]
    tributaries = [Tributary(sts3c, pointer=500, seed=131), Tributary(sts12c, pointer=60, seed=132)]
    tributaries += [Tributary(group, pointer=11 * group[0], seed=140 + group[0]) for group in groups[2:]]
    source = AddSource(tributaries)
    model = Homux(source, entries, watch_band=watch_band)
    receiver = LineReceiver(entries)
    run(model, receiver, SETTLED + 1)
    assert all(state == LOCK for state in model.slot_states())

    heads = [group[0] for group in groups]
    fullest = max(model.fill(head) for head in heads)
    if stop_us is None:
        stop_us = (SAFE_HIGH - 2 - fullest) / STORE_RATE
    print(f"  tx_clk stops for {stop_us:.1f} us at fill {min(model.fill(head) for head in heads)} to {fullest}")
    if recentre_first:
        model.recentre(heads)
        model.stop_tx(stop_us, after_us=2.0)
    else:
        model.stop_tx(stop_us)
    first = len(receiver.reports)
    run(model, receiver, 7)
    return source, model, receiver, groups, first


def test_tx_stop_inside_band_keeps_data():
    print("tx_clk stopped until every fill is just inside the safe band")
    source, model, receiver, groups, first = stop_in_traffic(None)

    assert not [event for event in model.events if event[2] in ("overfill", "recentre")]
    assert not model.overfill
    assert all(state == LOCK for state in model.slot_states())
    for group in groups:
        head = group[0]
        assert frames_with(receiver, head, {AIS, NDF}, first) == []
        assert len(receiver.segments[head]) == 1
        check_group(source, receiver, group, 0)


@pytest.mark.parametrize("stop_us, recentre_first", [
    (9.3, False), (20.0, False), (41.0, False), (1000.0, False), (20.0, True),
])
def test_tx_stop_past_band_recentres(stop_us, recentre_first):
    print(f"tx_clk stopped for {stop_us} us{' during a re-centre' if recentre_first else ''}")
    source, model, receiver, groups, first = stop_in_traffic(stop_us, recentre_first=recentre_first)

    overfilled = sorted(event[1] for event in model.events if event[2] == "overfill")
    print(f"  {len(overfilled)} heads overfilled, at fill {sorted(set(event[3] for event in model.events if event[2] == 'overfill'))}")
    assert overfilled == sorted(group[0] for group in groups)

    # Expect OVERFILL from reading heads only, not from heads still filling
    assert model.overfill == (not recentre_first)
    assert all(state == LOCK for state in model.slot_states())

    # Expect path AIS, one new data flag and no byte that was written over
    for group in groups:
        head = group[0]
        assert frames_with(receiver, head, {AIS}, first)
        assert len(frames_with(receiver, head, {NDF}, first)) == 1
        assert len(receiver.segments[head]) == 2
        check_group(source, receiver, group, 0, fill_tail=True)
        check_group(source, receiver, group, 1)


@pytest.mark.parametrize("stop_us", [20.0, 41.0])
def test_tx_stop_past_wrap_release_1_1(stop_us):
    print(f"tx_clk stopped for {stop_us} us under the rule of release 1.1")
    source, model, receiver, groups, first = stop_in_traffic(stop_us, watch_band=False)

    assert not [event for event in model.events if event[2] in ("overfill", "recentre")]
    overrun = 0
    for group in groups:
        assert len(receiver.segments[group[0]]) == 1
        try:
            check_group(source, receiver, group, 0)
        except AssertionError:
            overrun += 1
    print(f"  {overrun} of {len(groups)} heads sent bytes that were written over")
    assert overrun == len(groups)


# Add bus parity

def test_add_parity_errors_counted():
    print("add word parity errors in SPE and TOH words")
    tributaries = [Tributary([slot], pointer=200, seed=110 + slot) for slot in range(SLOTS)]
    source = AddSource(tributaries)
    spe_word = index(5, 20, 8) // 4
    toh_word = index(7, 1, 0) // 4

    def frames():
        for frame in source:
            if source.frame_count == 6:
                frame.parity[spe_word] ^= 1
                frame.parity[toh_word] ^= 1
            yield frame

    model = Homux(frames())
    receiver = LineReceiver()
    run(model, receiver, 9)

    counters = model.counters()
    print(f"  add word errors {counters['add_parity']}, slot errors {counters['parity_errors'][8:12]}")
    assert counters["add_parity"] == 2
    assert counters["parity_errors"] == [1 if 8 <= slot < 12 else 0 for slot in range(SLOTS)]


# Scrambler, BIP and pointer bytes

def test_scrambler_and_bip_small_cases():
    print("scrambler sequence, BIP-8 and pointer bytes against hand values")
    sequence = scrambler_bytes(254)
    assert sequence[:8] == bytes.fromhex("fe041851e459d4fa")
    assert sequence[:127] == sequence[127:]
    assert bip8([0x01, 0x02, 0x04]) == 0x07
    assert bip8([0xA5, 0xA5]) == 0x00

    # Leave row 0 cols 0..2 unscrambled
    frame = bytearray(FRAME_BYTES)
    line = scramble(frame)
    assert line[:144] == bytes(144)
    assert line[144:152] == sequence[:8]

    # B1 covers every byte, B2 leaves out the section overhead
    frame[index(0, 1, 5)] = 0x81
    frame[index(2, 2, 5)] = 0x10
    frame[index(4, 0, 5)] = 0x0F
    frame[index(6, 40, 5)] = 0x30
    assert b2_of(frame)[5] == 0x3F
    assert b1_of(bytes(frame)) == 0x81 ^ 0x10 ^ 0x0F ^ 0x30

    assert encode_pointer(522, NORMAL) == (0x62, 0x0A)
    assert encode_pointer(0, INC) == (0x62, 0xAA)
    assert encode_pointer(0, DEC) == (0x61, 0x55)
    assert encode_pointer(782, NDF) == (0x93, 0x0E)
    assert encode_pointer(0, CI) == (0x93, 0xFF)
    assert encode_pointer(0, AIS) == (0xFF, 0xFF)

    # Interpret three inverted I bits, one bad NDF bit and a new value
    interpreter = PointerInterpreter()
    assert interpreter.frame(0x92, 0x0A) == NDF and interpreter.value == 522
    for _ in range(3):
        assert interpreter.frame(0x62, 0x0A) == NORMAL
    assert interpreter.frame(0x62, 0x0A ^ 0xA8) == INC and interpreter.value == 523
    assert interpreter.frame(0x72, 0x0B) == NORMAL
    assert interpreter.frame(0x60, 0xF0) is None
    assert interpreter.frame(0x60, 0xF0) is None
    assert interpreter.frame(0x60, 0xF0) == NORMAL and interpreter.value == 0xF0


def test_golden_files_current():
    print("golden files match their generator")
    for name, make in make_cases.CASES.items():
        path = ROOT / "tests" / "cases" / name
        assert path.read_text() == make(), f"{name} is stale, run {make_cases.GENERATOR}"


# Receiver checks

def test_receiver_reports_corrupted_byte():
    print("flip one line byte and expect B1 and B2 errors")
    source = AddSource(independent_sts1s(seed=13, frames=8))
    model = Homux(source)
    lines = [model.next_frame() for _ in range(6)]

    flip = 0x24
    corrupted = bytearray(lines[3])
    corrupted[index(5, 40, 7)] ^= flip
    lines[3] = bytes(corrupted)

    receiver = LineReceiver()
    for line in lines:
        receiver.feed(line)
    report = receiver.reports[4]
    print(f"  frame 4: B1 {report.b1_errors} bit errors, B2 slot 7 {report.b2_errors[7]}")
    assert report.b1_errors == 2
    assert report.b2_errors[7] == 2
    assert sum(report.b2_errors) == 2
    assert receiver.reports[5].b1_errors == 0
    assert sum(receiver.reports[5].b2_errors) == 0
