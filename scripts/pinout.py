# Pinout table

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
EDGES = ["south", "east", "north", "west"]

# Pad geometry, as flow/pads.py places it
PAD_WIDTH = 80.0
PADS_PER_EDGE = 25

SUPPLIES = {
    "sg13g2_IOPadVdd": "VDD",
    "sg13g2_IOPadVss": "VSS",
    "sg13g2_IOPadIOVdd": "IOVDD",
    "sg13g2_IOPadIOVss": "IOVSS",
}

parser = argparse.ArgumentParser(description="Write the pinout table from the pad table, the flow settings and the RTL top.")
parser.add_argument("--pad-table", default=str(ROOT / "flow/pad_ring.tsv"))
parser.add_argument("--settings", default=str(ROOT / "flow/settings.tcl"))
parser.add_argument("--rtl", default=str(ROOT / "rtl/homux.sv"))
parser.add_argument("--output", default=str(ROOT / "doc/pinout.rst"))
parser.add_argument("--swap", nargs=2, metavar="SIGNAL",
                    help="exchange the places of two signal pads, to make a wrong table for the check's fault test")
arguments = parser.parse_args()


def fail(message):
    print(f"FAIL {message}")
    print("pinout: FAIL")
    sys.exit(1)


def read(path):
    try:
        return Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# Read the die and pad row settings
needed = ["die_size", "io_length", "io_offset", "pad_gap"]
settings = {}
for number, line in enumerate(read(arguments.settings), 1):
    match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
    if not match or match.group(1) not in needed:
        continue
    name, value = match.groups()
    if name in settings:
        fail(f"{arguments.settings}:{number}: {name} is set twice")
    try:
        settings[name] = float(value)
    except ValueError:
        fail(f"{arguments.settings}:{number}: cannot read {name} from '{value}'")
for name in needed:
    if name not in settings:
        fail(f"{arguments.settings}: no plain 'set {name} value' line")
print("pinout: " + ", ".join(f"{name} {settings[name]:g}" for name in needed))

# Read the pad table
slots = {edge: {} for edge in EDGES}
places = {}
for number, line in enumerate(read(arguments.pad_table), 1):
    if line.startswith("#") or not line.strip():
        continue
    fields = line.split()
    if len(fields) != 3 or fields[0] not in slots or not fields[1].isdigit():
        fail(f"{arguments.pad_table}:{number}: cannot parse '{line}'")
    edge, slot, instance = fields[0], int(fields[1]), fields[2]
    if slot >= PADS_PER_EDGE or slot in slots[edge]:
        fail(f"{arguments.pad_table}:{number}: slot {slot} of the {edge} edge is out of range or taken twice")
    if instance in places:
        fail(f"{arguments.pad_table}:{number}: {instance} is listed twice")
    slots[edge][slot] = instance
    places[instance] = (edge, slot)
for edge in EDGES:
    if len(slots[edge]) != PADS_PER_EDGE:
        fail(f"{arguments.pad_table}: the {edge} edge has {len(slots[edge])} pads, not {PADS_PER_EDGE}")
print(f"pinout: {len(places)} pads in {arguments.pad_table}")

# Read the ports of the RTL top
rtl = read(arguments.rtl)
directions = {}
for line in rtl:
    match = re.match(r"\s*(input|output)\s+(?:logic|wire)?\s*(?:\[\d+:\d+\])?\s*(\w+)\s*,?\s*$", line)
    if match:
        directions[match.group(2)] = "in" if match.group(1) == "input" else "out"

# Find each pad instance, unrolling the generate loops
pads = {}
loops = []
for number, line in enumerate(rtl, 1):
    code = line.split("//")[0].strip()
    loop = re.match(r"for \(genvar (\w+) = (\d+); \1 < (\d+); \1\+\+\) begin : (\w+)$", code)
    instance = re.match(r"(?:\(\* keep \*\)\s*)?(sg13g2_IOPad\w+)\s+(\w+)\s*\((.*)\);$", code)
    if loop:
        loops.append((loop.group(1), int(loop.group(2)), int(loop.group(3)), loop.group(4)))
        continue
    if code == "end":
        if not loops:
            fail(f"{arguments.rtl}:{number}: 'end' outside a generate loop")
        loops.pop()
        continue
    if "sg13g2_IOPad" in code and not instance:
        fail(f"{arguments.rtl}:{number}: cannot parse the pad instance '{code}'")
    if not instance:
        continue
    if len(loops) > 1:
        fail(f"{arguments.rtl}:{number}: pad inside nested generate loops")
    cell, name, connections = instance.groups()
    pad_net = re.search(r"\.pad\((\w+)(?:\[(\w+)\])?\)", connections)
    if cell in SUPPLIES:
        if pad_net:
            fail(f"{arguments.rtl}:{number}: supply pad {name} has a pad connection")
    elif not pad_net or pad_net.group(1) not in directions:
        fail(f"{arguments.rtl}:{number}: pad {name} has no port on its pad pin")
    variable, first, last, label = loops[0] if loops else (None, 0, 1, None)
    for index in range(first, last):
        full_name = f"{label}[{index}].{name}" if label else name
        if cell in SUPPLIES:
            signal, direction = SUPPLIES[cell], "supply"
        else:
            port, bit = pad_net.groups()
            if bit is None:
                signal = port
            elif bit == variable:
                signal = f"{port}[{index}]"
            elif bit.isdigit():
                signal = f"{port}[{bit}]"
            else:
                fail(f"{arguments.rtl}:{number}: cannot resolve the bit '{bit}' of {port}")
            direction = directions[port]
        pads[full_name] = (signal, direction, cell)
