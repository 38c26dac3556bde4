import os
import re
import sys

import pya


def fail(message):
    print(f"stream: {message}", file=sys.stderr)
    sys.exit(1)


# INPUTS
# Given by klayout -rd: def_file, lyt_file, map_file, lef_files, gds_files, seal_file, out_file.
lef_list = lef_files.split()
gds_list = gds_files.split()
for path in [def_file, lyt_file, map_file, seal_file] + lef_list + gds_list:
    if not os.path.isfile(path):
        fail(f"missing input {path}")

# READ THE LAYOUT
# LEF and GDS paths are made absolute here. The technology file would count
# them from the DEF's folder, and a missing LEF only warns.
technology = pya.Technology()
technology.load(lyt_file)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in lef_list]
config.map_file = os.path.abspath(map_file)
config.macro_layout_files = [os.path.abspath(path) for path in gds_list]
config.macro_resolution_mode = 0
config.produce_cell_outlines = False
config.produce_regions = False
config.produce_blockages = False
config.produce_obstructions = False
config.produce_placement_blockages = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cells()[0]
if len(layout.top_cells()) != 1:
    fail(f"{len(layout.top_cells())} top cells after reading the DEF")

# CELLS WITHOUT LAYOUT
# Every cell that the DEF places must come from a GDS file, not from its LEF.
lef_only = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.name.startswith(config.via_cellname_prefix):
        continue
    if cell.is_ghost_cell() or cell.bbox().empty():
        lef_only.append(cell.name)
if lef_only:
    fail(f"{len(lef_only)} cells have no layout, first {sorted(lef_only)[:5]}")

# KEEP-OUT
# The DEF's one placement blockage is the keep-out. Metal fill must stay
# out of it, so it gets the kit's no-fill marker.
with open(def_file) as text:
    def_text = text.read()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", def_text, re.M)
blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", def_text, re.S | re.M)
if not units or not blockages:
    fail("the DEF has no units or no blockages")
scale = 1.0 / (int(units.group(1)) * layout.dbu)
boxes = re.findall(r"- PLACEMENT\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", blockages.group(1))
if len(boxes) != 1:
    fail(f"expected one placement blockage for the keep-out, found {len(boxes)}")
keepout = pya.Box(*[round(int(value) * scale) for value in boxes[0]])
top.shapes(layout.layer(160, 0)).insert(keepout)

# Layers without a GDS number would not be written, so none may be left.
unnamed = [layout.get_info(index).to_s() for index in layout.layer_indexes() if layout.get_info(index).layer < 0]
if unnamed:
    fail(f"layers without a GDS number: {unnamed}")

# SEAL RING
# Its shapes go flat into the top cell, since the layout check allows no
# cell that the database does not hold.
seal = pya.Layout()
seal.read(seal_file)
seal_top = seal.top_cells()[0]
for index in seal.layer_indexes():
    shapes = pya.Region(seal_top.begin_shapes_rec(index))
    if not shapes.is_empty():
        top.shapes(layout.layer(seal.get_info(index))).insert(shapes)

# WRITE
# Without dates, so that a rebuild from the same DEF gives the same file.
save = pya.SaveLayoutOptions()
save.write_context_info = False
save.gds2_write_timestamps = False
layout.write(out_file, save)
print(f"stream: {top.name} with {layout.cells()} cells, keep-out {keepout}, written to {out_file}")
