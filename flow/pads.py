# Pad ring

import os
import sys

import odb
from openroad import Design, Tech

out = os.environ["OUT"]
tech = Tech()
design = Design(tech)
design.readDb(f"{out}/2_1_floorplan.odb")
block = design.getBlock()


def setting(name):
    return design.evalTclString(f"source flow/settings.tcl; set {name}")


def run(command):
    print(command)
    if design.evalTclString(f"catch {{{command}}} message") != "0":
        print(design.evalTclString("set message"))
        sys.exit(1)


die_size = float(setting("die_size"))
io_length = float(setting("io_length"))
io_offset = float(setting("io_offset"))
pad_gap = float(setting("pad_gap"))

# Read the pin table
slots = {"north": {}, "south": {}, "east": {}, "west": {}}
with open("flow/pad_ring.tsv") as table:
    for line in table:
        if line.startswith("#") or not line.strip():
            continue
        edge, slot, name = line.split()
        slots[edge][int(slot)] = name

# Check the table against the netlist, whose names escape the brackets of generate blocks
pads = {inst.getName().replace("\\", ""): inst for inst in block.getInsts() if inst.getMaster().isPad()}
listed = [name for edge in slots.values() for name in edge.values()]
missing = sorted(set(listed) - set(pads))
unlisted = sorted(set(pads) - set(listed))
if missing or unlisted:
    print(f"pad table and netlist differ: missing {missing}, unlisted {unlisted}")
    sys.exit(1)
print(f"{len(listed)} pads in the table, all in the netlist")

# Spread each edge evenly, with equal whole-micron fillers between pads and the rest at both ends
row_length = die_size - 2 * (io_offset + io_length)
pad_width = 80.0
count = 25
pad_gap = max(pad_gap, float(int((row_length - count * pad_width) / (count + 1))))
pitch = pad_width + pad_gap
end_gap = (row_length - count * pad_width - (count - 1) * pad_gap) / 2
start = io_offset + io_length + end_gap
print(f"row {row_length:.1f} um, pitch {pitch:.1f} um, end gap {end_gap:.1f} um")

# Make the rows and place each pad by its lower end
run(
    "make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite"
    f" -corner_site sg13g2_cornerSite -offset {io_offset}"
)
rows = {"north": "IO_NORTH", "south": "IO_SOUTH", "east": "IO_EAST", "west": "IO_WEST"}
for edge, row in rows.items():
    for slot in sorted(slots[edge]):
        location = start + slot * pitch
        name = pads[slots[edge][slot]].getName()
        run(f"place_pad -row {row} -location {location:.3f} {{{name}}}")
    print(f"{edge}: {len(slots[edge])} pads placed")

# Close the ring, with the supply rails on their own nets before abutment joins them
run("place_corners sg13g2_Corner")
fillers = setting("io_fillers")
for row in rows.values():
    run(f"place_io_fill -row {row} {fillers}")
for net, pin, kind in [("VDD", "vdd", "-power"), ("VSS", "vss", "-ground"), ("IOVDD", "iovdd", "-power"), ("IOVSS", "iovss", "-ground")]:
    run(f"add_global_connection -net {net} -pin_pattern {{^{pin}$}} {kind}")
run("global_connect")
run("connect_by_abutment")

# Bond pads over each pad pin
bondpad = setting("bondpad_master")
run(f"place_bondpad -bond {bondpad} -offset {{5.0 -70.0}} *u_pad*")
run("remove_io_rows")

# Make each port's pin on the Metal5 shape of its pad pin. Signal nets must stay on Metal1 to
# Metal5, and the pad pin has shapes on every metal from Metal2 up.
pin_layer = tech.getDB().getTech().findLayer(setting("port_pin_layer"))
made = 0
for bterm in block.getBTerms():
    net = bterm.getNet()
    if net is None or net.getSigType() in ("POWER", "GROUND"):
        continue
    shapes = []
    for iterm in net.getITerms():
        if not iterm.getInst().getMaster().isPad() or iterm.getMTerm().getName() != "pad":
            continue
        transform = iterm.getInst().getTransform()
        for mpin in iterm.getMTerm().getMPins():
            for box in mpin.getGeometry():
                if box.getTechLayer() == pin_layer:
                    corners = [odb.Point(box.xMin(), box.yMin()), odb.Point(box.xMax(), box.yMax())]
                    for corner in corners:
                        transform.apply(corner)
                    xs = sorted(corner.x() for corner in corners)
                    ys = sorted(corner.y() for corner in corners)
                    shapes.append(odb.Rect(xs[0], ys[0], xs[1], ys[1]))
    if len(shapes) != 1:
        print(f"port {bterm.getName()}: {len(shapes)} pad pin shapes on {pin_layer.getName()}")
        sys.exit(1)
    for old in bterm.getBPins():
        odb.dbBPin_destroy(old)
    pin = odb.dbBPin_create(bterm)
    odb.dbBox_create(pin, pin_layer, shapes[0].xMin(), shapes[0].yMin(), shapes[0].xMax(), shapes[0].yMax())
    pin.setPlacementStatus("FIRM")
    made += 1
print(f"{made} port pins on {pin_layer.getName()}")

design.writeDb(f"{out}/2_2_pads.odb")
