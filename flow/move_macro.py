# Fault for the floorplan check: one SRAM moved off its place

import os

from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["PLACED_DB"])
block = design.getBlock()

# Shift the first SRAM 30 um east, into its neighbour's keep-out
inst = block.findInst("u_core.g_ram\\[0\\].u_es_ram.u_sram")
x, y = inst.getLocation()
inst.setPlacementStatus("PLACED")
inst.setLocation(x + design.micronToDBU(30.0), y)
inst.setPlacementStatus("FIRM")
print(f"moved {inst.getName()} by 30 um")
design.writeDb(os.environ["FAULT_DB"])
