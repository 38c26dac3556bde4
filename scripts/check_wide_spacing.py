import sys

import pya

# Given by klayout -rd: gds_file, and optionally top_cell. Prints PASS or
# FAIL lines and exits 1 on a failure.
#
# The kit's rule TM2.bR: TopMetal2 lines at least 5.0 um apart where one of
# them is wider than 5.0 um and the two run side by side for more than
# 50.0 um. The drawn layer of every cell is read, flattened into the top
# cell. A part of a shape is wide where it survives shrinking by half the
# width and growing back. A space under 5.0 um whose projected run is over
# 50.0 um breaks the rule when one of its two edges lies on a wide part.
RULE = "TM2.bR"
LAYER = (134, 0)                 # TopMetal2, drawn
WIDE = 5.0                       # um, a line wider than this
SPACE = 5.0                      # um, the space it needs
RUN = 50.0                       # um, over a parallel run of more than this
SHOWN = 10                       # markers printed


def fail(message):
    print(f"FAIL wide_spacing: {message}")
    sys.exit(1)


layout = pya.Layout()
try:
    layout.read(gds_file)
except RuntimeError as error:
    fail(str(error))
tops = layout.top_cells()
wanted = globals().get("top_cell")
if wanted:
    top = layout.cell(wanted)
    if top is None:
        fail(f"no cell {wanted} in {gds_file}")
elif len(tops) == 1:
    top = tops[0]
else:
    fail(f"{len(tops)} top cells in {gds_file}")
index = layout.find_layer(*LAYER)
if index is None:
    fail(f"no layer {LAYER[0]}/{LAYER[1]} in {gds_file}")
metal = pya.Region(top.begin_shapes_rec(index)).merged()
if metal.is_empty():
    fail(f"no shapes on {LAYER[0]}/{LAYER[1]} under {top.name}")

dbu = layout.dbu
half = round(WIDE / 2.0 / dbu)
wide = metal.sized(-half).sized(half) & metal
spaces = metal.space_check(round(SPACE / dbu), False, pya.Metrics.Projection, None, round(RUN / dbu) + 1, None)
markers = [pair for pair in spaces.each() if not pya.Region(pair.polygon(0)).interacting(wide).is_empty()]

print(f"{RULE}: {metal.count()} shapes on {LAYER[0]}/{LAYER[1]} in {top.name}, {wide.count()} wide parts, "
      f"{spaces.count()} spaces under {SPACE} um over more than {RUN} um")
if markers:
    places = ", ".join(f"({pair.bbox().center().x * dbu:.2f}, {pair.bbox().center().y * dbu:.2f}) "
                       f"space {pair.distance() * dbu:.2f} um" for pair in markers[:SHOWN])
    fail(f"{RULE} {len(markers)} markers in {top.name}: {places}")
print(f"PASS wide_spacing: {RULE}, no space under {SPACE} um beside a line wider than {WIDE} um "
      f"over more than {RUN} um in {top.name}")
