# Activ, GatPoly and metal fill

import sys
import time
from bisect import bisect_right

import pya

started = time.time()


def progress(message):
    print(f"fill: {message} ({time.time() - started:.0f} s)", flush=True)


def fail(message):
    print(f"fill: ERROR {message}", flush=True)
    sys.exit(1)


source = globals().get("source")
target = globals().get("target")
if not source or not target:
    fail("give -rd source=GDS -rd target=GDS")

# Kit layers
ACTIV = 1
GATPOLY = 5
EDGE_SEAL = 39
MASK = 20
FILLER = 22
NOFILL = 23
FRONT_END = {1, 5, 6, 7, 14, 26, 28, 31, 32, 44, 46}
WIRING = {8, 10, 19, 29, 30, 49, 50, 66, 67, 125, 126, 133, 134}

# Fill cell, from the kit's filler: a 3.4 um Activ square crossed by a 5.0 x 1.4 um GatPoly
# bar, on a 5 um lattice whose columns are staggered by 2.5 um. The bar overhangs the square
# by 0.8 um on each side, above the 0.18 um end cap that GFil.j requires where the two overlap.
ACTIV_BOX = pya.DBox(0.8, 0.0, 4.2, 3.4)
GATPOLY_BOX = pya.DBox(0.0, 1.0, 5.0, 2.4)
FOOTPRINT = pya.DBox(0.0, 0.0, 5.0, 3.4)
ROW_STEP = pya.DVector(5.0, 2.5)
COLUMN_STEP = pya.DVector(0.0, 5.0)

# Spacings. Every cell is kept out as its whole box, because sign-off allows no device layer
# over a cell. 1.5 um is the largest front-end spacing of either fill (AFil.i), and 4.9 um
# is the Activ spacing to the seal ring (Seal.b).
CELL_SPACING = 1.5
SEAL_SPACING = 4.9

# Read
layout = pya.Layout()
layout.read(source)
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{source} has {len(tops)} top cells, expected one")
top = tops[0]
dbu = layout.dbu
die = top.bbox()
die_area = die.area() * dbu * dbu
progress(f"read {source}, top cell {top.name}, {die.width() * dbu:.0f} x {die.height() * dbu:.0f} um")


def layers_on(numbers, datatypes=None):
    found = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer in numbers and (datatypes is None or info.datatype in datatypes):
            found.append(index)
    return found


# Find the seal ring
seal = pya.Region()
for index in layers_on({EDGE_SEAL}, {0}):
    seal += pya.Region(top.begin_shapes_rec(index))
openings = seal.merged().holes()
if openings.count() != 1:
    fail(f"found {openings.count()} seal ring openings, expected one; add the seal ring first")
inside = openings.sized(-round(SEAL_SPACING / dbu))
progress(f"seal ring opening {openings.bbox().width() * dbu:.1f} um wide")

# Measure before fill, with drawn, mask and filler shapes as the density rules count them
store = pya.DeepShapeStore()
store.threads = 4


def covered_area(number, datatypes):
    region = pya.Region()
    for index in layers_on({number}, datatypes):
        region += pya.Region(top.begin_shapes_rec(index), store)
    return region.area() * dbu * dbu


activ_before = covered_area(ACTIV, {0, MASK, FILLER})
gatpoly_before = covered_area(GATPOLY, {0, FILLER})
progress(f"before fill: Activ {100 * activ_before / die_area:.2f}%, "
         f"GatPoly {100 * gatpoly_before / die_area:.2f}% of the die")

# Sort the cells placed in the top cell
seal_layers = set(layers_on({EDGE_SEAL}))
kinds = {}


def kind_of(cell):
    if cell.cell_index() not in kinds:
        used = [index for index in layout.layer_indexes() if not cell.bbox(index).empty()]
        if seal_layers.intersection(used):
            kinds[cell.cell_index()] = "seal"
        elif all(layout.get_info(index).layer in WIRING for index in used):
            kinds[cell.cell_index()] = "wiring"
        else:
            kinds[cell.cell_index()] = "device"
    return kinds[cell.cell_index()]


# Block every device cell
blocked = pya.Region()
device_count = 0
for instance in top.each_inst():
    if kind_of(instance.cell) == "device":
        blocked.insert(instance.bbox())
        device_count += 1
progress(f"{device_count} cell instances keep the fill out")

# Block front-end shapes of the top cell and the kit's no-fill layers
for index in layers_on(FRONT_END):
    blocked.insert(top.shapes(index))
for index in layers_on({ACTIV, GATPOLY}, {NOFILL}):
    blocked += pya.Region(top.begin_shapes_rec(index))

# Free area
free = inside - blocked.merged().sized(round(CELL_SPACING / dbu))
progress(f"{free.area() * dbu * dbu / 1e6:.3f} mm2 free for fill in {free.count()} polygons")

