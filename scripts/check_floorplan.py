# Floorplan and scan target check

import os
import re
import sys

from openroad import Design, Tech

out = os.environ.get("OUT", "build/flow")
placed = os.environ.get("PLACED_DB", f"{out}/5_place.odb")
tech = Tech()
design = Design(tech)
design.readDb(placed)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
failures = 0


def setting(name):
    return design.evalTclString(f"source flow/settings.tcl; set {name}")


def check(label, passed, detail=""):
    global failures
    print(f"{'PASS' if passed else 'FAIL'}  {label}{': ' + detail if detail else ''}", flush=True)
    if not passed:
        failures += 1


def clean(name):
    return name.replace("\\", "")


print(f"checking {placed}")
core = block.getCoreArea()
insts = list(block.getInsts())
sram_master = setting("sram_master")
macros = [inst for inst in insts if inst.getMaster().getName() == sram_master]
cells = [inst for inst in insts if inst.getMaster().getType() in ("CORE", "CORE_TIEHIGH", "CORE_TIELOW", "CORE_SPACER", "CORE_ANTENNACELL")
         or inst.getMaster().getType().startswith("CORE")]

# Utilization of the core by cells and macros
core_area = core.dx() * core.dy() / dbu**2
cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells) / dbu**2
macro_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in macros) / dbu**2
utilization = 100.0 * (cell_area + macro_area) / core_area
check("utilization at most 52%", utilization <= 52.0,
      f"{utilization:.1f}% ({cell_area / 1e6:.3f} mm2 cells, {macro_area / 1e6:.3f} mm2 macros, {core_area / 1e6:.3f} mm2 core)")

# Macro count, orientation and place from the core's lower-left corner
row_bottoms = [1710.0, 1400.0, 1090.0]
width = macros[0].getMaster().getWidth() / dbu if macros else 0.0
check("12 SRAM macros", len(macros) == 12, f"{len(macros)} found")
for inst in macros:
    index = int(re.search(r"g_ram\\?\[(\d+)", inst.getName()).group(1))
    lane, column = divmod(index, 4)
    box = inst.getBBox()
    x = (box.xMin() - core.xMin()) / dbu
    y = (box.yMin() - core.yMin()) / dbu
    want_x = 150.0 + column * (width + 20.0)
    want_y = row_bottoms[lane]
    placed_right = abs(x - want_x) <= 1.0 and abs(y - want_y) <= 1.0
    check(f"{clean(inst.getName())} at lane {lane} column {column}, R0, fixed",
          placed_right and inst.getOrient() == "R0" and inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"),
          f"({x:.2f}, {y:.2f}) for ({want_x:.2f}, {want_y:.2f}), {inst.getOrient()}, {inst.getPlacementStatus()}")

# Macros inside the core and apart by their keep-outs
halo = float(setting("macro_halo")) * dbu
for inst in macros:
    box = inst.getBBox()
    inside = box.xMin() >= core.xMin() and box.yMin() >= core.yMin() and box.xMax() <= core.xMax() and box.yMax() <= core.yMax()
    neighbours = [other for other in macros if other is not inst
                  and other.getBBox().xMin() < box.xMax() + 2 * halo and other.getBBox().xMax() > box.xMin() - 2 * halo
                  and other.getBBox().yMin() < box.yMax() + 2 * halo and other.getBBox().yMax() > box.yMin() - 2 * halo]
    check(f"{clean(inst.getName())} inside the core, keep-outs clear of other macros", inside and not neighbours,
          ", ".join(clean(other.getName()) for other in neighbours))

# No standard cell inside a macro keep-out
intruders = 0
for inst in cells:
    box = inst.getBBox()
    for macro in macros:
        keep_out = macro.getBBox()
        if (box.xMax() > keep_out.xMin() - halo and box.xMin() < keep_out.xMax() + halo
                and box.yMax() > keep_out.yMin() - halo and box.yMin() < keep_out.yMax() + halo):
            intruders += 1
            break
check("no standard cell in a macro keep-out", intruders == 0, f"{intruders} cells")

# Pads on the edges and in the order of the pin table
die = block.getDieArea()
slots = {}
with open("flow/pad_ring.tsv") as table:
    for line in table:
        if line.startswith("#") or not line.strip():
            continue
        edge, slot, name = line.split()
        slots[name] = (edge, int(slot))
pads = {clean(inst.getName()): inst for inst in insts if inst.getMaster().getName().startswith("sg13g2_IOPad")}
wrong = []
for name, (edge, slot) in slots.items():
    inst = pads.get(name)
    if inst is None:
        wrong.append(f"{name} missing")
        continue
    box = inst.getBBox()
    sides = {
        "south": box.yMin() <= die.yMin() + 400 * dbu and box.getDX() < box.getDY(),
        "north": box.yMax() >= die.yMax() - 400 * dbu and box.getDX() < box.getDY(),
        "west": box.xMin() <= die.xMin() + 400 * dbu and box.getDX() > box.getDY(),
        "east": box.xMax() >= die.xMax() - 400 * dbu and box.getDX() > box.getDY(),
    }
    if not sides[edge]:
        wrong.append(f"{name} not on the {edge} edge")
by_edge = {}
for name, (edge, slot) in slots.items():
    if name in pads:
        box = pads[name].getBBox()
        along = box.xMin() if edge in ("north", "south") else box.yMin()
        by_edge.setdefault(edge, []).append((along, slot, name))
for edge, entries in by_edge.items():
    order = [slot for _, slot, _ in sorted(entries)]
    if order != sorted(order):
        wrong.append(f"{edge} edge out of table order")
check("100 pads on their edges in table order", not wrong and len(pads) == 100, "; ".join(wrong[:5]))

