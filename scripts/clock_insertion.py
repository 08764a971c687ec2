# Clock insertion delay check

import argparse
import os
import sys
import tempfile

from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("database", nargs="?", default=None)
parser.add_argument("--limit", type=float, default=3.5, help="insertion delay limit from each clock pad, ns")
parser.add_argument("--tx-limit", type=float, default=3.0, help="limit to the line launching flops, ns")
arguments = parser.parse_args()
database = arguments.database or "build/flow/final.odb"

tech = Tech()
design = Design(tech)


def tcl(command):
    return design.evalTclString(command)


# Load the slow corner alone, as sign-off does
tcl("source flow/settings.tcl")
tcl("foreach lib $slow_libs { read_liberty $lib }")
design.readDb(database)
tcl("read_sdc constraints/func.sdc")
tcl("set_propagated_clock [all_clocks]")
tcl("source $platform_dir/setRC.tcl")
print(f"clock_insertion: {database} at the slow corner")

# Extract a routed database, estimate a globally routed or placed one
block = design.getBlock()
routed = any(net.getWire() is not None for net in block.getNets() if net.getSigType() == "CLOCK")
if routed:
    spef = tempfile.NamedTemporaryFile(suffix=".spef", delete=False).name
    tcl("extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules")
    tcl(f"write_spef {spef}")
    tcl(f"read_spef {spef}")
    os.unlink(spef)
    print("clock_insertion: parasitics extracted from the routed wires")
elif tcl("grt::have_routes") == "1":
    tcl("estimate_parasitics -global_routing")
    print("clock_insertion: parasitics estimated from the global routes")
else:
    tcl("estimate_parasitics -placement")
    print("clock_insertion: parasitics estimated from placement")


def arrival(pin):
    pattern = pin.replace("[", "?").replace("]", "?")
    rise = tcl(f"get_property [get_pins {{{pattern}}}] arrival_max_rise")
    return float(rise) if rise not in ("", "INF", "-INF") else None


def clock_arrivals(clock):
    listing = tcl(
        "set lines {}\n"
        f"foreach pin [all_registers -clock_pins -clock {clock}] {{\n"
        "  lappend lines \"[get_full_name $pin] [get_property $pin arrival_max_rise]\"\n"
        "}\n"
        "join $lines \\n"
    )
    values = {}
    for line in listing.split("\n"):
        if line:
            name, value = line.rsplit(" ", 1)
            values[name] = None if value in ("", "INF", "-INF") else float(value)
    return values


failures = 0

# Insertion delay to every register clock pin of each clock
arrivals = {}
for clock in ["core_clk", "add_clk", "tx_clk"]:
    values = clock_arrivals(clock)
    untimed = [pin for pin, value in values.items() if value is None]
    timed = {pin: value for pin, value in values.items() if value is not None}
    arrivals.update(timed)
    worst = max(timed, key=timed.get)
    least = min(timed, key=timed.get)
    verdict = "PASS" if timed[worst] <= arguments.limit and not untimed else "FAIL"
    print(
        f"{verdict} {clock}: {len(timed)} clock pins, insertion {timed[least]:.3f} to {timed[worst]:.3f} ns"
        f" (limit {arguments.limit:.3f}), latest {worst}"
    )
    if untimed:
        print(f"FAIL {clock}: {len(untimed)} clock pins without an arrival, first {untimed[0]}")
    if verdict == "FAIL":
        failures += 1

# Line launching flops on the transmit tree
line_pins = {pin: value for pin, value in arrivals.items() if pin.startswith("u_core.u_line_out.")}
if not line_pins:
    print("FAIL tx_clk: no line launching flops found")
    failures += 1
else:
    worst = max(line_pins, key=line_pins.get)
    verdict = "PASS" if line_pins[worst] <= arguments.tx_limit else "FAIL"
    print(
        f"{verdict} tx_clk line launch: {len(line_pins)} flops, insertion up to {line_pins[worst]:.3f} ns"
        f" (limit {arguments.tx_limit:.3f}), latest {worst}"
    )
    if verdict == "FAIL":
        failures += 1

# Each SRAM read clock no later than the registers that capture its B_DOUT
for inst in sorted(block.getInsts(), key=lambda inst: inst.getName()):
    if not inst.getMaster().getName().startswith("RM_IHPSG13"):
        continue
    name = inst.getName().replace("\\", "")
    readers = set()
    for iterm in inst.getITerms():
        if not iterm.getMTerm().getName().startswith("B_DOUT") or iterm.getNet() is None:
            continue
        for load in iterm.getNet().getITerms():
            if load.getMTerm().getName() == "D":
                readers.add(load.getInst().getName().replace("\\", "") + "/CLK")
    reader_arrivals = [arrivals[pin] for pin in readers if pin in arrivals]
    if not reader_arrivals:
        print(f"FAIL {name}: no read register found on B_DOUT")
        failures += 1
        continue
    earliest = min(reader_arrivals)
    for pin_name in ["B_CLK", "A_BIST_CLK", "B_BIST_CLK"]:
        value = arrival(f"{name}/{pin_name}")
        if value is None or value > earliest:
            print(f"FAIL {name}/{pin_name} at {value} ns, after its earliest read register at {earliest:.3f} ns")
            failures += 1
    print(f"checked {name}: read clocks {arrival(name + '/B_CLK'):.3f} ns, {len(readers)} read registers from {earliest:.3f} ns")

print(f"clock_insertion: {failures} failures")
sys.exit(1 if failures else 0)