# Fill on one lattice from the die origin, so that every site keeps the pattern's spacing
fill_cell = layout.create_cell("homux_feol_fill")
activ_layer = layout.layer(ACTIV, FILLER)
gatpoly_layer = layout.layer(GATPOLY, FILLER)
fill_cell.shapes(activ_layer).insert(ACTIV_BOX)
fill_cell.shapes(gatpoly_layer).insert(GATPOLY_BOX)
top.fill_region(free, fill_cell.cell_index(), FOOTPRINT.to_itype(dbu),
                ROW_STEP.to_itype(dbu), COLUMN_STEP.to_itype(dbu), die.p1)

# Flatten the fill into the top cell, so that the GDS holds no cell that the database lacks.
# fill_region places regular arrays, so every member of each is taken.
sites = []
for instance in top.each_inst():
    if instance.cell_index == fill_cell.cell_index():
        sites.extend(transform.disp for transform in instance.cell_inst.each_trans())
if not sites:
    fail("no fill site fits in the free area")
activ_box = ACTIV_BOX.to_itype(dbu)
gatpoly_box = GATPOLY_BOX.to_itype(dbu)
for offset in sites:
    top.shapes(activ_layer).insert(activ_box.moved(offset))
    top.shapes(gatpoly_layer).insert(gatpoly_box.moved(offset))
layout.delete_cell(fill_cell.cell_index())
progress(f"{len(sites)} fill sites placed")

# Report the result. The fill keeps clear of every other shape, so its area simply adds.
activ_after = activ_before + len(sites) * ACTIV_BOX.area()
gatpoly_after = gatpoly_before + len(sites) * GATPOLY_BOX.area()
progress(f"after fill: Activ {100 * activ_after / die_area:.2f}%, "
         f"GatPoly {100 * gatpoly_after / die_area:.2f}% of the die")

# Metal1 layers
METAL1 = 8
VIA1 = 19
TRANS = 26
NO_METAL_FILL = 160
PIN = 2
SLIT = 24
CELL_BOUNDARY = (189, 4)
FILL_CELL_PREFIX = "sg13g2_fill_"

# Metal1 fill rules (M1Fil.b and c, d, a1 and a2)
METAL1_SPACING = 0.42
TRANS_SPACING = 1.0
BAR_MIN = 1.0
BAR_MAX = 5.0
GRID = 0.005

# Plain fill cells take about half of the rows and carry Metal1 only in their rails, so the core
# windows fall below the Metal1 density minimum (M1Fil.h). Bars go between the rails of each run
# of abutting fill cells, on the fill datatype in the top cell, so that the kit's metal fill that
# runs next keeps its spacing to them.
progress("Metal1 fill in the fill cells")
metal1_spacing = round(METAL1_SPACING / dbu)
grid = round(GRID / dbu)
shortest = round(BAR_MIN / dbu)
longest = round(BAR_MAX / dbu)
metal1_before = covered_area(METAL1, {0, FILLER})

# Find the band between the rails of each fill cell
boundary_layer = layout.find_layer(*CELL_BOUNDARY)
if boundary_layer is None:
    fail("the GDS has no cell boundary layer 189/4")
bands = {}
for cell in layout.each_cell():
    if not cell.name.startswith(FILL_CELL_PREFIX):
        continue
    rails = pya.Region()
    for index in layers_on({METAL1}, {0, PIN}):
        rails += pya.Region(cell.begin_shapes_rec(index))
    band = pya.Region(cell.bbox(boundary_layer)) - rails.sized(metal1_spacing)
    if band.count() != 1 or not band.is_box():
        fail(f"{cell.name} has no single clear band between its rails")
    if not shortest <= band.bbox().height() <= longest:
        fail(f"{cell.name} band is {band.bbox().height() * dbu:.3f} um high, outside the bar sizes")
    bands[cell.cell_index()] = band.bbox()
if not bands:
    fail(f"no {FILL_CELL_PREFIX}* cells in the GDS")

# Join abutting fill cells into runs
rows = {}
fill_cells = 0
for instance in top.each_inst():
    band = bands.get(instance.cell_index)
    if band is None:
        continue
    for transform in instance.cell_inst.each_cplx_trans():
        box = band.transformed(transform)
        rows.setdefault((box.bottom, box.top), []).append((box.left, box.right))
        fill_cells += 1
runs = []
for (bottom, upper), spans in rows.items():
    spans.sort()
    left, right = spans[0]
    for next_left, next_right in spans[1:]:
        if next_left > right:
            runs.append(pya.Box(left, bottom, right, upper))
            left = next_left
        right = max(right, next_right)
    runs.append(pya.Box(left, bottom, right, upper))
strips = pya.Region(runs)
progress(f"{fill_cells} fill cells make {len(runs)} runs")

