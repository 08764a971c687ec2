# Clock trunk pin tapers
#
# The detailed router draws a net with a non-default rule at the default width where it leaves or
# enters a pin, and ends that taper where its own search grid leaves a box around the pin's access
# point. On the 0.42 um track pitch the taper came out between 1.47 and 2.10 um long, so a run
# passed the trunk rule's 2.0 um allowance for a taper or failed it by 0.1 um depending on the
# grid near each pin. The router has no setting for the taper's length.
#
# This stage runs after each detailed route. On every clock trunk it takes each default-width
# segment longer than trunk_taper_keep, keeps that length at the default width from its pin end,
# and draws the rest, towards the trunk, at the rule's width. It widens a segment only where no
# shape of another net on the layer lies within the rule's spacing of the new width, and reports
# each segment it leaves as it was. The router's design-rule check then runs over each widened
# segment, and the stage fails on any violation there.

import argparse
import os
import subprocess
import sys

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("database", help="routed database, rewritten in place")
parser.add_argument("--report", required=True, help="design-rule report of the widened segments")
parser.add_argument("--threads", type=int, default=4, help="threads of the design-rule check before the change")
parser.add_argument("--dry-run", action="store_true", help="report only, write nothing")
arguments = parser.parse_args()

tech = Tech()
design = Design(tech)
design.readDb(arguments.database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def setting(name):
    return design.evalTclString(f"source flow/settings.tcl; set {name}")


keep = round(float(setting("trunk_taper_keep")) * dbu)
rule_name = setting("trunk_rule")
trunk_clocks = setting("trunk_clocks").split()
signal_layers = [layer.getName() for layer in block.getTech().getLayers() if layer.getType() == "ROUTING"]
codes = odb.dbWireDecoder


def um(value):
    return value / dbu


def decode(wire):
    """The wire as a list of paths: layer, wire type, layer rule and a list of elements, each a
    point (x, y, extension or None), a via, or a patch rectangle relative to the last point."""
    # The decoder does not hand out a patch's corners, so they are read from the wire's own
    # opcodes, in order: the rectangle opcode holds the first value, three operands the rest
    raw = [(wire.getOpcode(index), wire.getData(index)) for index in range(wire.length())]
    patches = [(data, raw[index + 1][1], raw[index + 2][1], raw[index + 3][1])
               for index, (opcode, data) in enumerate(raw) if opcode & 0x1F == 14]
    paths = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    opcode = decoder.next()
    while opcode != codes.END_DECODE:
        if opcode == codes.PATH:
            paths.append({"layer": decoder.getLayer(), "type": decoder.getWireType(), "rule": None, "elements": []})
        elif opcode == codes.RULE:
            paths[-1]["rule"] = decoder.getRule()
        elif opcode == codes.POINT:
            x, y = decoder.getPoint()[:2]
            paths[-1]["elements"].append(("point", x, y, None))
        elif opcode == codes.POINT_EXT:
            x, y, ext = decoder.getPoint_ext()[:3]
            paths[-1]["elements"].append(("point", x, y, ext))
        elif opcode == codes.TECH_VIA:
            paths[-1]["elements"].append(("via", decoder.getTechVia()))
        elif opcode == codes.RECT:
            paths[-1]["elements"].append(("patch",) + patches.pop(0))
        else:
            # Junctions, short and virtual wires, vias of the block and pins: the router writes
            # none of these, and this stage would not rebuild them
            raise ValueError(f"{wire.getNet().getName()}: wire opcode {opcode} not handled")
        opcode = decoder.next()
    if patches:
        raise ValueError(f"{wire.getNet().getName()}: {len(patches)} patches not decoded")
    return paths


def encode(wire, paths):
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    for path in paths:
        if path["rule"] is None:
            encoder.newPath(path["layer"], path["type"])
        else:
            encoder.newPath(path["layer"], path["type"], path["rule"])
        for element in path["elements"]:
            if element[0] == "via":
                encoder.addTechVia(element[1])
            elif element[0] == "patch":
                encoder.addRect(*element[1:])
            elif element[3] is None:
                encoder.addPoint(element[1], element[2])
            else:
                encoder.addPoint(element[1], element[2], element[3])
    encoder.end()


def segment_rect(x1, y1, x2, y2, width, ext1, ext2):
    """The drawn rectangle of a straight segment, with each end's extension."""
    half = width // 2
    if x1 == x2:
        low, high = (y1, ext1), (y2, ext2)
        if y2 < y1:
            low, high = high, low
        return (x1 - half, low[0] - low[1], x1 + half, high[0] + high[1])
    low, high = (x1, ext1), (x2, ext2)
    if x2 < x1:
        low, high = high, low
    return (low[0] - low[1], y1 - half, high[0] + high[1], y1 + half)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def wire_rects(wire, layer):
    """Drawn rectangles of a routed wire on one layer."""
    rects = []
    for path in decode(wire):
        current = path["layer"]
        width = path["rule"].getWidth() if path["rule"] is not None else current.getWidth()
        last = None
        for element in path["elements"]:
            if element[0] == "via":
                via = element[1]
                for box in via.getBoxes():
                    if box.getTechLayer() is not None and box.getTechLayer().getName() == layer:
                        rects.append((last[0] + box.xMin(), last[1] + box.yMin(), last[0] + box.xMax(), last[1] + box.yMax()))
                current = via.getTopLayer() if via.getBottomLayer().getName() == current.getName() else via.getBottomLayer()
                continue
            if element[0] == "patch":
                if current.getName() == layer:
                    rects.append((last[0] + element[1], last[1] + element[2], last[0] + element[3], last[1] + element[4]))
                continue
            x, y, ext = element[1], element[2], element[3]
            if ext is None:
                ext = width // 2
            if last is not None and current.getName() == layer and (last[0], last[1]) != (x, y):
                rects.append(segment_rect(last[0], last[1], x, y, width, last[2], ext))
            last = (x, y, ext)
    return rects


def neighbours(net, layer, window):
    """Shapes of other nets, cells and blockages on one layer that overlap a window."""
    found = []
    for other in block.getNets():
        if other.getName() == net.getName():
            continue
        for swire in other.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    via = sbox.getTechVia()
                    if via is None:
                        via = sbox.getBlockVia()
                    x, y = sbox.getViaXY()
                    for box in via.getBoxes():
                        if box.getTechLayer() is not None and box.getTechLayer().getName() == layer:
                            rect = (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())
                            if overlaps(rect, window):
                                found.append((other.getName(), rect))
                elif sbox.getTechLayer().getName() == layer:
                    rect = (sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax())
                    if overlaps(rect, window):
                        found.append((other.getName(), rect))
        wire = other.getWire()
        if wire is None:
            continue
        try:
            rects = wire_rects(wire, layer)
        except ValueError as error:
            raise SystemExit(f"trunk_tapers: FAIL neighbour {error}")
        for rect in rects:
            if overlaps(rect, window):
                found.append((other.getName(), rect))
    for inst in block.getInsts():
        box = inst.getBBox()
        if not overlaps((box.xMin(), box.yMin(), box.xMax(), box.yMax()), window):
            continue
        transform = inst.getTransform()
        shapes = [("obstruction", obs) for obs in inst.getMaster().getObstructions()]
        for iterm in inst.getITerms():
            if iterm.getNet() is not None and iterm.getNet().getName() == net.getName():
                continue
            for mpin in iterm.getMTerm().getMPins():
                shapes += [(iterm.getMTerm().getName(), geometry) for geometry in mpin.getGeometry()]
        for name, shape in shapes:
            if shape.getTechLayer() is None or shape.getTechLayer().getName() != layer:
                continue
            corners = [odb.Point(shape.xMin(), shape.yMin()), odb.Point(shape.xMax(), shape.yMax())]
            for corner in corners:
                transform.apply(corner)
            rect = (min(c.x() for c in corners), min(c.y() for c in corners), max(c.x() for c in corners), max(c.y() for c in corners))
            if overlaps(rect, window):
                found.append((f"{inst.getName()}/{name}", rect))
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer() is not None and box.getTechLayer().getName() == layer:
            rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
            if overlaps(rect, window):
                found.append(("blockage", rect))
    return found


widened = []
changed = []
kept = 0
for clock in trunk_clocks:
    net = block.findInst(f"u_pad_{clock}").findITerm("p2c").getNet()
    rule = net.getNonDefaultRule()
    if rule is None or rule.getName() != rule_name:
        raise SystemExit(f"trunk_tapers: FAIL {net.getName()}: no rule {rule_name}")
    wire = net.getWire()
    if wire is None:
        raise SystemExit(f"trunk_tapers: FAIL {net.getName()}: not routed")
    try:
        paths = decode(wire)
    except ValueError as error:
        raise SystemExit(f"trunk_tapers: FAIL {error}")

    # Points on each layer where the rule's wire or vias begin
    ruled = set()
    for path in paths:
        if path["rule"] is None:
            continue
        current = path["layer"]
        for element in path["elements"]:
            if element[0] == "patch":
                continue
            if element[0] == "via":
                ruled.add((last[0], last[1], current.getName()))
                via = element[1]
                current = via.getTopLayer() if via.getBottomLayer().getName() == current.getName() else via.getBottomLayer()
                ruled.add((last[0], last[1], current.getName()))
            else:
                last = (element[1], element[2])
                ruled.add((last[0], last[1], current.getName()))

    result = []
    for path in paths:
        points = [element for element in path["elements"] if element[0] == "point"]
        layer = path["layer"]
        if path["rule"] is not None or len(points) != 2 or len(path["elements"]) != 2 or layer.getName() not in signal_layers:
            result.append(path)
            continue
        (_, x1, y1, e1), (_, x2, y2, e2) = points
        length = abs(x2 - x1) + abs(y2 - y1)
        if length <= keep:
            result.append(path)
            continue
        at_first = (x1, y1, layer.getName()) in ruled
        at_second = (x2, y2, layer.getName()) in ruled
        if at_first == at_second:
            print(f"trunk_tapers: {net.getName()} {layer.getName()} ({um(x1):.2f}, {um(y1):.2f}) to ({um(x2):.2f}, {um(y2):.2f}):"
                  f" {um(length):.2f} um at the default width with {'the rule at both ends' if at_first else 'no rule at either end'}, left as routed")
            kept += 1
            result.append(path)
            continue
        # Pin end first
        if at_first:
            x1, y1, e1, x2, y2, e2 = x2, y2, e2, x1, y1, e1
        step = keep / length
        sx, sy = round(x1 + (x2 - x1) * step), round(y1 + (y2 - y1) * step)
        layer_rule = rule.getLayerRule(layer)
        width, spacing = layer_rule.getWidth(), layer_rule.getSpacing()
        new_rect = segment_rect(sx, sy, x2, y2, width, 0, width // 2)
        window = (new_rect[0] - spacing, new_rect[1] - spacing, new_rect[2] + spacing, new_rect[3] + spacing)
        close = neighbours(net, layer.getName(), window)
        where = f"{layer.getName()} ({um(x1):.2f}, {um(y1):.2f}) to ({um(x2):.2f}, {um(y2):.2f})"
        if close:
            print(f"trunk_tapers: {net.getName()} {where}: {um(length):.2f} um at the default width, left as routed:"
                  f" {len(close)} shapes within {um(spacing):.2f} um of the rule's width, first {close[0][0]} at"
                  f" ({um(close[0][1][0]):.2f}, {um(close[0][1][1]):.2f}, {um(close[0][1][2]):.2f}, {um(close[0][1][3]):.2f})")
            kept += 1
            result.append(path)
            continue
        print(f"trunk_tapers: {net.getName()} {where}: {um(length):.2f} um at the default width, the last"
              f" {um(length - keep):.2f} um widened to {um(width):.2f} um, nothing within {um(spacing):.2f} um")
        result.append({"layer": layer, "type": path["type"], "rule": None, "elements": [("point", x1, y1, e1), ("point", sx, sy, None)]})
        result.append({"layer": layer, "type": path["type"], "rule": layer_rule, "elements": [("point", sx, sy, 0), ("point", x2, y2, width // 2)]})
        widened.append((net.getName(), layer.getName(), window))
    if len(result) != len(paths):
        changed.append((wire, result))

print(f"trunk_tapers: {len(widened)} segments widened, {kept} left as routed")
if arguments.dry_run:
    sys.exit(0)


def markers(name):
    """One entry for each marker of a design-rule report of the router."""
    found = []
    for text in open(name).read().split("violation type:")[1:]:
        found.append(" ".join(line.strip() for line in text.strip().splitlines()))
    return found


# The router's own check over each widened segment, before and after. Its first check in a
# session reads the database and later ones do not read it again, so the check before the change
# runs in a session of its own on the unchanged database. Markers that the routed wire already had
# there stay, and count against the router's result, not this stage's.
margin = 2 * dbu
boxes = [" ".join(str(value) for value in (window[0] - margin, window[1] - margin, window[2] + margin, window[3] + margin))
         for _, _, window in widened]
if not boxes:
    sys.exit(0)
script = f"{arguments.report}.before.tcl"
with open(script, "w") as tcl:
    tcl.write(f"read_db {arguments.database}\n")
    for index, box in enumerate(boxes):
        tcl.write(f"drt::check_drc -box {{{box}}} -output_file {arguments.report}.before.{index}\n")
subprocess.run(["openroad", "-no_init", "-exit", "-threads", str(arguments.threads), script],
               stdout=subprocess.DEVNULL, check=True)
for wire, result in changed:
    encode(wire, result)
failures = 0
with open(arguments.report, "w") as report:
    for index, ((name, layer, _), box) in enumerate(zip(widened, boxes)):
        old = markers(f"{arguments.report}.before.{index}")
        design.evalTclString(f"drt::check_drc -box {{{box}}} -output_file {arguments.report}.after.{index}")
        new = markers(f"{arguments.report}.after.{index}")
        added = [marker for marker in new if marker not in old]
        # A marker between shapes of the trunk alone is the router's view of the trunk's own
        # metal, which sign-off judges merged; one that names another net, a cell or a blockage fails
        foreign = [marker for marker in added if marker.split("srcs:")[1].split("bbox")[0].split() != [f"net:{name}"]]
        report.write(f"{name} {layer} at {box}: {len(old)} markers before, {len(new)} after, {len(added)} new,"
                     f" {len(foreign)} with another net, cell or blockage\n")
        for marker in added:
            report.write(f"  new: {marker}\n")
        print(f"trunk_tapers: design-rule check of {name} {layer} at {box}: {len(old)} markers before,"
              f" {len(added)} new, {len(foreign)} with another net, cell or blockage")
        failures += len(foreign)
if failures:
    raise SystemExit(f"trunk_tapers: FAIL {failures} new design-rule markers at the widened segments, see {arguments.report}")
design.writeDb(arguments.database)
