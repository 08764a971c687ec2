# Strict antenna check of a GDS
#
# The kit's antenna deck counts a gate as protected when any diode shares its net, even one that
# only a higher metal joins, and the sign-off antenna check reads only the router's wires, whose
# SRAM abstract has no antenna values. This check runs the kit's deck with that credit taken
# away (the deck is copied into the build folder and edited there; the kit's file is not changed)
# and fails on any marker. With --make-fault it writes a small GDS with one gate on a large
# Metal1 plate and no diode, which the check must fail.
#
# Usage:
#   python3 scripts/antenna_strict.py GDS TOP OUT_DIR [--threads N]
#   python3 scripts/antenna_strict.py --make-fault FAULT_GDS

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
arguments = parser.parse_args()


def make_fault(path):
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
    layout.write(path)
    print(f"antenna_strict: fault GDS {path}, one 0.13 um2 gate on a 2,500 um2 Metal1 plate without a diode")


if arguments.make_fault:
    make_fault(arguments.make_fault)
    sys.exit(0)

if not (arguments.gds and arguments.top and arguments.out):
    parser.error("GDS, TOP and OUT_DIR are needed")

deck_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
with open(os.path.join(deck_dir, "antenna.drc")) as handle:
    deck = handle.read()

# Take away the credit of a diode that is not on the gate's own connection, as the closing notes
# of the sign-off tool describe, and point the deck at the kit's folder
edits = [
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
counts = {}
for item in root.find("items") if root.find("items") is not None else []:
    rule = item.findtext("category").strip("'")
    counts[rule] = counts.get(rule, 0) + 1
for rule in rules:
    print(f"{'FAIL' if counts.get(rule) else 'PASS'} {rule}: {counts.get(rule, 0)} markers")
total = sum(counts.values())
print(f"antenna_strict: {len(rules)} rules, {total} markers")
sys.exit(1 if total else 0)