# Collect the obstacles inside the runs, grown by their spacing
search = strips.sized(round(TRANS_SPACING / dbu))


def obstacles(numbers, datatypes, spacing):
    grown = strips.sized(spacing)
    found = pya.Region()
    for index in layers_on(numbers, datatypes):
        shapes = top.begin_shapes_rec(index)
        shapes.region = search
        nearby = pya.Region(shapes)
        nearby.merged_semantics = False
        found += (nearby & grown).sized(spacing) & strips
    return found


metal1_pieces = obstacles({METAL1}, {0, FILLER}, metal1_spacing)
via1_pieces = obstacles({VIA1}, {0}, metal1_spacing)
trans_pieces = obstacles({TRANS}, {0}, round(TRANS_SPACING / dbu))
nofill_pieces = obstacles({METAL1}, {NOFILL, SLIT}, 0) + obstacles({NO_METAL_FILL}, {0}, 0)
outside_pieces = strips - openings
progress(f"obstacles in the runs: {metal1_pieces.count()} from Metal1, {via1_pieces.count()} "
         f"from Via1, {trans_pieces.count()} from TRANS, {nofill_pieces.count()} from no-fill "
         f"layers, {outside_pieces.count()} outside the seal ring")
pieces = metal1_pieces + via1_pieces + trans_pieces + nofill_pieces + outside_pieces

# Block the whole band height over each obstacle, so that every bar is a plain rectangle
runs_in_row = {}
for number, run in enumerate(runs):
    runs_in_row.setdefault(run.bottom, []).append((run.left, number))
for lefts in runs_in_row.values():
    lefts.sort()
row_bottoms = sorted(runs_in_row)
blocked_spans = [[] for run in runs]
for polygon in pieces.each():
    box = polygon.bbox()
    row = row_bottoms[max(bisect_right(row_bottoms, box.bottom) - 1, 0)]
    lefts = runs_in_row[row]
    number = lefts[max(bisect_right(lefts, (box.left, len(runs))) - 1, 0)][1]
    if not box.inside(runs[number]):
        fail(f"obstacle {box} lies in no run")
    blocked_spans[number].append((box.left, box.right))


