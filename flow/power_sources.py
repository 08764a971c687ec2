# Supply feed points

import os
import sys

from openroad import Design, Tech

database = sys.argv[1] if len(sys.argv) > 1 else f"{os.environ.get('OUT', 'build/flow')}/4_pdn.odb"
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
microns = block.getDbUnitsPerMicron()

# Find the ring-to-pad straps. Each core supply pad has one strap of its own net, on TopMetal1
# where it passes below the other net's ring side and on TopMetal2 elsewhere.
pads = [inst for inst in block.getInsts() if inst.getMaster().getName() in ("sg13g2_IOPadVdd", "sg13g2_IOPadVss")]
sources = {"VDD": [], "VSS": []}
for net in sources:
    for swire in block.findNet(net).getSWires():
        for box in swire.getWires():
            if box.isVia() or box.getTechLayer().getName() not in ("TopMetal1", "TopMetal2"):
                continue
            for inst in pads:
                pad = inst.getBBox()
                if box.xMax() <= pad.xMin() or box.xMin() >= pad.xMax() or box.yMax() <= pad.yMin() or box.yMin() >= pad.yMax():
                    continue

                # Take the middle of the strap where it overlaps the pad
                x = (max(box.xMin(), pad.xMin()) + min(box.xMax(), pad.xMax())) / 2 / microns
                y = (max(box.yMin(), pad.yMin()) + min(box.yMax(), pad.yMax())) / 2 / microns
                sources[net].append((inst.getName(), box.getTechLayer().getName(), x, y))

# Print the entries for the sign-off configuration
for net, points in sources.items():
    if len({name for name, _, _, _ in points}) < 5:
        print(f"{net}: fed at {len(points)} points, fewer than its five pads")
        sys.exit(1)
    for name, _, _, _ in points:
        print(f"# {net} at {name}")
    entries = ", ".join(f'["{layer}", {x:.3f}, {y:.3f}]' for _, layer, x, y in points)
    print(f"sources.{net} = [{entries}]")
