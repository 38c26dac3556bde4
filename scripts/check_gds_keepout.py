import re
import sys

import pya

# Given by klayout -rd: gds_file, def_file, keepout_um. Prints PASS or FAIL
# lines and exits 1 on a failure.
#
# Nothing but the supply straps that end at its edge may touch the keep-out:
# no cell, no fill and no signal wire.
FILL_DATATYPE = 22
METAL_LAYERS = [8, 10, 30, 50, 67, 126, 134]
FRONT_END_LAYERS = [1, 5, 6, 7, 14, 31]


def fail(message):
    print(f"FAIL gds_keepout: {message}")
    sys.exit(1)


try:
    with open(def_file) as text:
        def_text = text.read()
except OSError as error:
    fail(str(error))
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", def_text, re.M)
blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", def_text, re.S | re.M)
if not units or not blockages:
    fail(f"{def_file} has no units or no blockages")
boxes = re.findall(r"- PLACEMENT\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                   blockages.group(1))
if len(boxes) != 1:
    fail(f"expected one placement blockage, found {len(boxes)}")

layout = pya.Layout()
try:
    layout.read(gds_file)
except RuntimeError as error:
    fail(str(error))
if len(layout.top_cells()) != 1:
    fail(f"{len(layout.top_cells())} top cells")
top = layout.top_cells()[0]
scale = 1.0 / (int(units.group(1)) * layout.dbu)
keepout = pya.Box(*[round(int(value) * scale) for value in boxes[0]])
side = float(keepout_um) / layout.dbu
if abs(keepout.width() - side) > 1 or abs(keepout.height() - side) > 1:
    fail(f"keep-out is {keepout.width() * layout.dbu} x {keepout.height() * layout.dbu} um, not {keepout_um} um square")
# Cells that abut the keep-out draw wells and outlines up to 0.5 um past
# their rows, so the test starts 1 um inside its edge.
interior = keepout.enlarged(-round(1.0 / layout.dbu), -round(1.0 / layout.dbu))
inside = pya.Region(interior)

faults = []

# Cells placed over the keep-out.
for instance in top.each_overlapping_inst(interior):
    if not instance.cell.name.startswith("VIA_"):
        faults.append(f"cell {instance.cell.name} at {instance.bbox()}")

# Fill and front-end shapes anywhere in the hierarchy.
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == FILL_DATATYPE or (info.layer in FRONT_END_LAYERS and info.datatype == 0):
        shapes = pya.Region(top.begin_shapes_rec_touching(index, interior)) & inside
        if not shapes.is_empty():
            faults.append(f"{info} covers {shapes.area() * layout.dbu ** 2:.1f} um2")

# Wires of the top cell: only shapes that cross the keep-out's edge, the
# supply straps, may lie in it.
for number in METAL_LAYERS:
    index = layout.find_layer(number, 0)
    if index is None:
        continue
    for shape in top.shapes(index).each_touching(interior):
        box = shape.bbox()
        if keepout.contains(box.p1) and keepout.contains(box.p2):
            faults.append(f"wire on {number}/0 at {box} lies wholly in the keep-out")

if faults:
    print(f"FAIL gds_keepout: {len(faults)} shapes in the keep-out {keepout}")
    for fault in faults[:20]:
        print(f"  {fault}")
    sys.exit(1)
print(f"PASS gds_keepout: no cell, fill or wire of its own in the keep-out {keepout}")
