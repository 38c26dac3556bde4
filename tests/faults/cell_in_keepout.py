#!/usr/bin/env python3
import argparse
import re
import sys

POINT = (2300000, 2300000)       # DEF units, inside the keep-out


def main():
    parser = argparse.ArgumentParser(description="Copy a DEF with one NAND2 cell moved into the keep-out")
    parser.add_argument("def_file")
    parser.add_argument("out")
    args = parser.parse_args()

    with open(args.def_file) as source:
        text = source.read()
    blockage = re.search(r"- PLACEMENT\s+RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    if not blockage:
        sys.exit(f"cell_in_keepout: no placement blockage in {args.def_file}")
    left, bottom, right, top = map(int, blockage.groups())
    if not (left < POINT[0] < right and bottom < POINT[1] < top):
        sys.exit(f"cell_in_keepout: {POINT} lies outside the keep-out {blockage.groups()}")

    placed = re.compile(r"( sg13g2_nand2_1 \+ PLACED) \( \d+ \d+ \)")
    text, count = placed.subn(rf"\1 ( {POINT[0]} {POINT[1]} )", text, count=1)
    if count != 1:
        sys.exit(f"cell_in_keepout: no placed sg13g2_nand2_1 in {args.def_file}")
    with open(args.out, "w") as copy:
        copy.write(text)
    print(f"cell_in_keepout: a sg13g2_nand2_1 moved to {POINT}")


if __name__ == "__main__":
    main()
