#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db

TOP_METAL2 = (134, 0)
WIDTH = 10.0                     # um, as wide as a supply ring
LENGTH = 100.0                   # um
SPACE = 4.0                      # um, under the 5.0 um that rule TM2.bR asks


def main():
    parser = argparse.ArgumentParser(
        description="Copy a GDS with a TopMetal2 line beside the south ring, closer than rule TM2.bR allows")
    parser.add_argument("gds")
    parser.add_argument("out")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    if len(layout.top_cells()) != 1:
        sys.exit(f"wide_spacing: {len(layout.top_cells())} top cells in {args.gds}")
    top = layout.top_cells()[0]
    index = layout.find_layer(*TOP_METAL2)
    if index is None:
        sys.exit(f"wide_spacing: no TopMetal2 in {args.gds}")
    # The inner south ring: the highest top of the TopMetal2 shapes of the top
    # cell in the die's lower half that span most of its width and are wider
    # than 5 um, unlike the mesh stripes.
    die = top.bbox()
    wide = round(5.0 / layout.dbu)
    rings = [polygon.bbox() for polygon in db.Region(top.shapes(index)).merged().each()
             if polygon.bbox().width() > die.width() / 2 and polygon.bbox().height() > wide
             and polygon.bbox().center().y < die.center().y]
    if not rings:
        sys.exit(f"wide_spacing: no south ring on TopMetal2 in {top.name}")
    ring_top = max(box.top for box in rings)
    bottom = ring_top + round(SPACE / layout.dbu)
    left = die.center().x - round(LENGTH / 2.0 / layout.dbu)
    line = db.Box(left, bottom, left + round(LENGTH / layout.dbu), bottom + round(WIDTH / layout.dbu))
    top.shapes(index).insert(line)
    layout.write(args.out)
    print(f"wide_spacing: TopMetal2 line {line} in {top.name}, {SPACE} um above the ring's top at {ring_top}")


if __name__ == "__main__":
    main()
