# Pad strap drawn too narrow

import sys

import odb
from openroad import Design, Tech

if len(sys.argv) != 5:
    print("usage: narrow_strap.py DATABASE OUTPUT PAD WIDTH_UM")
    sys.exit(1)
source, output, pad_name, width_um = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])

tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
units = block.getDbUnitsPerMicron()

# Find the pad and its own supply net
pad = next((inst for inst in block.getInsts() if inst.getName().replace("\\", "") == pad_name), None)
if pad is None:
    print(f"narrow_strap: no instance {pad_name} in {source}")
    sys.exit(1)
iterm = pad.findITerm("vdd" if pad.getMaster().getName() == "sg13g2_IOPadVdd" else "vss")
net = iterm.getNet() if iterm is not None else None
if net is None:
    print(f"narrow_strap: {pad_name} is not a core supply pad")
    sys.exit(1)
bounds = pad.getBBox()


def overlaps(box, x_low, y_low, x_high, y_high):
    return box.xMin() < x_high and x_low < box.xMax() and box.yMin() < y_high and y_low < box.yMax()


# Find the strap, the one wire of the net over the pad that also lies over a ring side
rings = []
wires = []
for swire in net.getSWires():
    for box in swire.getWires():
        if not box.isVia():
            (rings if box.getWireShapeType() == "RING" else wires).append(box)
straps = [box for box in wires
          if overlaps(box, bounds.xMin(), bounds.yMin(), bounds.xMax(), bounds.yMax())
          and any(overlaps(box, ring.xMin(), ring.yMin(), ring.xMax(), ring.yMax()) for ring in rings)]
if len(straps) != 1:
    print(f"narrow_strap: {len(straps)} straps found on {pad_name}, where one is drawn")
    sys.exit(1)
strap = straps[0]
layer = strap.getTechLayer()
box = (strap.xMin(), strap.yMin(), strap.xMax(), strap.yMax())

# Narrow it about its centre line, across the direction in which it runs
target = round(width_um * units)
if box[2] - box[0] > box[3] - box[1]:
    middle = (box[1] + box[3]) // 2
    narrow = (box[0], middle - target // 2, box[2], middle - target // 2 + target)
else:
    middle = (box[0] + box[2]) // 2
    narrow = (middle - target // 2, box[1], middle - target // 2 + target, box[3])
swire = strap.getSWire()
odb.dbSBox_destroy(strap)
odb.dbSBox_create(swire, layer, *narrow, "STRIPE")

# Narrow the pin shape that pdn.tcl drew over it too, since the sign-off turns pins into wires
pins = 0
for bterm in net.getBTerms():
    for bpin in list(bterm.getBPins()):
        boxes = bpin.getBoxes()
        if len(boxes) == 1 and (boxes[0].xMin(), boxes[0].yMin(), boxes[0].xMax(), boxes[0].yMax()) == box:
            odb.dbBPin_destroy(bpin)
            replacement = odb.dbBPin_create(bterm)
            odb.dbBox_create(replacement, layer, *narrow)
            replacement.setPlacementStatus("FIRM")
            pins += 1

design.writeDb(output)
print(f"narrow_strap: {pad_name} {net.getName()} strap on {layer.getName()} narrowed from"
      f" {min(box[2] - box[0], box[3] - box[1]) / units:.3f} to {width_um:.3f} um, {pins} pin shapes with it, written to {output}")
