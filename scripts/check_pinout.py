# Pinout check against the placed pads

import argparse
import os
import re
import sys
from pathlib import Path

from openroad import Design, Tech

ROOT = Path(__file__).resolve().parent.parent
COLUMNS = ["Pad", "Edge", "Slot", "X (um)", "Y (um)", "Signal", "Direction", "I/O cell", "Instance"]
EDGES = ["south", "east", "north", "west"]
SUPPLIES = {
    "sg13g2_IOPadVdd": "VDD",
    "sg13g2_IOPadVss": "VSS",
    "sg13g2_IOPadIOVdd": "IOVDD",
    "sg13g2_IOPadIOVss": "IOVSS",
}

parser = argparse.ArgumentParser(description="Compare the pinout table with the pads of a placed database.")
parser.add_argument("database", nargs="?", default=None, help="database, or $PINOUT_DB, or $OUT/final.odb")
parser.add_argument("--table", default=str(ROOT / "doc/pinout.rst"))
parser.add_argument("--tolerance", type=float, default=0.01, help="largest centre difference, um")
arguments = parser.parse_args()
database = arguments.database or os.environ.get("PINOUT_DB") or f"{os.environ.get('OUT', 'build/flow')}/final.odb"


def fail(message):
    print(f"FAIL {message}")
    print("check_pinout: FAIL")
    sys.exit(1)


# Find the list-table of the pinout
try:
    lines = Path(arguments.table).read_text().splitlines()
except OSError as error:
    fail(f"cannot read the table {arguments.table}: {error.strerror}")
starts = [index for index, line in enumerate(lines) if line.startswith(".. list-table::")]
if len(starts) != 1:
    fail(f"{arguments.table}: {len(starts)} list-tables, expected one")
print(f"check_pinout: table {arguments.table}")

# Split it into rows of cells, stopping at the first unindented line
rows = []
for index in range(starts[0] + 1, len(lines)):
    line = lines[index]
    number = index + 1
    if not line.strip():
        continue
    if not line.startswith(" "):
        break
    row_start = re.match(r"   \* - (.*)$", line)
    cell = re.match(r"     - (.*)$", line)
    if re.match(r"   :[\w-]+:", line) and not rows:
        continue
    if row_start:
        rows.append([(number, row_start.group(1).strip())])
    elif cell and rows:
        rows[-1].append((number, cell.group(1).strip()))
    else:
        fail(f"{arguments.table}:{number}: cannot parse '{line}'")
if not rows or [text for _, text in rows[0]] != COLUMNS:
    fail(f"{arguments.table}: the table does not start with the header row {COLUMNS}")


def literal(number, text):
    match = re.fullmatch(r"``([^`]+)``", text)
    if not match:
        fail(f"{arguments.table}:{number}: cannot parse '{text}' as a name")
    return match.group(1)


# Read each pad row
listed = {}
numbers = set()
for row in rows[1:]:
    if len(row) != len(COLUMNS):
        fail(f"{arguments.table}:{row[0][0]}: {len(row)} cells, expected {len(COLUMNS)}")
    (number, pad), (_, edge), (_, slot), (_, x), (_, y), signal, (direction_line, direction), cell, instance = row
    try:
        pad, slot, x, y = int(pad), int(slot), float(x), float(y)
    except ValueError:
        fail(f"{arguments.table}:{number}: cannot parse the pad, slot or centre of row '{pad}'")
    if edge not in EDGES:
        fail(f"{arguments.table}:{number}: unknown edge '{edge}'")
    if direction not in ("in", "out", "supply"):
        fail(f"{arguments.table}:{direction_line}: unknown direction '{direction}'")
    signal, cell, instance = literal(*signal), literal(*cell), literal(*instance)
    if pad in numbers or instance in listed:
        fail(f"{arguments.table}:{number}: pad {pad} or {instance} is listed twice")
    numbers.add(pad)
    listed[instance] = {"pad": pad, "edge": edge, "x": x, "y": y, "signal": signal, "direction": direction, "cell": cell}
print(f"check_pinout: {len(listed)} pads in the table")

# Read the database
if not os.path.isfile(database):
    fail(f"no database {database}")
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
print(f"check_pinout: database {database}")

# Find each placed pad, its centre, edge and signal
placed = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if not master.isPad() or master.getType() == "PAD_SPACER":
        continue
    name = inst.getName().replace("\\", "")
    if not inst.isPlaced():
        placed[name] = None
        continue
    box = inst.getBBox()
    distances = {
        "west": box.xMin() - die.xMin(),
        "east": die.xMax() - box.xMax(),
        "south": box.yMin() - die.yMin(),
        "north": die.yMax() - box.yMax(),
    }
    signal, direction = SUPPLIES.get(master.getName()), "supply"
    pad_pin = inst.findITerm("pad")
    net = pad_pin.getNet() if pad_pin else None
    if net is not None and master.getName() not in SUPPLIES:
        ports = list(net.getBTerms())
        signal = ports[0].getName() if len(ports) == 1 else None
        direction = {"INPUT": "in", "OUTPUT": "out"}.get(ports[0].getIoType()) if len(ports) == 1 else None
    placed[name] = {
        "edge": min(distances, key=distances.get),
        "x": (box.xMin() + box.xMax()) / 2 / dbu,
        "y": (box.yMin() + box.yMax()) / 2 / dbu,
        "signal": signal,
        "direction": direction,
        "cell": master.getName(),
    }
print(f"check_pinout: {len(placed)} pads in the database")

# Compare every row with its placed pad
differences = 0


def differ(message):
    global differences
    print(f"FAIL {message}")
    differences += 1


for instance, row in sorted(listed.items(), key=lambda item: item[1]["pad"]):
    label = f"pad {row['pad']} ({row['signal']}, {instance})"
    pad = placed.get(instance, False)
    if pad is False:
        differ(f"{label}: not in the database")
        continue
    if pad is None:
        differ(f"{label}: not placed in the database")
        continue
    if abs(pad["x"] - row["x"]) > arguments.tolerance or abs(pad["y"] - row["y"]) > arguments.tolerance:
        differ(f"{label}: centre ({row['x']:.3f}, {row['y']:.3f}) in the table, ({pad['x']:.3f}, {pad['y']:.3f}) placed")
    for key in ["edge", "signal", "direction", "cell"]:
        if pad[key] != row[key]:
            differ(f"{label}: {key} {row[key]} in the table, {pad[key]} in the database")
for instance in sorted(set(placed) - set(listed)):
    differ(f"pad {instance}: in the database, not in the table")

# Report
if differences:
    print(f"check_pinout: FAIL, {differences} differences")
    sys.exit(1)
print(f"PASS pinout: {len(listed)} pads of the table at their placed centres and edges, with their signals and cells")
