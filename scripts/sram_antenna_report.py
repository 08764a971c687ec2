# Estimated strict antenna ratio of each driven SRAM input, from a routed database
#
# A report, not a check: the strict antenna check on the GDS (scripts/antenna_strict.py) judges.
# That check gives no margin, and the router's antenna check leaves out each input's wiring
# inside the macro, so this report estimates, for every SRAM input that a cell drives, the
# cumulative metal ratio that the strict reading of the kit's rule gives: the macro's own
# ANTENNAMAXAREACAR from its abstract, plus, on each of Metal2 to Metal5, the routed area of the
# pin's piece of net at that layer (wires and vias up to that layer only) over the pin's gate
# area, counted only while no diode or driver pin is on that piece. Each pin counts alone, with
# its own gate area, so pins that share a piece of net read higher than the layout's figure.
# Via enclosures are taken as the via's bounding box.
#
# Usage: openroad -python -exit scripts/sram_antenna_report.py DATABASE REPORT [--list N]

import argparse
import re
import sys

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("report")
parser.add_argument("--list", type=int, default=10, help="inputs to print, worst first")
arguments = parser.parse_args()

tech = Tech()
design = Design(tech)
design.readDb(arguments.database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def setting(name):
    return design.evalTclString(f"source flow/settings.tcl; set {name}")


layers = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
level = {name: index for index, name in enumerate(layers)}
codes = odb.dbWireDecoder

# The macro's own ratio and gate area of each input, from its abstract in the kit
sram_master = setting("sram_master")
antenna_diode = setting("antenna_diode")
lef = open(f"{setting('sram_dir')}/lef/{sram_master}.lef").read()
own_ratio = {}
gate_area = {}
for name, body in re.findall(r"PIN (\S+)\n(.*?)END \1", lef, re.S):
    ratio = re.search(r"ANTENNAMAXAREACAR ([\d.]+)", body)
    gate = re.search(r"ANTENNAGATEAREA ([\d.]+)", body)
    if ratio and gate:
        own_ratio[name] = float(ratio.group(1))
        gate_area[name] = float(gate.group(1))
if not own_ratio:
    print(f"sram_antenna_report: no antenna values for {sram_master} in its abstract")
    sys.exit(1)


def layer_index(layer):
    if layer.getName() not in level:
        raise ValueError(f"layer {layer.getName()} is not a signal layer of this report")
    return level[layer.getName()]


def shapes(net):
    """Each drawn shape of a net's wire as (lowest layer, highest layer, box): a wire segment or
    patch on one layer, or a via across two."""
    result = []
    wire = net.getWire()
    if wire is None:
        return result
    # The decoder does not hand out a patch's corners: read them from the wire's opcodes
    raw = [(wire.getOpcode(index), wire.getData(index)) for index in range(wire.length())]
    patches = [(data, raw[index + 1][1], raw[index + 2][1], raw[index + 3][1])
               for index, (opcode, data) in enumerate(raw) if opcode & 0x1F == 14]
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    opcode = decoder.next()
    layer = None
    width = 0
    last = None
    while opcode != codes.END_DECODE:
        if opcode == codes.PATH:
            layer = decoder.getLayer()
            width = layer.getWidth()
            last = None
        elif opcode == codes.RULE:
            width = decoder.getRule().getWidth()
        elif opcode in (codes.POINT, codes.POINT_EXT):
            if opcode == codes.POINT:
                x, y = decoder.getPoint()[:2]
                extension = width // 2
            else:
                x, y, extension = decoder.getPoint_ext()[:3]
            if last is not None and (last[0], last[1]) != (x, y):
                half = width // 2
                if last[0] == x:
                    low, high = sorted([(last[1], last[2]), (y, extension)])
                    box = (x - half, low[0] - low[1], x + half, high[0] + high[1])
                else:
                    low, high = sorted([(last[0], last[2]), (x, extension)])
                    box = (low[0] - low[1], y - half, high[0] + high[1], y + half)
                index = layer_index(layer)
                result.append((index, index, box))
            last = (x, y, extension)
        elif opcode == codes.TECH_VIA:
            via = decoder.getTechVia()
            bound = via.getBBox()
            box = (last[0] + bound.xMin(), last[1] + bound.yMin(), last[0] + bound.xMax(), last[1] + bound.yMax())
            result.append((layer_index(via.getBottomLayer()), layer_index(via.getTopLayer()), box))
            layer = via.getTopLayer() if via.getBottomLayer().getName() == layer.getName() else via.getBottomLayer()
            width = layer.getWidth()
        elif opcode == codes.RECT:
            patch = patches.pop(0)
            index = layer_index(layer)
            result.append((index, index, (last[0] + patch[0], last[1] + patch[1], last[0] + patch[2], last[1] + patch[3])))
        else:
            raise ValueError(f"{net.getName()}: wire opcode {opcode} not handled")
        opcode = decoder.next()
    return result


def touch(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def box_of(iterm):
    box = iterm.getBBox()
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def estimate(iterm):
    """The estimated cumulative ratio of one input, and each layer's piece: joined or open, area."""
    name = iterm.getMTerm().getName()
    net = iterm.getNet()
    drawn = shapes(net)
    pin = box_of(iterm)
    # Diffusion on the net: antenna diodes and the drivers' outputs, each on Metal1
    guards = [box_of(member) for member in net.getITerms()
              if member.getInst().getMaster().getName() == antenna_diode
              or (member.isOutputSignal() and member.getInst().getMaster().getType().startswith("CORE"))]
    total = own_ratio[name]
    pieces = []
    for top in range(1, len(layers)):
        allowed = [shape for shape in drawn if shape[1] <= top]
        reached = {index for index, shape in enumerate(allowed) if shape[0] <= 1 <= shape[1] and touch(shape[2], pin)}
        front = list(reached)
        while front:
            a = allowed[front.pop()]
            for index, b in enumerate(allowed):
                if index not in reached and a[0] <= b[1] and b[0] <= a[1] and touch(a[2], b[2]):
                    reached.add(index)
                    front.append(index)
        piece = [allowed[index] for index in reached]
        joined = any(shape[0] == 0 and touch(shape[2], guard) for shape in piece for guard in guards)
        area = sum((box[2] - box[0]) * (box[3] - box[1]) for low, high, box in piece if low == high == top) / dbu / dbu
        if not joined:
            total += area / gate_area[name]
        pieces.append(f"{layers[top]} {'joined' if joined else 'open'} {area:.1f} um2")
    return total, pieces


rows = []
for inst in block.getInsts():
    if inst.getMaster().getName() != sram_master:
        continue
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or not iterm.isInputSignal() or iterm.getMTerm().getName() not in own_ratio:
            continue
        if any(member.isOutputSignal() and member.getInst().getMaster().getName().startswith("sg13g2_tie")
               for member in net.getITerms()):
            continue
        total, pieces = estimate(iterm)
        rows.append((total, f"{inst.getName()}/{iterm.getMTerm().getName()}", net.getName(), pieces))
if not rows:
    print("sram_antenna_report: no driven SRAM input found")
    sys.exit(1)
rows.sort(key=lambda row: -row[0])
with open(arguments.report, "w") as handle:
    handle.write(f"# {arguments.database}: estimated strict cumulative metal ratio of each driven SRAM input\n")
    for total, pin, net, pieces in rows:
        handle.write(f"{total:7.1f} {pin} net {net}: {'; '.join(pieces)}\n")
print(f"sram_antenna_report: {len(rows)} driven SRAM inputs, worst estimate {rows[0][0]:.1f}, "
      f"{sum(row[0] >= 200 for row in rows)} at 200 or more, {sum(row[0] >= 150 for row in rows)} at 150 or more")
for total, pin, net, pieces in rows[:arguments.list]:
    print(f"{total:7.1f} {pin} net {net}: {'; '.join(pieces)}")
