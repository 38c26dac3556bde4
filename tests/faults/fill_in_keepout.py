#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db

KEEPOUT = (160, 0)               # marker that the GDS stream draws
METAL3_FILL = (30, 22)
SIDE = 1.0                       # um


def main():
    parser = argparse.ArgumentParser(description="Copy a GDS with a square of Metal3 fill in the keep-out")
    parser.add_argument("gds")
    parser.add_argument("out")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    if len(layout.top_cells()) != 1:
        sys.exit(f"fill_in_keepout: {len(layout.top_cells())} top cells in {args.gds}")
    top = layout.top_cells()[0]
    marker = layout.find_layer(*KEEPOUT)
    if marker is None or top.shapes(marker).is_empty():
        sys.exit(f"fill_in_keepout: no keep-out marker on {KEEPOUT[0]}/{KEEPOUT[1]} in {args.gds}")

    center = next(top.shapes(marker).each()).bbox().center()
    side = round(SIDE / layout.dbu)
    top.shapes(layout.layer(*METAL3_FILL)).insert(db.Box(center, center + db.Vector(side, side)))
    layout.write(args.out)
    print(f"fill_in_keepout: Metal3 fill at {center} in {top.name}")


if __name__ == "__main__":
    main()