# Scan chains: trace each from its add_data pad to its line_data pad
clock_pads = {"u_pad_add_clk": "add_clk", "u_pad_core_clk": "core_clk", "u_pad_tx_clk": "tx_clk"}


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def through_buffers(net):
    # Follow repair buffers to the loads they drive
    loads = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        master = iterm.getInst().getMaster().getName()
        if re.match(r"sg13g2_buf_", master):
            loads.extend(through_buffers(iterm.getInst().findITerm("X").getNet()))
        else:
            loads.append(iterm)
    return loads


def root(net):
    # Follow repair buffers back to the net that feeds them
    for _ in range(32):
        source = driver(net)
        if source is None or not re.match(r"sg13g2_buf_", source.getInst().getMaster().getName()):
            return net.getName()
        net = source.getInst().findITerm("A").getNet()
    return net.getName()


def domain(flop):
    net = flop.findITerm("CLK").getNet()
    for _ in range(32):
        source = driver(net)
        if source is None:
            return None
        inst = source.getInst()
        if clean(inst.getName()) in clock_pads:
            return clock_pads[clean(inst.getName())]
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getMTerm().getName() in ("CLK", "A")]
        net = inputs[0].getNet()
    return None


test_mode = block.findInst("u_pad_test_mode").findITerm("p2c").getNet()
scan_enable = block.findInst("u_pad_scan_en").findITerm("p2c").getNet()
max_length = int(setting("scan_max_length"))
max_chains = int(setting("scan_max_chains"))
scan_flops = [inst for inst in insts if inst.getMaster().getName().startswith("sg13g2_sdf")]
stitched = set()
chains = 0
chain_problems = []
for index in range(32):
    pad = pads.get(f"g_pad_add_data[{index}].u_pad")
    gates = [iterm for iterm in through_buffers(pad.findITerm("p2c").getNet())
             if iterm.getInst().getMaster().getName().startswith("sg13g2_and2")]
    if not gates:
        continue
    chains += 1
    gate = gates[0].getInst()
    if test_mode.getName() not in (root(gate.findITerm("A").getNet()), root(gate.findITerm("B").getNet())):
        chain_problems.append(f"chain {index} head not gated by test_mode")
    net = gate.findITerm("X").getNet()
    members = []
    tail = None
    while True:
        loads = through_buffers(net)
        scan_inputs = [iterm for iterm in loads if iterm.getMTerm().getName() == "SCD"]
        muxes = [iterm for iterm in loads if iterm.getMTerm().getName() == "A1" and iterm.getInst().getMaster().getName().startswith("sg13g2_mux2")]
        if len(scan_inputs) > 1:
            chain_problems.append(f"chain {index} forks at {clean(net.getName())}")
            break
        if scan_inputs:
            flop = scan_inputs[0].getInst()
            if flop.getName() in stitched:
                chain_problems.append(f"chain {index} loops at {clean(flop.getName())}")
                break
            stitched.add(flop.getName())
            members.append(flop)
            net = flop.findITerm("Q").getNet()
            continue
        if muxes:
            tail = muxes[0].getInst()
        break
    domains = {domain(flop) for flop in members}
    if len(members) > max_length:
        chain_problems.append(f"chain {index} has {len(members)} flops")
    if len(domains) != 1:
        chain_problems.append(f"chain {index} mixes {sorted(str(name) for name in domains)}")
    for position, flop in enumerate(members):
        name = clean(flop.getName())
        if "stage1_q" in name:
            follower = clean(members[position + 1].getName()) if position + 1 < len(members) else ""
            if follower != name.replace("stage1_q", "stage2_q"):
                chain_problems.append(f"chain {index}: {name} not followed by its second stage")
    if tail is None or root(tail.findITerm("S").getNet()) != scan_enable.getName():
        chain_problems.append(f"chain {index} tail has no scan-out mux under scan_en")
    else:
        outputs = [iterm for iterm in through_buffers(tail.findITerm("X").getNet())
                   if clean(iterm.getInst().getName()) == f"g_pad_line_data[{index}].u_pad"]
        if not outputs:
            chain_problems.append(f"chain {index} tail does not reach line_data[{index}]")
    print(f"      chain {index}: {len(members)} flops, {', '.join(sorted(str(name) for name in domains))}")
check(f"at most {max_chains} chains", 0 < chains <= max_chains, f"{chains} chains")
check("every scan flop on a chain", len(stitched) == len(scan_flops), f"{len(stitched)} of {len(scan_flops)}")
check(f"chains within one domain, at most {max_length} flops, first stages followed by second",
      not chain_problems, "; ".join(chain_problems[:5]))

# Signal layers
low, high = setting("signal_layers").split("-")
layer_names = [layer.getName() for layer in tech.getDB().getTech().getLayers() if layer.getType() == "ROUTING"]
allowed = layer_names[layer_names.index("Metal1"):layer_names.index("Metal5") + 1]
check("signal layers within Metal1 to Metal5", low in allowed and high in allowed, f"{low} to {high}")
high_wires = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    for box in net.getWire().getGeometry():
        if box.getTechLayer().getName() not in allowed and box.getTechLayer().getType() == "ROUTING":
            high_wires += 1
check("no signal wire above Metal5", high_wires == 0, f"{high_wires} shapes")

# Port pins
high_pins = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            if box.getTechLayer().getName() not in allowed:
                high_pins.append(f"{bterm.getName()} on {box.getTechLayer().getName()}")
check("no port pin above Metal5", not high_pins, "; ".join(high_pins[:3]) or "none")

print(f"{failures} failed")
sys.exit(1 if failures else 0)