# Cut a free span into bars of equal length on the grid
def cut(left, right, bottom, upper):
    left = -(-left // grid) * grid
    right = right // grid * grid
    length = right - left
    if length < shortest:
        return []
    count = -(-(length + metal1_spacing) // (longest + metal1_spacing))
    size = (length - (count - 1) * metal1_spacing) // count // grid * grid
    pitch = size + metal1_spacing
    return [pya.Box(left + i * pitch, bottom, left + i * pitch + size, upper) for i in range(count)]


# Place the bars
bars = []
for run, spans in zip(runs, blocked_spans):
    bottom = -(-run.bottom // grid) * grid
    upper = run.top // grid * grid
    start = run.left
    for left, right in sorted(spans) + [(run.right, run.right)]:
        bars.extend(cut(start, left, bottom, upper))
        start = max(start, right)
if not bars:
    fail("no Metal1 bar fits in the fill cells")
metal1_fill_layer = layout.layer(METAL1, FILLER)
for bar in bars:
    top.shapes(metal1_fill_layer).insert(bar)
bar_area = sum(bar.area() for bar in bars) * dbu * dbu
progress(f"{len(bars)} Metal1 bars placed, {bar_area / 1e6:.3f} mm2")

# Report the Metal1 density. The bars keep clear of all other Metal1, so their area adds.
progress(f"after fill: Metal1 {100 * (metal1_before + bar_area) / die_area:.2f}% of the die, "
         f"{100 * metal1_before / die_area:.2f}% before")

# Metal2 to Metal5 layers, with the vias below and above, and whether their wires run vertically
TOP_VIA1 = 125
METALS = [
    ("Metal2", 10, (19, 29), True),
    ("Metal3", 30, (29, 49), False),
    ("Metal4", 50, (49, 66), True),
    ("Metal5", 67, (66, TOP_VIA1), False),
]

# Metal fill bands and tiles. The target of 35% is 10 points above the window minimum (MnFil.h) and
# keeps the whole die well under the global maximum of 60% (Mn.k).
BAND = 2.0
TILE = 100.0
TARGET = 0.35

# The kit's metal filler places squares on fixed lattices of 2.5 to 6 um pitch, which seldom line up
# with the gaps between routed wires, so the windows over the rows fall below the density minimum.
# Bars go into those gaps first, in bands across the wires, up to the target in each tile. The fill
# rules for Metal2 to Metal5 are those of Metal1, so the bars are cut alike.
progress("Metal2 to Metal5 fill over the rows")
band = round(BAND / dbu)
tile = round(TILE / dbu)
trans_spacing = round(TRANS_SPACING / dbu)

# Find the rows, as the outlines of every cell one row high
heights = {layout.cell(index).bbox(boundary_layer).height() for index in bands}
if len(heights) != 1:
    fail(f"fill cells of {len(heights)} heights, expected one")
row_height = heights.pop()
rows = pya.Region()
for instance in top.each_inst():
    outline = instance.cell.bbox(boundary_layer)
    if outline.empty() or outline.height() != row_height:
        continue
    for transform in instance.cell_inst.each_cplx_trans():
        rows.insert(outline.transformed(transform))
rows = rows.merged() & openings
if rows.is_empty():
    fail("found no rows")
rows_area = rows.area() * dbu * dbu
rows_box = rows.bbox()
tiles = [pya.Box(x, y, x + tile, y + tile)
         for x in range(rows_box.left // grid * grid, rows_box.right, tile)
         for y in range(rows_box.bottom // grid * grid, rows_box.top, tile)]
progress(f"rows cover {rows_area / 1e6:.3f} mm2 in {len(tiles)} tiles of {TILE:.0f} um")


def shapes_in(box, numbers, datatypes):
    found = pya.Region()
    for index in layers_on(numbers, datatypes):
        shapes = top.begin_shapes_rec(index)
        shapes.region = box
        found += pya.Region(shapes)
    return found


# Cut horizontal bands into bars, in two sets of alternate bands, so that a blocked piece grown
# over its whole band never reaches the next band of its set. The sizing mode must be given,
# because sized(0, band) is taken as a size of 0 in mode band.
def bars_in_bands(free):
    extent = free.bbox()
    pitch = band + metal1_spacing
    bottom = extent.bottom // grid * grid
    count = (extent.top - bottom) // pitch + 1
    bars = []
    for phase in (0, 1):
        strips = pya.Region([pya.Box(extent.left, bottom + k * pitch, extent.right,
                                     bottom + k * pitch + band) for k in range(phase, count, 2)])
        blocked = (strips - free).extents().sized(0, band, 2) & strips
        for polygon in (strips - blocked).each():
            run = polygon.bbox()
            bars.extend(cut(run.left, run.right, run.bottom, run.top))
    return bars


# Turn the free space for vertical bands, so that they need no code of their own
turn = pya.Trans(pya.Trans.R90)


def band_bars(free, horizontal):
    if horizontal:
        return bars_in_bands(free)
    back = turn.inverted()
    return [bar.transformed(back) for bar in bars_in_bands(free.transformed(turn))]


# Fill each layer tile by tile
for name, metal, vias, vertical in METALS:
    fill_layer = layout.layer(metal, FILLER)
    metal_area = fill_area = 0
    bar_count = short_tiles = 0
    for box in tiles:
        area = rows & pya.Region(box)
        if area.is_empty():
            continue
        present = (shapes_in(box, {metal}, {0, FILLER}) & area).area()
        metal_area += present
        need = TARGET * area.area() - present
        if need <= 0:
            continue

        # Keep clear of wires, pins, vias, fill, the no-fill layers and the bars of the next tile
        reach = box.enlarged(trans_spacing)
        wires = shapes_in(reach, {metal}, {0, PIN, FILLER}) + shapes_in(reach, set(vias), {0})
        keep_out = wires.sized(metal1_spacing) + shapes_in(reach, {TRANS}, {0}).sized(trans_spacing)
        keep_out += shapes_in(reach, {metal}, {NOFILL, SLIT})
        keep_out += shapes_in(reach, {NO_METAL_FILL}, {0})
        free = (area & pya.Region(box.enlarged(-metal1_spacing // 2))) - keep_out

        # Take an even share of the bars, enough for the target
        bars = sorted(band_bars(free, vertical), key=lambda bar: (bar.bottom, bar.left))
        if not (pya.Region(bars) - free).is_empty():
            fail(f"{name} bars leave the free space in the tile at {box.p1.to_dtype(dbu)}")
        offered = sum(bar.area() for bar in bars)
        if offered < need:
            short_tiles += 1
        share = min(1.0, need / offered) if offered else 0.0
        credit = 0.0
        for bar in bars:
            credit += share * bar.area()
            if credit >= bar.area():
                credit -= bar.area()
                top.shapes(fill_layer).insert(bar)
                fill_area += bar.area()
                bar_count += 1
    if not bar_count:
        fail(f"no {name} bar fits over the rows")

    # Report the density
    metal_area *= dbu * dbu
    fill_area *= dbu * dbu
    progress(f"{name}: {bar_count} bars, {100 * metal_area / rows_area:.1f}% metal and "
             f"{100 * fill_area / rows_area:.1f}% fill over the rows, {short_tiles} tiles short of "
             f"{100 * TARGET:.0f}%, {100 * fill_area / die_area:.2f}% of the die added")

# Write
options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(target, options)
progress(f"wrote {target}")
