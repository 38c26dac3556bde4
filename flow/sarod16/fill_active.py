import sys

import pya


def fail(message):
    print(f"active fill: {message}", file=sys.stderr)
    sys.exit(1)


# Given by klayout -rd: in_file, out_file.
layout = pya.Layout()
layout.read(in_file)
if len(layout.top_cells()) != 1:
    fail(f"{len(layout.top_cells())} top cells in {in_file}")
top = layout.top_cells()[0]
um = round(1.0 / layout.dbu)

ACTIV = layout.layer(1, 0)
ACTIV_FILL = layout.layer(1, 22)
GATPOLY = layout.layer(5, 0)
GATPOLY_FILL = layout.layer(5, 22)
EDGE_SEAL = layout.layer(39, 0)
NO_FILL = layout.layer(160, 0)
FRONT_END = [(1, 0), (5, 0), (6, 0), (7, 0), (14, 0), (31, 0), (46, 21)]

# FILL AREA
# Inside the seal ring, clear of the keep-out and of every placed cell. Cell
# outlines stand in for the cells' own layers, which are far too many to size
# one by one on this die. Fill cells count as cells, so the rows get none.
seal = pya.Region(top.shapes(EDGE_SEAL))
if seal.is_empty():
    fail("no seal ring in the top cell")
area = seal.holes()

clearance = round(1.2 * um)
outlines = pya.Region()
for instance in top.each_inst():
    if not instance.cell.name.startswith("VIA_"):
        outlines.insert(instance.bbox())
keepout = pya.Region(top.shapes(NO_FILL))
if keepout.is_empty():
    fail("no keep-out marker in the top cell")
front_end = pya.Region()
for layer, datatype in FRONT_END:
    front_end += pya.Region(top.shapes(layout.layer(layer, datatype)))
area -= outlines.sized(clearance)
area -= keepout
area -= front_end.sized(clearance)
area.merge()

# FILL CELL
# One Activ square and one GatPoly bar a tile. The bar keeps 1.1 um from the
# square of its own tile and of the next (GFil.d), squares keep 1.6 um and
# bars 1.0 um in y.
tile = pya.Box(0, 0, round(7.0 * um), round(5.0 * um))
cell = layout.create_cell("sarod_active_fill")
cell.shapes(ACTIV_FILL).insert(pya.Box(0, 0, round(3.4 * um), round(3.4 * um)))
cell.shapes(GATPOLY_FILL).insert(pya.Box(round(4.5 * um), 0, round(5.9 * um), round(4.0 * um)))

top.fill_region(area, cell.cell_index(), tile, pya.Point(0, 0))
tiles = sum(instance.cell_inst.size() for instance in top.each_inst() if instance.cell_index == cell.cell_index())

# Without dates, so that a rebuild from the same stream gives the same file.
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(out_file, save)
area_um2 = area.area() / um / um
print(f"active fill: {tiles} tiles in {area_um2:.0f} um2 of free area, written to {out_file}")
