# Static IR drop map

import argparse
import csv
import math
import os
import re
import struct
import sys
import zlib

VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

parser = argparse.ArgumentParser()
parser.add_argument("netdir", nargs="?", default="build/signoff/homux/ir", help="folder with NET.voltage.csv and NET.log")
parser.add_argument("png", nargs="?", default="build/signoff/ir_map.png")
parser.add_argument("--nets", default="VDD,VSS")
parser.add_argument("--ground", default="VSS", help="nets whose drop is their rise above 0 V")
parser.add_argument("--supply", type=float, default=1.2, help="nominal supply, V")
parser.add_argument("--power-scale", type=float, default=1.25, help="power over the run's workload power")
parser.add_argument("--drop-limit", type=float, default=2.0, help="drop limit per rail, percent of the supply")
parser.add_argument("--die", type=float, default=2800.0, help="die edge, um")
parser.add_argument("--pixel", type=float, default=4.0, help="map resolution, um per pixel")
arguments = parser.parse_args()

nets = arguments.nets.split(",")
grounds = arguments.ground.split(",")
limit_volts = arguments.drop_limit / 100 * arguments.supply
failures = []


def fail(message):
    print(f"FAIL {message}")
    failures.append(message)


print(f"ir_map: {arguments.netdir}, nets {', '.join(nets)}, nominal supply {arguments.supply:.3f} V")
print(f"ir_map: static drop is linear in current, so each node's drop from the supply is scaled by {arguments.power_scale:g}")
print(f"ir_map: limit {arguments.drop_limit:g}% of the supply ({limit_volts * 1e3:.2f} mV) per rail")

# Read each rail's node voltages
size = math.ceil(arguments.die / arguments.pixel)
maps = {}
for net in nets:
    log_path = os.path.join(arguments.netdir, f"{net}.log")
    path = os.path.join(arguments.netdir, f"{net}.voltage.csv")

    # Read the rail's level and worst drop from the analysis log
    if not os.path.isfile(log_path):
        fail(f"{net}: {log_path} not found")
        continue
    with open(log_path) as handle:
        text = handle.read()
    supplies = re.findall(r"^Supply voltage\s*:\s*(\S+)\s*V\s*$", text, re.MULTILINE)
    drops = re.findall(r"^Worstcase IR drop\s*:\s*(\S+)\s*V\s*$", text, re.MULTILINE)
    if len(supplies) != 1 or len(drops) != 1:
        fail(f"{net}: {log_path} gives {len(supplies)} supply and {len(drops)} worst drop lines, not one each")
        continue
    ground = net in grounds
    level = 0.0 if ground else arguments.supply
    try:
        run_level = float(supplies[0])
        log_drop = float(drops[0])
    except ValueError:
        fail(f"{net}: {log_path} has a supply or drop that is not a number")
        continue
    if abs(run_level - level) > 1e-3 * arguments.supply:
        fail(f"{net}: the run held the rail at {run_level:.3f} V, not at {level:.3f} V")
        continue

    if not os.path.isfile(path):
        fail(f"{net}: {path} not found")
        continue
    pixels = [[None] * size for _ in range(size)]
    worst = None
    nodes = 0
    problems = 0
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != VOLTAGE_HEADER:
            fail(f"{net}: {path} has an unknown header {header}")
            continue
        for number, row in enumerate(reader, 2):
            try:
                if len(row) != len(VOLTAGE_HEADER):
                    raise ValueError(f"{len(row)} fields")
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
                if not all(math.isfinite(value) for value in (x, y, volts)):
                    raise ValueError("not a finite number")
                drop = volts - run_level if ground else run_level - volts
                if drop < -1e-6 or drop > arguments.supply:
                    raise ValueError(f"{volts} V lies outside the rail")
                if not (0 <= x <= arguments.die and 0 <= y <= arguments.die):
                    raise ValueError(f"({x}, {y}) lies outside the {arguments.die:g} um die")
            except ValueError as error:
                problems += 1
                if problems <= 5:
                    fail(f"{net}: {path}:{number}: line not read ({error}): {','.join(row)}")
                continue
            nodes += 1
            scaled = max(drop, 0.0) * arguments.power_scale
            column = min(int(x / arguments.pixel), size - 1)
            line = size - 1 - min(int(y / arguments.pixel), size - 1)
            if pixels[line][column] is None or scaled > pixels[line][column]:
                pixels[line][column] = scaled
            if worst is None or scaled > worst[0]:
                worst = (scaled, drop, row[0], row[1], row[2], x, y)
    if problems:
        fail(f"{net}: unread lines in {path}: {problems}")
        continue
    if worst is None:
        fail(f"{net}: {path} holds no node")
        continue

    # Judge the rail at the raised power, on the log's worst node if that lies off the pins
    scaled, drop, instance, terminal, layer, x, y = worst
    print(f"ir_map: {net}: {nodes} pin nodes, worst {drop * 1e3:.3f} mV at the run's power, {log_drop * 1e3:.3f} mV over every node in the log")
    where = f"at {instance}/{terminal} on {layer} ({x:.3f}, {y:.3f}) um"
    if drop - log_drop > 0.005 * drop:
        fail(f"{net}: a pin drops {drop * 1e3:.3f} mV, more than the log's worst of {log_drop * 1e3:.3f} mV, so the files are not of one run")
        continue
    if log_drop - drop > 0.005 * log_drop:
        scaled = log_drop * arguments.power_scale
        where = "at a grid node off the pins, from the log"
    percent = scaled / arguments.supply * 100
    message = (f"{net}: worst drop {scaled * 1e3:.3f} mV, {percent:.3f}% of {arguments.supply:.3f} V at"
               f" {arguments.power_scale:g} times the run's power, limit {arguments.drop_limit:g}%, {where}")
    if percent <= arguments.drop_limit:
        print(f"PASS {message}")
    else:
        fail(message)

    # Close the gaps between rows by giving each empty pixel its worst neighbour
    filled = [row[:] for row in pixels]
    for line in range(size):
        for column in range(size):
            if pixels[line][column] is None:
                around = [pixels[j][i] for j in range(max(line - 1, 0), min(line + 2, size))
                          for i in range(max(column - 1, 0), min(column + 2, size)) if pixels[j][i] is not None]
                if around:
                    filled[line][column] = max(around)
    maps[net] = (filled, scaled)

