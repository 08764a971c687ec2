# Macro placement

import os
import re
import sys

from openroad import Design, Tech

out = os.environ["OUT"]
tech = Tech()
design = Design(tech)
design.readDb(f"{out}/2_2_pads.odb")
block = design.getBlock()


def setting(name):
    return design.evalTclString(f"source flow/settings.tcl; set {name}")


def to_dbu(microns):
    return design.micronToDBU(microns)


# Macro rows from the core's lower-left corner: lane g in row g, macro 4g+r at column r
row_bottoms = [1710.0, 1400.0, 1090.0]
first_left = 150.0
spacing = 20.0
halo = float(setting("macro_halo"))

core = block.getCoreArea()
sram_master = setting("sram_master")
macros = [inst for inst in block.getInsts() if inst.getMaster().getName() == sram_master]
if len(macros) != 12:
    print(f"expected 12 SRAMs, found {len(macros)}")
    sys.exit(1)

# Snap to the manufacturing grid only, so that every gap stays exactly 20 um
grid = tech.getDB().getTech().getManufacturingGrid()
width = macros[0].getMaster().getWidth()
for inst in macros:
    index = int(re.search(r"g_ram\\?\[(\d+)", inst.getName()).group(1))
    lane, column = divmod(index, 4)
    x = core.xMin() + to_dbu(first_left) + column * (width + to_dbu(spacing))
    y = core.yMin() + to_dbu(row_bottoms[lane])
    x = round(x / grid) * grid
    y = round(y / grid) * grid
    inst.setOrient("R0")
    inst.setLocation(x, y)
    inst.setPlacementStatus("FIRM")
    box = inst.getBBox()
    print(
        f"{inst.getName()}: lane {lane} column {column} at"
        f" ({(box.xMin() - core.xMin()) / 1000:.2f}, {(box.yMin() - core.yMin()) / 1000:.2f}) from the core corner"
    )

# Cut the rows around every macro and its keep-out
design.evalTclString(f"cut_rows -halo_width_x {halo} -halo_width_y {halo}")
print(f"rows cut with a {halo} um keep-out, {len(block.getRows())} rows left")

design.writeDb(f"{out}/2_3_macros.odb")
