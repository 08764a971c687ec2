# Strict antenna check of a GDS
#
# The kit's antenna deck counts a gate as protected, and holds it to the with-diode limit, when any
# diode shares its net, even one that only a higher metal joins; and the sign-off antenna check
# reads only the router's wires, whose view of an SRAM input leaves out the wiring inside the
# macro. This check runs the kit's deck with that credit taken away: a diode counts only from the
# metal that joins it to the gate, where it clears that layer's area, and every gate is held to the
# without-diode limit. The deck is copied into the build folder and edited there; the kit's file is
# not changed. The check fails on any marker.
#
# With --make-fault it writes a small GDS with a gate on a large Metal1 plate and no diode, and with
# --make-fault-diode the same gate with a diode that only Metal2 joins to the plate. The check must
# fail both; the kit's deck passes the second.
#
# Usage:
#   python3 scripts/antenna_strict.py GDS TOP OUT_DIR [--threads N]
#   python3 scripts/antenna_strict.py --make-fault FAULT_GDS
#   python3 scripts/antenna_strict.py --make-fault-diode FAULT_GDS

import argparse
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ET

parser = argparse.ArgumentParser()
parser.add_argument("gds", nargs="?")
parser.add_argument("top", nargs="?")
parser.add_argument("out", nargs="?")
parser.add_argument("--threads", type=int, default=3)
parser.add_argument("--make-fault", metavar="FAULT_GDS")
parser.add_argument("--make-fault-diode", metavar="FAULT_GDS")
arguments = parser.parse_args()


def make_fault(path, diode):
    import klayout.db as db

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_fault")

    def box(layer, x1, y1, x2, y2):
        top.shapes(layout.layer(layer, 0)).insert(db.Box(int(x1 * 1000), int(y1 * 1000), int(x2 * 1000), int(y2 * 1000)))

    # One gate: GatPoly across Activ, 0.13 um long and 1 um wide
    box(1, 0.0, 0.0, 1.0, 1.0)
    box(5, 0.435, -0.5, 0.565, 2.0)
    box(14, -0.5, -0.5, 1.5, 1.5)
    # Poly contact beyond the active area, under a Metal1 plate of 50 x 50 um
    box(5, 0.3, 1.5, 0.7, 2.0)
    box(6, 0.42, 1.67, 0.58, 1.83)
    box(8, 0.0, 1.5, 50.0, 51.5)
    if diode:
        # A p+ diode of 1 um2 at x = 60 um, its contact under a Metal1 pad of its own, and a Metal2
        # strap from a via on that pad to a via on the plate
        box(1, 60.0, 0.0, 61.0, 1.0)
        box(14, 59.5, -0.5, 61.5, 1.5)
        box(6, 60.42, 0.42, 60.58, 0.58)
        box(8, 60.0, 0.0, 61.0, 1.0)
        box(19, 60.4, 0.4, 60.6, 0.6)
        box(19, 49.4, 2.0, 49.6, 2.2)
        box(10, 49.3, 0.3, 49.7, 2.3)
        box(10, 49.3, 0.3, 60.7, 0.7)
    layout.write(path)
    what = "with a diode joined only by Metal2" if diode else "without a diode"
    print(f"antenna_strict: fault GDS {path}, one 0.13 um2 gate on a 2,500 um2 Metal1 plate {what}")


if arguments.make_fault or arguments.make_fault_diode:
    make_fault(arguments.make_fault or arguments.make_fault_diode, bool(arguments.make_fault_diode))
    sys.exit(0)

if not (arguments.gds and arguments.top and arguments.out):
    parser.error("GDS, TOP and OUT_DIR are needed")

deck_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
with open(os.path.join(deck_dir, "antenna.drc")) as handle:
    deck = handle.read()

# Hold every gate to the without-diode limit, let a diode clear only the layers at and above the
# metal that joins it, and point the deck at the kit's folder
edits = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    (r"\{ var =>", '{ "d" => diode, var =>'),
    (r"area\(#\{var\}\)", lambda m: "area(d) > 0.16 ? 0 : " + m.group(0)),
    (r"^ *script_dir = .*$", f"script_dir = '{deck_dir}'"),
]
for pattern, replacement in edits:
    deck, count = re.subn(pattern, replacement, deck, flags=re.M)
    if count == 0:
        print(f"FAIL antenna_strict: the kit's deck has no line matching {pattern}; the edit cannot be made")
        sys.exit(1)

# The deck opens its files relative to its own folder
arguments.gds = os.path.abspath(arguments.gds)
arguments.out = os.path.abspath(arguments.out)
os.makedirs(arguments.out, exist_ok=True)
strict = os.path.join(arguments.out, "strict.drc")
report = os.path.join(arguments.out, "antenna.lyrdb")
log = os.path.join(arguments.out, "antenna.log")
with open(strict, "w") as handle:
    handle.write(deck)
if os.path.exists(report):
    os.remove(report)

print(f"antenna_strict: {arguments.gds}, top {arguments.top}, {arguments.threads} threads, log {log}")
start = time.time()
with open(log, "w") as handle:
    result = subprocess.run(
        ["klayout", "-b", "-r", strict, "-rd", f"input={arguments.gds}", "-rd", f"topcell={arguments.top}",
         "-rd", f"threads={arguments.threads}", "-rd", f"report={report}"],
        stdout=handle, stderr=subprocess.STDOUT)
print(f"antenna_strict: deck finished in {time.time() - start:.0f} s with exit code {result.returncode}")
if result.returncode != 0 or not os.path.exists(report):
    print("FAIL antenna_strict: the deck did not finish or wrote no report")
    sys.exit(1)

root = ET.parse(report).getroot()
rules = [category.findtext("name") for category in root.find("categories")]
rules = [rule for rule in rules if rule and rule.startswith("Ant.")]
if not rules:
    print("FAIL antenna_strict: the report names no antenna rule")
    sys.exit(1)
# The cumulative metal ratio of an Ant.b marker, from the per-layer ratios that the deck stores
metal_ratios = {"Metal1": ["m1"], "Metal2": ["m1", "m2"], "Metal3": ["m1", "m2", "m3"],
                "Metal4": ["m1", "m2", "m3", "m4"], "Metal5": ["m1", "m2", "m3", "m4", "m5"],
                "TopMetal1": ["m1", "m2", "m3", "m4", "m5", "tm1"],
                "TopMetal2": ["m1", "m2", "m3", "m4", "m5", "tm1", "tm2"]}
counts = {}
listed = 0
for item in root.find("items") if root.find("items") is not None else []:
    rule = item.findtext("category").strip("'")
    counts[rule] = counts.get(rule, 0) + 1
    values = [value.text or "" for value in item.find("values")]
    where = next((value for value in values if value.startswith("polygon:")), "no polygon")
    where = where.replace("polygon: ", "gate ").split(";")[0] + ")"
    ratios = dict(re.findall(r"\[#(\w+)_ratio\] float: (\S+)", " ".join(values)))
    detail = ""
    if rule.startswith("Ant.b_") and rule[6:] in metal_ratios:
        detail = f", cumulative metal ratio {sum(float(ratios.get(name, 0)) for name in metal_ratios[rule[6:]]):.1f}"
    if listed < 40:
        print(f"marker {rule} in {item.findtext('cell')} at {where}{detail}")
        listed += 1
for rule in rules:
    print(f"{'FAIL' if counts.get(rule) else 'PASS'} {rule}: {counts.get(rule, 0)} markers")
total = sum(counts.values())
print(f"antenna_strict: {len(rules)} rules, {total} markers")
sys.exit(1 if total else 0)
