# Clock trunk rule check

import argparse
import sys

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("database", nargs="?", default="build/flow/final.odb")
parser.add_argument("--width-factor", type=float, default=2.0, help="trunk width over the layer's default")
parser.add_argument("--spacing-factor", type=float, default=2.0, help="trunk spacing over the layer's default")
parser.add_argument("--layers", default="Metal1,Metal2,Metal3,Metal4,Metal5")
parser.add_argument("--taper", type=float, default=2.0, help="longest default-width stub allowed at a pin, um")
arguments = parser.parse_args()

tech = Tech()
design = Design(tech)
design.readDb(arguments.database)
block = design.getBlock()
layers = arguments.layers.split(",")
print(f"check_trunks: {arguments.database}, width x{arguments.width_factor}, spacing x{arguments.spacing_factor}")

failures = 0
for pad_name in ["u_pad_core_clk", "u_pad_add_clk", "u_pad_tx_clk"]:
    net = block.findInst(pad_name).findITerm("p2c").getNet()
    loads = [iterm.getInst().getName() for iterm in net.getITerms() if iterm.isInputSignal()]
    print(f"{net.getName()}: from {pad_name} to {', '.join(loads)}")

    # Check the rule on the net against the layers' own width and spacing
    rule = net.getNonDefaultRule()
    if rule is None:
        print(f"FAIL {net.getName()}: no non-default rule")
        failures += 1
        continue
    widths = {}
    for name in layers:
        layer = block.getDataBase().getTech().findLayer(name)
        layer_rule = rule.getLayerRule(layer)
        if layer_rule is None:
            print(f"FAIL {net.getName()}: rule {rule.getName()} has no entry for {name}")
            failures += 1
            continue
        width = layer_rule.getWidth()
        spacing = layer_rule.getSpacing()
        widths[name] = width
        needed_width = round(arguments.width_factor * layer.getWidth())
        needed_spacing = round(arguments.spacing_factor * layer.getSpacing())
        verdict = "PASS" if width >= needed_width and spacing >= needed_spacing else "FAIL"
        print(
            f"{verdict} {net.getName()} {name}: rule {rule.getName()} width {width / 1000:.3f} um"
            f" (needs {needed_width / 1000:.3f}), spacing {spacing / 1000:.3f} um (needs {needed_spacing / 1000:.3f})"
        )
        if verdict == "FAIL":
            failures += 1

    # Check that the routed segments carry the rule's width
    wire = net.getWire()
    if wire is None:
        print(f"FAIL {net.getName()}: not routed")
        failures += 1
        continue
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    codes = odb.dbWireDecoder
    layer = None
    path_rule = None
    last = None
    length = 0
    narrow = 0
    narrow_runs = []
    stubs = []
    opcode = decoder.next()
    while opcode != codes.END_DECODE:
        if opcode in (codes.PATH, codes.JUNCTION, codes.SHORT, codes.VWIRE):
            layer = decoder.getLayer()
            path_rule = None
            last = None
        elif opcode == codes.RULE:
            path_rule = decoder.getRule().getNonDefaultRule()
        elif opcode in (codes.VIA, codes.TECH_VIA):
            layer = decoder.getLayer()
        elif opcode in (codes.POINT, codes.POINT_EXT):
            point = decoder.getPoint()[:2]
            if last is not None and layer is not None:
                run = abs(point[0] - last[0]) + abs(point[1] - last[1])
                if layer.getName() not in widths:
                    if run > 0:
                        print(f"FAIL {net.getName()}: {run / 1000:.1f} um on {layer.getName()}, outside the signal layers")
                        failures += 1
                else:
                    length += run
                    if path_rule is None or path_rule.getName() != rule.getName():
                        if run <= arguments.taper * 1000:
                            stubs.append(run)
                        else:
                            narrow += run
                            narrow_runs.append((layer.getName(), last, point))
            last = point
        opcode = decoder.next()
    # The router tapers to the default width over the last micron or two into a pin
    verdict = "PASS" if length > 0 and narrow == 0 else "FAIL"
    longest = max(stubs, default=0) / 1000
    print(
        f"{verdict} {net.getName()}: {length / 1000:.1f} um routed, {narrow / 1000:.1f} um narrower than the rule"
        f" beyond {len(stubs)} pin tapers of up to {longest:.2f} um"
    )
    for name, start, end in narrow_runs:
        print(
            f"  narrow {name} from ({start[0] / 1000:.2f}, {start[1] / 1000:.2f})"
            f" to ({end[0] / 1000:.2f}, {end[1] / 1000:.2f}) um"
        )
    if verdict == "FAIL":
        failures += 1

print(f"check_trunks: {failures} failures")
sys.exit(1 if failures else 0)
