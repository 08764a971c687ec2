# Supply electromigration report

import argparse
import collections
import csv
import math
import os
import re
import sys

import odb
from openroad import Design, Tech

CURRENT_HEADER = [
    "Node0 Layer",
    "Node0 X location",
    "Node0 Y location",
    "Node1 Layer",
    "Node1 X location",
    "Node1 Y location",
    "Current",
]

# Lifetime derating of the LEF limits, 20 years at 125 C
HALF = 0.5
MARGIN = 0.7

BUCKET_UM = 10.0
PROGRESS = 500000

# Core supply pads and their own supply pin
SUPPLY_PADS = {"sg13g2_IOPadVdd": "vdd", "sg13g2_IOPadVss": "vss"}

# The pad straps must carry the solver's whole rail current, within the rounding of its log
TOTAL_TOLERANCE = 0.02

parser = argparse.ArgumentParser()
parser.add_argument("netdir", nargs="?", default="build/signoff/homux/ir", help="folder with NET.current.csv")
parser.add_argument("--database", default="build/flow/final.odb", help="routed database the currents came from")
parser.add_argument("--lef", default=os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef"))
parser.add_argument("--io-lef", default=os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"),
                    help="the kit's I/O cells, whose supply pins give the drawn width of the pad ring's rails")
parser.add_argument("--nets", default="VDD,VSS")
parser.add_argument("--limit-scale", type=float, default=1.0, help="factor on the derated limits, below 1 to tighten")
parser.add_argument("--rows", type=int, default=5, help="offending lines listed per rail")
parser.add_argument("--floor", type=float, default=1e-9,
                    help="current in A under which a resistor off every shape is judged at the layer's least width")
arguments = parser.parse_args()

nets = arguments.nets.split(",")
scale = HALF * MARGIN * arguments.limit_scale
failures = []


def fail(message):
    print(f"FAIL {message}")
    failures.append(message)


def stop():
    print(f"em_report: {len(failures)} failures")
    sys.exit(1)


print(f"em_report: {arguments.netdir}, nets {', '.join(nets)}")
print(f"em_report: limits are {scale:.3f} of the LEF DCCURRENTDENSITY (70% of half, times {arguments.limit_scale:g})")

# Read the DC limits and the layer order from the technology LEF
if not os.path.isfile(arguments.lef):
    fail(f"technology LEF {arguments.lef} not found")
    stop()
order = []
kinds = {}
lef_limits = {}
least_width = {}
layer = None
with open(arguments.lef) as handle:
    for number, line in enumerate(handle, 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2 and layer is None:
            layer = words[1]
        elif layer is not None and words[:2] == ["END", layer]:
            layer = None
        elif layer is not None and words[0] == "TYPE":
            kinds[layer] = words[1]
            if words[1] in ("ROUTING", "CUT"):
                order.append(layer)
        elif layer is not None and words[0] == "DCCURRENTDENSITY":
            if len(words) != 4 or words[1] != "AVERAGE" or words[3] != ";":
                fail(f"{arguments.lef}:{number}: DCCURRENTDENSITY form not read: {line.strip()}")
                continue
            lef_limits[layer] = float(words[2])
        elif layer is not None and words[0] == "WIDTH" and len(words) == 3 and words[2] == ";":
            least_width[layer] = float(words[1])
routing = [name for name in order if kinds[name] == "ROUTING"]
cut_between = {}
for lower, upper in zip(routing, routing[1:]):
    cuts = order[order.index(lower) + 1:order.index(upper)]
    if len(cuts) == 1:
        cut_between[(lower, upper)] = cuts[0]
limits = {name: value * scale for name, value in lef_limits.items()}
print(f"em_report: {arguments.lef}, {len(routing)} routing layers, {len(cut_between)} cut layers between them")
for name in order:
    if name in limits:
        unit = "mA/um" if kinds[name] == "ROUTING" else "mA/cut"
        print(f"  {name:10s} LEF {lef_limits[name]:6.2f} {unit:6s}  derated {limits[name]:7.4f} {unit}")
print("em_report: cut limits are taken per cut, as the kit states them per via")
missing = [name for name in routing if name not in least_width]
if missing:
    fail(f"{arguments.lef}: no WIDTH for {', '.join(missing)}")

# Read the supply pins of the kit's I/O cells
io_cells = {}
if not os.path.isfile(arguments.io_lef):
    fail(f"I/O cell LEF {arguments.io_lef} not found")
    stop()
macro = None
pin = None
layer = None
with open(arguments.io_lef) as handle:
    for number, line in enumerate(handle, 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "MACRO" and len(words) == 2:
            macro = words[1]
            io_cells[macro] = {"size": None, "pins": {}, "use": {}}
        elif macro is None:
            continue
        elif words[:2] == ["END", macro]:
            macro = None
            pin = None
        elif words[0] == "SIZE" and pin is None:
            io_cells[macro]["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN" and len(words) == 2:
            pin = words[1]
            io_cells[macro]["pins"][pin] = []
        elif words[0] == "OBS":
            pin = None
        elif pin is None:
            continue
        elif words[:2] == ["END", pin]:
            pin = None
        elif words[0] == "USE":
            io_cells[macro]["use"][pin] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            if len(words) != 6 or words[5] != ";":
                fail(f"{arguments.io_lef}:{number}: RECT form not read: {line.strip()}")
                continue
            io_cells[macro]["pins"][pin].append((layer, *(float(value) for value in words[1:5])))
        elif words[0] in ("POLYGON", "PATH", "VIA"):
            fail(f"{arguments.io_lef}:{number}: {words[0]} in pin {pin} of {macro} not read")


# The kit draws each I/O cell with its bond pad side at y = 0. A supply shape that reaches a side
# edge abuts the next cell of the row, and one that reaches the core side is a corner's end of
# the rail, so both are pieces of the pad ring's rail, drawn as wide as they run along that edge.
def rail_width(size, x_low, y_low, x_high, y_high):
    widths = []
    if x_low <= 0 or x_high >= size[0]:
        widths.append(y_high - y_low)
    if y_high >= size[1]:
        widths.append(x_high - x_low)
    return min(widths) if widths else None


rails_read = 0
for name, cell in io_cells.items():
    for pin, rects in cell["pins"].items():
        if cell["use"].get(pin) in ("POWER", "GROUND") and cell["size"] is not None:
            rails_read += sum(rail_width(cell["size"], *rect[1:]) is not None for rect in rects)
print(f"em_report: {arguments.io_lef}, {len(io_cells)} cells, {rails_read} supply shapes on the pad ring's rails")
print("em_report: the pad ring's rails are judged at the width that the kit's I/O cells draw them")

# Judge every net in the folder, not only the listed ones
if os.path.isdir(arguments.netdir):
    for name in sorted(os.listdir(arguments.netdir)):
        if name.endswith(".current.csv") and name[:-len(".current.csv")] not in nets:
            fail(f"{name} is in {arguments.netdir} but its net is not in --nets")


def read_resistors(net):
    path = os.path.join(arguments.netdir, f"{net}.current.csv")
    if not os.path.isfile(path):
        fail(f"{net}: {path} not found")
        return None
    wires = []
    vias = []
    problems = 0
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != CURRENT_HEADER:
            fail(f"{net}: {path} has an unknown header {header}")
            return None
        for number, row in enumerate(reader, 2):
            try:
                if len(row) != len(CURRENT_HEADER):
                    raise ValueError(f"{len(row)} fields")
                lower, upper = row[0], row[3]
                points = [float(value) for value in (row[1], row[2], row[4], row[5])]
                current = abs(float(row[6]))
                if not all(math.isfinite(value) for value in points + [current]):
                    raise ValueError("not a finite number")
            except ValueError as error:
                problems += 1
                if problems <= arguments.rows:
                    fail(f"{net}: {path}:{number}: line not read ({error}): {','.join(row)}")
                continue
            if lower == upper and lower in routing:
                wires.append((lower, *points, current))
            elif (lower, upper) in cut_between:
                vias.append((cut_between[(lower, upper)], *points, current))
            elif (upper, lower) in cut_between:
                vias.append((cut_between[(upper, lower)], points[2], points[3], points[0], points[1], current))
            else:
                problems += 1
                if problems <= arguments.rows:
                    fail(f"{net}: {path}:{number}: unknown layer or layer pair {lower}, {upper}")
    print(f"em_report: {net}: {len(wires)} wire segments and {len(vias)} via resistors read")
    if problems:
        fail(f"{net}: unread lines in {path}: {problems}")
        return None
    if not wires and not vias:
        fail(f"{net}: {path} holds no resistor")
        return None
    used = {segment[0] for segment in wires} | {segment[0] for segment in vias}
    missing = sorted(used - set(limits))
    if missing:
        fail(f"{net}: no DCCURRENTDENSITY in {arguments.lef} for {', '.join(missing)}")
        return None
    return wires, vias


# Load the routed database once a rail's currents have been read
design = None
block = None
units = None
bucket = None
tech = Tech()


def load_database():
    global design, block, units, bucket
    if design is not None:
        return True
    if not os.path.isfile(arguments.database):
        fail(f"database {arguments.database} not found")
        return False
    design = Design(tech)
    design.readDb(arguments.database)
    block = design.getBlock()
    units = block.getDefUnits()
    bucket = int(BUCKET_UM * units)
    print(f"em_report: {arguments.database}, {units} units per um")
    print("em_report: the current files give node pairs only, so wire widths and via cut counts are taken")
    print("em_report: from the supply shapes of the routed database, read with openroad -python")
    return True


def um(value):
    return value / units


def cells(x_low, y_low, x_high, y_high):
    for column in range(x_low // bucket, x_high // bucket + 1):
        for row in range(y_low // bucket, y_high // bucket + 1):
            yield column, row


pin_cache = {}


def master_pins(master, terminal):
    key = (master.getName(), terminal.getName())
    if key not in pin_cache:
        shapes = []
        for pin in terminal.getMPins():
            for box in pin.getGeometry():
                layer = box.getTechLayer()
                if layer is not None and layer.getType() == "ROUTING":
                    shapes.append((layer.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        pin_cache[key] = shapes
    return pin_cache[key]


def index_net(net):
    shapes = collections.defaultdict(list)
    via_shapes = collections.defaultdict(list)
    via_list = []

    # Widen each shape by one unit to catch nodes on its edge
    def add_shape(layer, x_low, y_low, x_high, y_high, source):
        entry = (x_low - 1, y_low - 1, x_high + 1, y_high + 1, source)
        for cell in cells(x_low, y_low, x_high, y_high):
            shapes[(layer, *cell)].append(entry)

    # Collect special wires and via arrays
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia():
                add_shape(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), "wire")
                continue
            via = box.getTechVia() or box.getBlockVia()
            x_origin, y_origin = box.getViaXY()
            counts = collections.Counter()
            for part in via.getBoxes():
                layer = part.getTechLayer()
                if layer.getType() == "CUT":
                    counts[layer.getName()] += 1
                else:
                    add_shape(layer.getName(), part.xMin() + x_origin, part.yMin() + y_origin,
                              part.xMax() + x_origin, part.yMax() + y_origin, f"enclosure of {via.getName()}")
            for cut, count in counts.items():
                entry = (box.xMin() - 1, box.yMin() - 1, box.xMax() + 1, box.yMax() + 1, count, via.getName(), len(via_list))
                via_list.append(entry)
                for cell in cells(box.xMin(), box.yMin(), box.xMax(), box.yMax()):
                    via_shapes[(cut, *cell)].append(entry)

    # Add the net's port shapes as wires, because the sign-off converts them into wires before it
    # solves
    ports = 0
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer()
                if layer is not None and layer.getType() == "ROUTING":
                    add_shape(layer.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), f"port {bterm.getName()}")
                    ports += 1

    # Add the pin shapes of every instance on the net, and index the pad ring's rails apart
    rails = collections.defaultdict(list)
    pins = 0
    rail_pieces = 0
    for iterm in net.getITerms():
        inst = iterm.getInst()
        master = inst.getMaster()
        terminal = iterm.getMTerm()
        transform = inst.getTransform()
        widths = pad_rail_widths(master, terminal) if master.isPad() else {}
        for shape in master_pins(master, terminal):
            layer, x_low, y_low, x_high, y_high = shape
            low = odb.Point(x_low, y_low)
            high = odb.Point(x_high, y_high)
            transform.apply(low)
            transform.apply(high)
            box = (min(low.x(), high.x()), min(low.y(), high.y()), max(low.x(), high.x()), max(low.y(), high.y()))
            add_shape(layer, *box, f"pin {terminal.getName()} of {inst.getName()}")
            pins += 1
            if widths.get(shape) is not None:
                entry = (box[0] - 1, box[1] - 1, box[2] + 1, box[3] + 1, widths[shape],
                         f"rail {terminal.getName()} of {inst.getName()}")
                for cell in cells(*box):
                    rails[(layer, *cell)].append(entry)
                rail_pieces += 1
    return shapes, via_shapes, via_list, rails, ports, pins, rail_pieces


# Take each pad ring cell's rail widths from the kit's I/O LEF, after checking that the database
# holds the same supply shapes
rail_cache = {}


def pad_rail_widths(master, terminal):
    key = (master.getName(), terminal.getName())
    if key in rail_cache:
        return rail_cache[key]
    widths = {}
    cell = io_cells.get(master.getName())
    if cell is None or cell["size"] is None:
        fail(f"pad ring cell {master.getName()} is not in {arguments.io_lef}")
    elif terminal.getName() not in cell["pins"]:
        fail(f"pin {terminal.getName()} of {master.getName()} is not in {arguments.io_lef}")
    else:
        size = cell["size"]
        drawn = {}
        for layer, *rect in cell["pins"][terminal.getName()]:
            shape = (layer, *(round(value * units) for value in rect))
            drawn[shape] = rail_width(size, *rect)
        held = set(master_pins(master, terminal))
        if held != set(drawn):
            fail(f"pin {terminal.getName()} of {master.getName()}: the database's shapes differ from {arguments.io_lef}")
        else:
            widths = {shape: None if width is None else round(width * units) for shape, width in drawn.items()}
    rail_cache[key] = widths
    return widths


def covering(shapes, layer, x, y):
    found = shapes.get((layer, x // bucket, y // bucket), ())
    return [entry for entry in found if entry[0] <= x <= entry[2] and entry[1] <= y <= entry[3]]


def cross_width(entry, horizontal, vertical):
    width = entry[2] - entry[0] - 2
    height = entry[3] - entry[1] - 2
    if horizontal and not vertical:
        return height
    if vertical and not horizontal:
        return width
    return min(width, height)


def segment_width(shapes, layer, x0, y0, x1, y1):
    horizontal = y0 == y1 and x0 != x1
    vertical = x0 == x1 and y0 != y1
    start = covering(shapes, layer, x0, y0)
    both = [entry for entry in start if entry[0] <= x1 <= entry[2] and entry[1] <= y1 <= entry[3]]
    if both:
        best = max(both, key=lambda entry: cross_width(entry, horizontal, vertical))
        return cross_width(best, horizontal, vertical), best[4]

    # Take the narrower end where the segment crosses from one shape into another
    end = covering(shapes, layer, x1, y1)
    if not start or not end:
        return None, None
    ends = [max(group, key=lambda entry: cross_width(entry, False, False)) for group in (start, end)]
    best = min(ends, key=lambda entry: cross_width(entry, False, False))
    return cross_width(best, False, False), best[4]


# Clip a segment to a widened shape, as a range of its parameter from 0 to 1
def clip(entry, x0, y0, x1, y1):
    low, high = 0.0, 1.0
    for start, delta, edge_low, edge_high in ((x0, x1 - x0, entry[0], entry[2]), (y0, y1 - y0, entry[1], entry[3])):
        if delta == 0:
            if start < edge_low or start > edge_high:
                return None
            continue
        first, second = sorted(((edge_low - start) / delta, (edge_high - start) / delta))
        low, high = max(low, first), min(high, second)
        if low > high:
            return None
    return low, high


# A segment lies on the pad ring when rail pieces cover all of it. Its width is the narrowest that
# the rail is drawn along the way, wherever it runs.
def pad_rail_width(rails, layer, x0, y0, x1, y1):
    if not covering(rails, layer, x0, y0):
        return None, None
    found = {}
    for cell in cells(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)):
        for entry in rails.get((layer, *cell), ()):
            span = clip(entry, x0, y0, x1, y1)
            if span is not None:
                found[id(entry)] = (entry, span)
    points = sorted({0.0, 1.0} | {value for _, span in found.values() for value in span})
    narrowest = None
    for low, high in zip(points, points[1:] or points):
        middle = (low + high) / 2
        over = [entry for entry, span in found.values() if span[0] <= middle <= span[1]]
        if not over:
            return None, None
        best = max(over, key=lambda entry: entry[4])
        if narrowest is None or best[4] < narrowest[4]:
            narrowest = best
    return narrowest[4], narrowest[5]


def via_for(via_shapes, cut, x0, y0, x1, y1):
    x_low, x_high = min(x0, x1), max(x0, x1)
    y_low, y_high = min(y0, y1), max(y0, y1)
    found = {}
    for cell in cells(x_low, y_low, x_high, y_high):
        for entry in via_shapes.get((cut, *cell), ()):
            if entry[0] <= x_high and x_low <= entry[2] and entry[1] <= y_high and y_low <= entry[3]:
                found[entry[6]] = entry
    if not found:
        return None
    x_middle, y_middle = (x0 + x1) / 2, (y0 + y1) / 2

    # Prefer the via that holds both nodes, then the nearest, then the one with fewest cuts
    def rank(entry):
        inside = sum(entry[0] <= x <= entry[2] and entry[1] <= y <= entry[3] for x, y in ((x0, y0), (x1, y1)))
        distance = math.hypot(max(entry[0] - x_middle, 0, x_middle - entry[2]), max(entry[1] - y_middle, 0, y_middle - entry[3]))
        return (-inside, distance, entry[4])

    return min(found.values(), key=rank)


def place(x0, y0, x1, y1):
    if (x0, y0) == (x1, y1):
        return f"({um(x0):.3f}, {um(y0):.3f})"
    return f"({um(x0):.3f}, {um(y0):.3f})-({um(x1):.3f}, {um(y1):.3f})"


def table(rows):
    widths = [max(len(str(row[column])) for row in rows) for column in range(len(rows[0]))]
    for row in rows:
        print("  " + "  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())


def judge(net, wires, vias):
    db_net = block.findNet(net)
    if db_net is None:
        fail(f"{net}: not in {arguments.database}")
        return
    if db_net.getWire() is not None:
        fail(f"{net}: has regular wiring, which this report does not read")
    shapes, via_shapes, via_list, rails, ports, pins, rail_pieces = index_net(db_net)
    print(f"em_report: {net}: {len(via_list)} via arrays, {ports} port shapes, {pins} cell pin shapes"
          f" and {rail_pieces} pad ring rail pieces indexed")

    worst = {}
    items = collections.Counter()
    over = collections.Counter()
    peak = collections.Counter()
    unmatched = []

    def rate(key, share, record):
        items[key] += 1
        peak[key[1]] = max(peak[key[1]], record[1])
        if share > 1:
            over[key] += 1
        if key not in worst or share > worst[key][0]:
            worst[key] = (share, *record)

    # Rate every wire segment by current per um of width
    for count, (layer, *points, current) in enumerate(wires, 1):
        if count % PROGRESS == 0:
            print(f"em_report: {net}: {count} of {len(wires)} wire segments rated")
        x0, y0, x1, y1 = (round(value * units) for value in points)
        width, source = pad_rail_width(rails, layer, x0, y0, x1, y1)
        kind = "pad rail"
        if width is None:
            width, source = segment_width(shapes, layer, x0, y0, x1, y1)
            kind = "grid"
            if source is not None and source.startswith("pin "):
                kind = "pin"
            elif source is not None and source.startswith("port "):
                kind = "port"

        # Bound a resistor that lies on no shape by the layer's least width, if it carries next to nothing
        if width is None or width <= 0:
            if current >= arguments.floor or layer not in least_width:
                unmatched.append(f"{layer} {place(x0, y0, x1, y1)} {current * 1e3:.4f} mA")
                continue
            width, source, kind = round(least_width[layer] * units), "on no shape, at the least width", "stray"
        density = current * 1e3 / um(width)
        rate((layer, kind), density / limits[layer], (density, current, width, place(x0, y0, x1, y1), source))

    # Sum each via array's resistors and spread the current evenly over its cuts
    via_current = collections.Counter()
    via_count = collections.Counter()
    for cut, *points, current in vias:
        x0, y0, x1, y1 = (round(value * units) for value in points)
        entry = via_for(via_shapes, cut, x0, y0, x1, y1)
        if entry is None:
            if current >= arguments.floor:
                unmatched.append(f"{cut} {place(x0, y0, x1, y1)} {current * 1e3:.4f} mA")
                continue
            per_cut = current * 1e3
            rate((cut, "stray"), per_cut / limits[cut],
                 (per_cut, current, 1, place(x0, y0, x1, y1), "on no via, as one cut"))
            continue
        via_current[(cut, entry[6])] += current
        via_count[(cut, entry[6])] += 1
    layers_of = {cut: pair for pair, cut in cut_between.items()}
    for (cut, number), current in via_current.items():
        entry = via_list[number]
        center = ((entry[0] + entry[2]) // 2, (entry[1] + entry[3]) // 2)
        resting = [piece for layer in layers_of[cut] for piece in covering(rails, layer, *center)]
        resistors = via_count[(cut, number)]
        source = f"{entry[5]}, {resistors} resistor{'s' if resistors > 1 else ''}"
        if resting:
            source += f", on {resting[0][5]}"
        per_cut = current * 1e3 / entry[4]
        rate((cut, "pad via" if resting else "via"), per_cut / limits[cut],
             (per_cut, current, entry[4], place(*center, *center), source))
    print(f"em_report: {net}: {len(via_current)} via arrays carry current")
    if unmatched:
        fail(f"{net}: {len(unmatched)} resistors lie on no supply shape of the database,"
             f" first {', '.join(unmatched[:arguments.rows])}")

    # Say whether the pad ring's rails carry core current
    rail_items = sum(count for key, count in items.items() if key[1] == "pad rail")
    rail_vias = sum(count for key, count in items.items() if key[1] == "pad via")
    if rail_items:
        print(f"em_report: {net}: {rail_items} resistors lie on the pad ring's rails and carry up to"
              f" {peak['pad rail'] * 1e3:.4f} mA, and {rail_vias} via arrays join those rails to the ring straps")
        print(f"em_report: {net}: the rails' layers are joined inside each I/O cell at its terminal node,"
              " which the current file does not list")

    # Print the per-layer table
    rows = [("layer", "kind", "items", "limit", "worst", "share", "current mA", "width or cuts", "where", "shape")]
    for name in order:
        for kind in ("grid", "port", "pad rail", "pin", "via", "pad via", "stray"):
            if (name, kind) not in worst:
                continue
            share, density, current, size, where, source = worst[(name, kind)]
            unit = "mA/cut" if kinds[name] == "CUT" else "mA/um"
            size_text = f"{size} cuts" if kinds[name] == "CUT" else f"{um(size):.3f} um"
            rows.append((name, kind, items[(name, kind)], f"{limits[name]:.3f} {unit}", f"{density:.4f} {unit}",
                         f"{share:.1%}", f"{current * 1e3:.4f}", size_text, where, source))
    print(f"em_report: {net} per layer")
    if len(rows) > 1:
        table(rows)

    # Report the worst segment and via of the rail, the worst drawn wire and via array, then the
    # worst of each kind
    groups = (
        ("segment", ("grid", "port", "pad rail", "pin", "stray")),
        ("via", ("via", "pad via", "stray")),
        ("wire", ("grid", "pad rail")),
        ("via array", ("via", "pad via")),
        ("grid wire", ("grid",)),
        ("grid via", ("via",)),
        ("pad ring rail", ("pad rail",)),
        ("pad ring via", ("pad via",)),
        ("pin", ("pin",)),
    )
    for label, group_kinds in groups:
        cut_label = label in ("via", "via array", "grid via", "pad ring via")
        group = [key for key in worst if key[1] in group_kinds and (kinds[key[0]] == "CUT") == cut_label]
        if not group:
            if label in ("segment", "via", "wire", "via array", "grid wire", "grid via"):
                fail(f"{net} {label}: nothing rated")
            elif label.startswith("pad ring") and rail_pieces:
                print(f"NOTE {net} {label}: no resistor of the current file lies on the pad ring's rails")
            continue
        key = max(group, key=lambda key: worst[key][0])
        share, density, current, size, where, source = worst[key]
        unit = "mA/cut" if cut_label else "mA/um"
        size_text = f"{size} cuts" if cut_label else f"{um(size):.3f} um"
        line = (f"{net} worst {label}: {share:.1%} of the derated limit on {key[0]} at {where} um,"
                f" {density:.4f} of {limits[key[0]]:.4f} {unit}, {current * 1e3:.4f} mA over {size_text} ({source})")
        if share <= 1:
            print(f"PASS {line}")
        else:
            fail(line)
        if label == "pin":
            print(f"NOTE {net} worst pin: the solver joins every shape of a cell's supply pin to one node, so"
                  " the current file puts the cell's whole current on the one finger nearest the via stack")
    for key, count in sorted(over.items(), key=lambda item: order.index(item[0][0])):
        fail(f"{net}: {count} {key[1]} items on {key[0]} over the derated limit")

    judge_pad_straps(net, db_net, wires, via_list, via_current)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def contains(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


# Find the strap that joins each core supply pad of the net to its ring side, as flow/pdn.tcl
# draws it: a wire of the net that lies over the pad and over a ring side of the same net
def find_pad_straps(net, db_net):
    core = block.getCoreArea()
    rings = []
    others = []
    for swire in db_net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                continue
            shape = (box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
            (rings if box.getWireShapeType() == "RING" else others).append(shape)
    straps = []
    for inst in block.getInsts():
        pin = SUPPLY_PADS.get(inst.getMaster().getName())
        iterm = inst.findITerm(pin) if pin else None
        if iterm is None or iterm.getNet() is None or iterm.getNet().getName() != net:
            continue
        pad = inst.getBBox()
        pad_box = (pad.xMin(), pad.yMin(), pad.xMax(), pad.yMax())
        found = []
        for shape in others:
            sides = [side for side in rings if overlaps(shape[1:], side[1:])]
            if sides and overlaps(shape[1:], pad_box):
                found.append((shape, sides))
        if len(found) != 1:
            fail(f"{net} pad strap of {inst.getName()}: {len(found)} wires join the pad to the ring, where one strap is drawn")
            continue
        (layer, *box), sides = found[0]

        # Take the feed point in the middle of the strap's stretch over the pad, as
        # flow/power_sources.py does for the sign-off, and the edge of the ring side facing the pad
        axis = 0 if pad.xMax() <= core.xMin() or pad.xMin() >= core.xMax() else 1
        inward = pad_box[axis + 2] <= (core.xMin(), core.yMin())[axis]
        feed = (max(box[axis], pad_box[axis]) + min(box[axis + 2], pad_box[axis + 2])) / 2
        edge = min(side[1 + axis] for side in sides) if inward else max(side[3 + axis] for side in sides)
        straps.append({"pad": inst.getName(), "layer": layer, "box": box, "sides": sides, "axis": axis,
                       "feed": feed, "edge": edge, "width": box[3 - axis] - box[1 - axis]})
    return straps


def solved_current(net):
    powers = {}
    volts = 0.0
    for name in nets:
        path = os.path.join(arguments.netdir, f"{name}.log")
        if not os.path.isfile(path):
            continue
        with open(path) as handle:
            for line in handle:
                power = re.match(r"\s*Total power\s*:\s*(\S+)\s*W\s*$", line)
                supply = re.match(r"\s*Supply voltage\s*:\s*(\S+)\s*V\s*$", line)
                try:
                    if power:
                        powers[name] = float(power.group(1))
                    elif supply:
                        volts = max(volts, float(supply.group(1)))
                except ValueError:
                    pass
    if net not in powers or volts <= 0:
        return None, None, None
    return powers[net] / volts, powers[net], volts


# Judge the strap of each core supply pad between the feed point and the ring, with the current
# that crosses it there, and the via array that joins it to the ring
def judge_pad_straps(net, db_net, wires, via_list, via_current):
    straps = find_pad_straps(net, db_net)
    if not straps:
        fail(f"{net} pad straps: no core supply pad of the net is joined to its ring")
        return
    print(f"em_report: {net}: straps of {len(straps)} core supply pads, judged from the feed point to the ring")
    array_current = {number: (cut, current) for (cut, number), current in via_current.items()}
    total = 0.0
    for strap in straps:
        layer, box, axis = strap["layer"], strap["box"], strap["axis"]
        low, high = sorted((strap["feed"], strap["edge"]))

        # Collect the resistors that lie on the strap
        spans = []
        for name, *points, amps in wires:
            if name != layer:
                continue
            x0, y0, x1, y1 = (round(value * units) for value in points)
            if all(box[0] - 1 <= x <= box[2] + 1 and box[1] - 1 <= y <= box[3] + 1 for x, y in ((x0, y0), (x1, y1))):
                start, end = sorted(((x0, y0)[axis], (x1, y1)[axis]))
                spans.append((start, end, amps))

        # Sum the current across the strap at every place between two nodes, and keep the largest
        stops = sorted({low, high} | {value for span in spans for value in span[:2] if low < value < high})
        best = (0.0, None)
        for first, second in zip(stops, stops[1:]):
            cut_at = (first + second) / 2
            crossing = sum(amps for start, end, amps in spans if start < cut_at < end)
            if best[1] is None or crossing > best[0]:
                best = (crossing, cut_at)
        current, cut_at = best
        pad = strap["pad"]
        if cut_at is None or current < arguments.floor:
            fail(f"{net} pad strap of {pad}: no current crosses its {layer} strap between the feed point and the ring")
            continue
        total += current
        middle = (box[1 - axis] + box[3 - axis]) / 2
        where = place(cut_at, middle, cut_at, middle) if axis == 0 else place(middle, cut_at, middle, cut_at)
        density = current * 1e3 / um(strap["width"])
        share = density / limits[layer]
        text = (f"{net} pad strap of {pad}: {share:.1%} of the derated limit on {layer} at {where} um,"
                f" {density:.4f} of {limits[layer]:.4f} mA/um, {current * 1e3:.4f} mA over {um(strap['width']):.3f} um")

        # Add the via array that joins the strap to a ring side on the other layer. The grid's own
        # arrays where a strap of the grid meets the ring can overlap the pad strap's edge, so only an
        # array inside the pad strap counts.
        for number, entry in enumerate(via_list):
            inside = (entry[0] + 1, entry[1] + 1, entry[2] - 1, entry[3] - 1)
            if number not in array_current or not contains(box, inside):
                continue
            if not any(side[0] != layer and overlaps(inside, side[1:]) for side in strap["sides"]):
                continue
            cut, via_amps = array_current[number]
            per_cut = via_amps * 1e3 / entry[4]
            share = max(share, per_cut / limits[cut])
            text += (f", and {per_cut / limits[cut]:.1%} in its {cut} array onto the ring,"
                     f" {per_cut:.4f} of {limits[cut]:.4f} mA/cut, {via_amps * 1e3:.4f} mA over {entry[4]} cuts")
        if share <= 1:
            print(f"PASS {text}")
        else:
            fail(text)

    # Check that the straps carry the whole rail, so that no feed point lies off its strap
    expected, power, volts = solved_current(net)
    if expected is None:
        fail(f"{net} pad straps: no total power or supply voltage in the solver's logs in {arguments.netdir}")
        return
    line = (f"{net} pad straps: {len(straps)} straps carry {total * 1e3:.4f} mA, against the"
            f" {expected * 1e3:.4f} mA of the solver's {power * 1e3:.1f} mW at {volts:.2f} V")
    if abs(total - expected) <= TOTAL_TOLERANCE * expected:
        print(f"PASS {line}")
    else:
        fail(line)


# Judge each rail
for net in nets:
    resistors = read_resistors(net)
    if resistors is None:
        continue
    if not load_database():
        break
    judge(net, *resistors)

print(f"em_report: {len(failures)} failures")
sys.exit(1 if failures else 0)