# Glyphs of a 5 x 7 font, one row per entry, high bit on the left
GLYPHS = {
    "0": (14, 17, 19, 21, 25, 17, 14), "1": (4, 12, 4, 4, 4, 4, 14), "2": (14, 17, 1, 2, 4, 8, 31),
    "3": (30, 1, 1, 14, 1, 1, 30), "4": (2, 6, 10, 18, 31, 2, 2), "5": (31, 16, 30, 1, 1, 17, 14),
    "6": (6, 8, 16, 30, 17, 17, 14), "7": (31, 1, 2, 4, 8, 8, 8), "8": (14, 17, 17, 14, 17, 17, 14),
    "9": (14, 17, 17, 15, 1, 2, 12), ".": (0, 0, 0, 0, 0, 12, 12), " ": (0, 0, 0, 0, 0, 0, 0),
    "%": (24, 25, 2, 4, 8, 19, 3), "m": (0, 0, 26, 21, 21, 17, 17), "x": (0, 0, 17, 10, 4, 10, 17),
    "V": (17, 17, 17, 17, 17, 10, 4), "D": (28, 18, 17, 17, 17, 18, 28), "S": (15, 16, 16, 14, 1, 1, 30),
}
SCALE = 2
BACKGROUND = (32, 32, 32)
EMPTY = (72, 72, 72)
TEXT = (230, 230, 230)
OVER = (255, 0, 255)
RAMP = [(0, 0, 160), (0, 160, 255), (0, 200, 0), (255, 230, 0), (230, 0, 0)]


def color(drop):
    if drop > limit_volts:
        return OVER
    position = max(drop, 0.0) / limit_volts * (len(RAMP) - 1)
    low = min(int(position), len(RAMP) - 2)
    fraction = position - low
    return tuple(round(a + (b - a) * fraction) for a, b in zip(RAMP[low], RAMP[low + 1]))


def draw_text(image, width, left, top, text):
    for character in text:
        rows = GLYPHS.get(character, GLYPHS[" "])
        for row, bits in enumerate(rows):
            for bit in range(5):
                if bits & (16 >> bit):
                    for dy in range(SCALE):
                        for dx in range(SCALE):
                            offset = ((top + row * SCALE + dy) * width + left + bit * SCALE + dx) * 3
                            image[offset:offset + 3] = bytes(TEXT)
        left += 6 * SCALE


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


# Draw one panel per rail with a shared color bar below
if len(maps) == len(nets):
    margin = 20
    title = 7 * SCALE + 12
    bar = 14
    width = len(maps) * (size + margin) + margin
    height = title + size + margin + bar + 7 * SCALE + 16
    image = bytearray(bytes(BACKGROUND) * (width * height))
    for panel, (net, (pixels, scaled)) in enumerate(maps.items()):
        left = margin + panel * (size + margin)
        draw_text(image, width, left, 6, f"{net} {scaled * 1e3:.2f} mV")
        for line in range(size):
            start = ((title + line) * width + left) * 3
            row = bytearray()
            for value in pixels[line]:
                row += bytes(EMPTY if value is None else color(value))
            image[start:start + size * 3] = row
    bar_top = title + size + margin
    bar_width = width - 2 * margin
    for column in range(bar_width):
        shade = bytes(color(limit_volts * column / (bar_width - 1)))
        for line in range(bar):
            offset = ((bar_top + line) * width + margin + column) * 3
            image[offset:offset + 3] = shade
    draw_text(image, width, margin, bar_top + bar + 6, "0")
    label = f"{limit_volts * 1e3:.1f} mV"
    draw_text(image, width, width - margin - len(label) * 6 * SCALE, bar_top + bar + 6, label)

    # Write the PNG with the standard library alone
    raw = b"".join(b"\x00" + bytes(image[line * width * 3:(line + 1) * width * 3]) for line in range(height))
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    os.makedirs(os.path.dirname(os.path.abspath(arguments.png)), exist_ok=True)
    with open(arguments.png, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
    print(f"ir_map: wrote {arguments.png}, {len(maps)} panels of {size} x {size} px at {arguments.pixel:g} um per px,"
          f" colors from 0 to {limit_volts * 1e3:.1f} mV, magenta above, gray where no node lies")
else:
    fail(f"no map written to {arguments.png}, because not every rail was read")

print(f"ir_map: {len(failures)} failures")
sys.exit(1 if failures else 0)
