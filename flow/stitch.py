# Scan stitching by placement

import math
import os
import re
import sys

import odb
from openroad import Design, Tech

out = os.environ["OUT"]
tech = Tech()
design = Design(tech)
design.readDb(f"{out}/5_1_global.odb")
block = design.getBlock()
database = design.getDb()


def setting(name):
    return design.evalTclString(f"source flow/settings.tcl; set {name}")


def pad_net(name, pin):
    return block.findInst(name).findITerm(pin).getNet()


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


# Trace a clock pin back through gates and buffers to its pad
clock_pads = {"u_pad_add_clk": "add_clk", "u_pad_core_clk": "core_clk", "u_pad_tx_clk": "tx_clk"}


def domain(flop):
    net = flop.findITerm("CLK").getNet()
    for _ in range(16):
        source = driver(net)
        if source is None:
            return None
        inst = source.getInst()
        if inst.getName() in clock_pads:
            return clock_pads[inst.getName()]
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getMTerm().getName() in ("CLK", "A")]
        net = inputs[0].getNet()
    return None


max_length = int(setting("scan_max_length"))
max_chains = int(setting("scan_max_chains"))
allocation = setting("scan_chains").split()
allocation = [(allocation[i], int(allocation[i + 1])) for i in range(0, len(allocation), 2)]
if sum(count for _, count in allocation) > max_chains:
    print(f"more than {max_chains} chains allocated")
    sys.exit(1)

# Collect the scan flops of each domain
flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_sdf")]
by_domain = {name: [] for name, _ in allocation}
for flop in flops:
    name = domain(flop)
    if name not in by_domain:
        print(f"{flop.getName()} has no clock domain of a chain")
        sys.exit(1)
    by_domain[name].append(flop)
print("scan flops: " + ", ".join(f"{name} {len(members)}" for name, members in by_domain.items()))

# Keep each synchronizer's second stage right behind its first
followers = {}
for flop in flops:
    if "stage1_q" not in flop.getName():
        continue
    loads = [iterm.getInst() for iterm in flop.findITerm("Q").getNet().getITerms()
             if iterm.isInputSignal() and iterm.getMTerm().getName() == "D"]
    if len(loads) != 1 or not loads[0].getMaster().getName().startswith("sg13g2_sdf"):
        print(f"{flop.getName()} drives no single second stage")
        sys.exit(1)
    followers[flop.getName()] = loads[0]
second_stages = {inst.getName() for inst in followers.values()}
print(f"{len(followers)} synchronizer pairs kept together")

# Order the flops of a domain along a serpentine through bands of the die
band = design.micronToDBU(40.0)


def serpentine(unit):
    x, y = unit[0].getLocation()
    row = y // band
    return (row, x if row % 2 == 0 else -x)


chains = []
for name, count in allocation:
    units = []
    for flop in by_domain[name]:
        if flop.getName() in second_stages:
            continue
        unit = [flop]
        if flop.getName() in followers:
            unit.append(followers[flop.getName()])
        units.append(unit)
    units.sort(key=serpentine)
    total = len(by_domain[name])
    length = math.ceil(total / count)
    if length > max_length:
        print(f"{name}: {total} flops need more than {count} chains of {max_length}")
        sys.exit(1)

    # Cut the order into chains of nearly equal length without splitting a pair
    chain = []
    for unit in units:
        if len(chain) + len(unit) > length:
            chains.append((name, chain))
            chain = []
        chain.extend(unit)
    chains.append((name, chain))
    while sum(1 for chain_domain, _ in chains if chain_domain == name) < count:
        chains.append((name, []))

if len(chains) > max_chains:
    print(f"{len(chains)} chains exceed {max_chains}")
    sys.exit(1)

# Stitch each chain from its add_data pad to its line_data pad
and_master = database.findMaster("sg13g2_and2_1")
mux_master = database.findMaster("sg13g2_mux2_1")
test_mode = pad_net("u_pad_test_mode", "p2c")
scan_enable = pad_net("u_pad_scan_en", "p2c")
core = block.getCoreArea()


def beside(pad_iterm):
    x, y = pad_iterm.getAvgXY()[1:]
    x = min(max(x, core.xMin()), core.xMax() - design.micronToDBU(10.0))
    y = min(max(y, core.yMin()), core.yMax() - design.micronToDBU(10.0))
    return x, y


report = open(f"{out}/reports/scan_chains.txt", "w")
for index, (name, chain) in enumerate(chains):
    if not chain:
        print(f"chain {index} ({name}) is empty")
        sys.exit(1)
    in_pad = block.findInst(f"g_pad_add_data\\[{index}\\].u_pad")
    out_pad = block.findInst(f"g_pad_line_data\\[{index}\\].u_pad")

    # Gate the scan input with test_mode so that no add-clock path reaches a chain in functional mode
    head = odb.dbInst_create(block, and_master, f"scan_in_gate_{index}")
    head.findITerm("A").connect(in_pad.findITerm("p2c").getNet())
    head.findITerm("B").connect(test_mode)
    scan_in = odb.dbNet_create(block, f"scan_in_{index}")
    head.findITerm("X").connect(scan_in)
    head.setLocation(*beside(in_pad.findITerm("p2c")))
    head.setPlacementStatus("PLACED")

    previous = scan_in
    for flop in chain:
        flop.findITerm("SCD").connect(previous)
        previous = flop.findITerm("Q").getNet()

    # Select the chain's tail onto the line_data pad while shifting, so that capture cycles
    # and test_mode alone leave the line outputs functional
    pad_input = out_pad.findITerm("c2p")
    functional = pad_input.getNet()
    tail = odb.dbInst_create(block, mux_master, f"scan_out_mux_{index}")
    tail.findITerm("A0").connect(functional)
    tail.findITerm("A1").connect(previous)
    tail.findITerm("S").connect(scan_enable)
    pad_input.disconnect()
    scan_out = odb.dbNet_create(block, f"scan_out_{index}")
    tail.findITerm("X").connect(scan_out)
    pad_input.connect(scan_out)
    tail.setLocation(*beside(pad_input))
    tail.setPlacementStatus("PLACED")

    first = chain[0].getName().replace("\\", "")
    last = chain[-1].getName().replace("\\", "")
    print(f"chain {index}: {name}, {len(chain)} flops, {first} ... {last}")
    report.write(f"{index}\t{name}\t{len(chain)}\t" + " ".join(flop.getName().replace("\\", "") for flop in chain) + "\n")
report.close()

design.writeDb(f"{out}/5_2_stitch.odb")
