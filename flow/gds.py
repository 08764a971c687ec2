# GDS from the routed DEF

import os
import re
import sys

import pya

platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
sram_master = "RM_IHPSG13_2P_512x16_c2_bm_bist"
design = "homux"

# Read the DEF with every LEF given by absolute path. The platform's .lyt would look for them
# beside the DEF, and a DEF read without them loses its vias with no more than a warning.
technology = pya.Technology()
technology.load(os.path.join(platform_dir, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(platform_dir, "sg13g2.map")
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = [
    os.path.join(platform_dir, "lef", "sg13g2_tech.lef"),
    os.path.join(platform_dir, "lef", "sg13g2_stdcell.lef"),
    os.path.join(kit, "sg13g2_io", "lef", "sg13g2_io.lef"),
    os.path.join(platform_dir, "lef", "bondpad_70x70.lef"),
    os.path.join(kit, "sg13g2_sram", "lef", f"{sram_master}.lef"),
]
layout = pya.Layout()
layout.read(source, options)  # noqa: F821 (given with -rd source=PATH)
top_index = layout.cell(design).cell_index()
print(f"gds: read {source}, {layout.cells()} cells")  # noqa: F821

# Empty the LEF abstracts, keeping the vias, so that the kit's layouts replace them
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

# Merge every cell's layout
layouts = [
    os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
    os.path.join(kit, "sg13g2_io", "gds", "sg13g2_io.gds"),
    os.path.join(platform_dir, "gds", "bondpad_70x70.gds"),
    os.path.join(kit, "sg13g2_sram", "gds", f"{sram_master}.gds"),
]
for path in layouts:
    print(f"gds: merging {path}")
    layout.read(path)

# Copy the top cell and what it uses into a clean layout
merged = pya.Layout()
merged.dbu = layout.dbu
top = merged.create_cell(design)
top.copy_tree(layout.cell(design))

# Check that every cell has a layout. The SRAM's bit-cell kit holds empty placeholders.
placeholder = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")
errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and not placeholder.match(cell.name):
        print(f"gds: ERROR cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"gds: ERROR orphan cell {cell.name}")
        errors += 1

# Count the port pins and labels, which the kit's decks read on datatypes 2 and 25
for index in merged.layer_indexes():
    info = merged.get_info(index)
    if info.datatype in (2, 25) and not top.shapes(index).is_empty():
        kind = "pin shapes" if info.datatype == 2 else "labels"
        print(f"gds: {top.shapes(index).size()} {kind} on {info.layer}/{info.datatype}")

write_options = pya.SaveLayoutOptions()
write_options.write_context_info = False
merged.write(target, write_options)  # noqa: F821 (given with -rd target=PATH)
print(f"gds: wrote {target}, {merged.cells()} cells, {errors} errors")  # noqa: F821
sys.exit(1 if errors else 0)
