# Synthesis cell count

import re
import sys

counts = {}
areas = {}
with open(sys.argv[1]) as stat:
    for line in stat:
        match = re.match(r"\s+(\d+)\s+(\S+)\s+(\\?\w+)\s*$", line)
        if match:
            name = match.group(3).lstrip("\\")
            counts[name] = int(match.group(1))
            areas[name] = 0.0 if match.group(2) == "-" else float(match.group(2))


def total(names):
    return sum(counts[name] for name in names), sum(areas[name] for name in names)


cells = [name for name in counts if name.startswith("sg13g2_") and not name.startswith("sg13g2_IOPad")]
buffers = [name for name in cells if re.match(r"sg13g2_(buf|tiehi|tielo)", name)]
flops = [name for name in cells if re.match(r"sg13g2_s?df", name)]
gates = [name for name in cells if name.startswith("sg13g2_slgcp")]
logic = [name for name in cells if name not in buffers]
pads = [name for name in counts if name.startswith("sg13g2_IOPad")]
macros = [name for name in counts if name.startswith("RM_")]

for label, names in [
    ("standard cells", cells),
    ("logic cells (no buffers or ties)", logic),
    ("flip-flops", flops),
    ("clock gates", gates),
    ("buffers and ties", buffers),
]:
    number, area = total(names)
    print(f"{label:34s} {number:7d} {area / 1e6:8.3f} mm2")
print(f"{'pads':34s} {total(pads)[0]:7d}")
print(f"{'SRAM macros':34s} {total(macros)[0]:7d}")
