# Add-side groups on a placed database
import re
import statistics
import struct
import sys
import zlib

from openroad import Design, Tech

source = sys.argv[1]
image = sys.argv[2] if len(sys.argv) > 2 else None
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
core = block.getCoreArea()
x0 = core.xMin() / 1000.0
y0 = core.yMin() / 1000.0
width = core.dx() / 1000.0
height = core.dy() / 1000.0


def index(pattern, name):
    found = re.search(pattern, name)
    return int(found.group(1)) if found else None


# Sort the add-side cells into groups by name
groups = {}
macros = []
for inst in block.getInsts():
    name = inst.getName()
    box = inst.getBBox()
    x = (box.xMin() + box.xMax()) / 2000.0 - x0
    y = (box.yMin() + box.yMax()) / 2000.0 - y0
    if inst.getMaster().isBlock():
        macros.append((box.xMin() / 1000.0 - x0, box.yMin() / 1000.0 - y0, box.xMax() / 1000.0 - x0, box.yMax() / 1000.0 - y0))
        continue
    if name.startswith("u_core.u_add_pointer.g_slot"):
        key = ("pointer_slot", index(r"g_slot\\?\[(\d+)", name))
    elif name.startswith("u_core.u_add_pointer."):
        key = ("pointer_shared", 0)
    elif name.startswith("u_core.u_es_write.g_slot"):
        key = ("write_slot", index(r"g_slot\\?\[(\d+)", name))
    elif name.startswith("u_core.u_es_write.g_row"):
        key = ("write_row", index(r"g_row\\?\[(\d+)", name))
    elif name.startswith("u_core.u_es_write."):
        key = ("write_shared", 0)
    elif name.startswith("u_core.u_add_capture."):
        key = ("capture", 0)
    elif name.startswith("u_core.g_lane") and ".u_es_lane." in name:
        key = ("lane", index(r"g_lane\\?\[(\d+)", name))
    else:
        continue
    groups.setdefault(key, []).append((x, y))


def half_perimeter(points):
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


def centre(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


# Report the slots' spread
for kind in ("pointer_slot", "write_slot"):
    spans = [half_perimeter(groups[(kind, s)]) for s in range(48) if (kind, s) in groups]
    print(f"{kind}: {len(spans)} slots, half-perimeter median {statistics.median(spans):.0f} um, max {max(spans):.0f} um")
distances = []
for s in range(48):
    a = centre(groups[("pointer_slot", s)])
    b = centre(groups[("write_slot", s)])
    distances.append(abs(a[0] - b[0]) + abs(a[1] - b[1]))
print(f"pointer slot to write slot centre: median {statistics.median(distances):.0f} um, max {max(distances):.0f} um")

# Report where each group lies
for key in sorted(groups):
    if key[0] in ("pointer_slot", "write_slot"):
        continue
    points = groups[key]
    xs = sorted(p[0] for p in points)
    ys = sorted(p[1] for p in points)
    cx, cy = centre(points)
    in_strip = sum(1 for p in points if p[0] < 150.0)
    print(f"{key[0]}[{key[1]}]: {len(points)} registers, centre ({cx:.0f}, {cy:.0f}), "
          f"x {xs[len(xs)//10]:.0f} to {xs[-1 - len(xs)//10]:.0f}, y {ys[len(ys)//10]:.0f} to {ys[-1 - len(ys)//10]:.0f} (10-90%), "
          f"{in_strip} in the west strip")

# Draw the groups
if image:
    scale = 0.4
    columns = int(width * scale) + 1
    rows = int(height * scale) + 1
    pixels = [[(255, 255, 255)] * columns for _ in range(rows)]

    def paint(x, y, colour, size=1):
        column = int(x * scale)
        row = rows - 1 - int(y * scale)
        for dy in range(-size, size + 1):
            for dx in range(-size, size + 1):
                if 0 <= row + dy < rows and 0 <= column + dx < columns:
                    pixels[row + dy][column + dx] = colour

    for left, bottom, right, top in macros:
        for y in range(int(bottom * scale), int(top * scale)):
            for x in range(int(left * scale), int(right * scale)):
                if 0 <= rows - 1 - y < rows and 0 <= x < columns:
                    pixels[rows - 1 - y][x] = (200, 200, 200)
    colours = {
        "pointer_slot": (0, 90, 255),
        "pointer_shared": (0, 200, 255),
        "write_slot": (230, 0, 0),
        "write_row": (0, 170, 0),
        "write_shared": (255, 140, 0),
        "capture": (150, 0, 200),
        "lane": (120, 120, 0),
    }
    for key, points in groups.items():
        for x, y in points:
            paint(x, y, colours[key[0]])

    # Draw the add clock tree from its pad, each net as straight lines from driver to loads
    def location(iterm):
        found, x, y = iterm.getAvgXY()
        return x / 1000.0 - x0, y / 1000.0 - y0

    def draw_line(a, b, colour):
        steps = int(max(abs(b[0] - a[0]), abs(b[1] - a[1])) * scale) + 1
        for step in range(steps + 1):
            paint(a[0] + (b[0] - a[0]) * step / steps, a[1] + (b[1] - a[1]) * step / steps, colour, 0)

    pending = [block.findInst("u_pad_add_clk").findITerm("p2c").getNet()]
    seen = set()
    tree_nets = 0
    while pending:
        net = pending.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        tree_nets += 1
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            continue
        start = location(drivers[0])
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                continue
            draw_line(start, location(iterm), (0, 0, 0))
            inst = iterm.getInst()
            if not re.match(r"sg13g2_(buf|inv|slgcp)_", inst.getMaster().getName()):
                continue
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    pending.append(output.getNet())
    print(f"image: add clock tree drawn, {tree_nets} nets")
    raw = b"".join(b"\x00" + bytes(v for pixel in line for v in pixel) for line in pixels)

    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)

    with open(image, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", columns, rows, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))
    print(f"image: {image}")
