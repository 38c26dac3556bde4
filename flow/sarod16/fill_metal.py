import sys

import pya


def fail(message):
    print(f"metal fill: {message}", file=sys.stderr)
    sys.exit(1)


# Given by klayout -rd: in_file, out_file.
layout = pya.Layout()
layout.read(in_file)
if len(layout.top_cells()) != 1:
    fail(f"{len(layout.top_cells())} top cells in {in_file}")
top = layout.top_cells()[0]
um = round(1.0 / layout.dbu)

METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
FILL_DATATYPE = 22
EDGE_SEAL = layout.layer(39, 0)
NO_FILL = layout.layer(160, 0)
TRANS = layout.layer(26, 0)

# RULES
# Fill keeps 0.42 um from drawn metal and from other fill (MFil.c, MFil.b)
# and 1.0 um from TRANS (MFil.d), and is 1.0 to 5.0 um wide. Squares stand
# in tiles with 0.22 um of margin all round, so neighbours keep 0.44 um.
# On the 16-lane part's larger die the 8-lane part's fill (0.5 um to metal,
# 0.6 um between squares, squares of 3.5 and 1.0 um on one grid) left three
# 800 um windows at 21.8 to 24.7% of Metal2 (MFil.h asks for 25%). Here the
# clearances are closer to the rules, a 2.0 um square fills between the two
# sizes, strips of 1.0 x 4.0 um along each layer's routing direction fill
# between its wires, and each polygon of free area takes its own grid origin.
SPACE_TO_METAL = 0.45
SPACE_TO_TRANS = 1.1
MARGIN = 0.22
TILES = [(3.5, 3.5), (2.0, 2.0), (1.0, 4.0), (1.0, 1.0)]    # across and along, large first
# Metal5 carries the macro grid's straps and is filled over the SRAMs, so it
# takes the large and small squares only: with every size it reached 60.56%
# of the die against the global limit of 60% (M5.k).
LAYER_TILES = {"Metal5": [(3.5, 3.5), (1.0, 1.0)]}
VERTICAL = {"Metal1": False, "Metal2": True, "Metal3": False, "Metal4": True, "Metal5": False}

# FILL AREA
# Inside the seal ring and outside the keep-out. The SRAMs and the pad ring
# are left whole: their own metal is dense, and their outlines are cheaper to
# cut out than their shapes. Their metal reaches their outlines, so fill keeps
# the same clearance from these. The SRAMs hold no Metal5, so Metal5 is
# filled over them.
seal = pya.Region(top.shapes(EDGE_SEAL))
keepout = pya.Region(top.shapes(NO_FILL))
if seal.is_empty() or keepout.is_empty():
    fail("no seal ring or no keep-out marker in the top cell")
chip = seal.holes()

# The I/O filler cells between the pads are filled around their own metal,
# since on this die they hold a large part of the pad ring.
def is_block(cell):
    return cell.name.startswith(("RM_IHPSG13_", "sg13g2_IOPad", "sg13g2_Corner", "bondpad_"))

blocks = {}
for instance in top.each_inst():
    if is_block(instance.cell):
        kind = "sram" if instance.cell.name.startswith("RM_IHPSG13_") else "pads"
        blocks.setdefault(kind, pya.Region()).insert(instance.bbox())
block_cells = [cell.cell_index() for cell in layout.each_cell() if is_block(cell)]
if "sram" not in blocks or "pads" not in blocks:
    fail("no SRAMs or no pad ring among the top cell's instances")

trans = pya.Region(top.begin_shapes_rec(TRANS))

report = []
for name, number in METALS.items():
    drawn_layer = layout.layer(number, 0)
    shapes = top.begin_shapes_rec(drawn_layer)
    shapes.unselect_cells(block_cells)
    drawn = pya.Region(shapes)
    if drawn.is_empty():
        fail(f"no {name} outside the SRAMs and pads")
    clearance = round(SPACE_TO_METAL * um)
    area = chip - keepout - blocks["pads"].sized(clearance) - drawn.sized(clearance)
    area -= trans.sized(round(SPACE_TO_TRANS * um))
    if name != "Metal5":
        area -= blocks["sram"].sized(clearance)
    area.merge()

    # FILL CELLS
    fill_layer = layout.layer(number, FILL_DATATYPE)
    placed = 0.0
    for across, along in LAYER_TILES.get(name, TILES):
        width, height = (across, along) if VERTICAL[name] else (along, across)
        tile = pya.Box(0, 0, round((width + 2 * MARGIN) * um), round((height + 2 * MARGIN) * um))
        cell = layout.create_cell(f"sarod16_fill_{name}_{width:g}x{height:g}")
        cell.shapes(fill_layer).insert(pya.Box(round(MARGIN * um), round(MARGIN * um),
                                               round((MARGIN + width) * um), round((MARGIN + height) * um)))
        left = pya.Region()
        top.fill_region(area, cell.cell_index(), tile, None, left, pya.Vector(0, 0), None)
        count = sum(instance.cell_inst.size() for instance in top.each_inst()
                    if instance.cell_index == cell.cell_index())
        placed += count * width * height
        area = left
    report.append(f"{name} {placed / 1e6:.3f} mm2")

layout.write(out_file)
print(f"metal fill: {', '.join(report)}, written to {out_file}")