if loops:
    fail(f"{arguments.rtl}: generate loop {loops[-1][3]} is not closed")
print(f"pinout: {len(pads)} pad instances in {arguments.rtl}")

# Match the pad table and the ports with the RTL pads
padded = {pads[name][0].split("[")[0] for name in pads}
unpadded = sorted(set(directions) - padded)
if unpadded:
    fail(f"{arguments.rtl}: ports without a pad {unpadded}")
missing = sorted(set(places) - set(pads))
unlisted = sorted(set(pads) - set(places))
if missing or unlisted:
    fail(f"pad table and RTL differ: not in the RTL {missing}, not in the pad table {unlisted}")

# Exchange two pads for the fault test
if arguments.swap:
    by_signal = {pads[name][0]: name for name in pads if pads[name][1] != "supply"}
    for signal in arguments.swap:
        if signal not in by_signal:
            fail(f"--swap: {signal} is not a signal pad")
    first, second = (by_signal[signal] for signal in arguments.swap)
    places[first], places[second] = places[second], places[first]
    print(f"pinout: {first} and {second} exchanged")

# Spread each edge as flow/pads.py does
die_size = settings["die_size"]
row_start = settings["io_offset"] + settings["io_length"]
row_length = die_size - 2 * row_start
pad_gap = max(settings["pad_gap"], float(int((row_length - PADS_PER_EDGE * PAD_WIDTH) / (PADS_PER_EDGE + 1))))
pitch = PAD_WIDTH + pad_gap
end_gap = (row_length - PADS_PER_EDGE * PAD_WIDTH - (PADS_PER_EDGE - 1) * pad_gap) / 2
start = row_start + end_gap
inner = settings["io_offset"] + settings["io_length"] / 2
print(f"pinout: pitch {pitch:.1f} um, end gap {end_gap:.1f} um")
if end_gap < 0:
    fail(f"{PADS_PER_EDGE} pads at a pitch of {pitch:.1f} um do not fit a {row_length:.1f} um row")

# Number the pads counter-clockwise from the south-west corner
rows = []
for name, (edge, slot) in places.items():
    along = start + slot * pitch + PAD_WIDTH / 2
    if edge == "south":
        number, x, y = 1 + slot, along, inner
    elif edge == "east":
        number, x, y = 26 + slot, die_size - inner, along
    elif edge == "north":
        number, x, y = 75 - slot, along, die_size - inner
    else:
        number, x, y = 100 - slot, inner, along
    rows.append((number, edge, slot, x, y, *pads[name], name))
rows.sort()

# Write the table
lines = [
    "============",
    "HOMUX Pinout",
    "============",
    "",
    f"HOMUX has {len(rows)} pads, {PADS_PER_EDGE} on each edge of the {die_size:,.0f} um square die. They are",
    "numbered counter-clockwise as seen from above, from the south-west corner:",
    "pad 1 is the west end of the south edge, pad 26 the south end of the",
    "east edge, pad 51 the east end of the north edge and pad 76 the north end of",
    "the west edge. The slot counts from the west end of the north and south edges",
    "and from the south end of the west and east edges, as the flow places the",
    "pads. The centre of each pad is given in micrometres from the lower-left",
    "corner of the die.",
    "",
    "This page is generated by scripts/pinout.py from the pad table",
    "(flow/pad_ring.tsv), the flow settings and the RTL top, so do not edit it by",
    "hand. Run ``make pinout`` after a change to any of them, and ``make",
    "check-pinout`` to compare the table with the routed database.",
    "",
    ".. list-table:: Pads",
    "   :header-rows: 1",
    "   :widths: 6 8 6 11 11 16 9 19 24",
    "",
]
header = ["Pad", "Edge", "Slot", "X (um)", "Y (um)", "Signal", "Direction", "I/O cell", "Instance"]
for cells in [header] + [
    [str(number), edge, str(slot), f"{x:.3f}", f"{y:.3f}", f"``{signal}``", direction, f"``{cell}``", f"``{name}``"]
    for number, edge, slot, x, y, signal, direction, cell, name in rows
]:
    lines.append(f"   * - {cells[0]}")
    lines += [f"     - {cell}" for cell in cells[1:]]
Path(arguments.output).write_text("\n".join(lines) + "\n")
counts = {kind: sum(1 for row in rows if (row[6] == "supply") == (kind == "supply")) for kind in ["signal", "supply"]}
print(f"pinout: {counts['signal']} signal and {counts['supply']} supply pads written to {arguments.output}")
