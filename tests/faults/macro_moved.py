#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a DEF with one SRAM moved in y")
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--instance", default="u_tpl0.u_sram", help="end of the SRAM's instance name")
    parser.add_argument("--dy", type=float, default=-120.0, help="move in um")
    args = parser.parse_args()

    with open(args.def_file) as source:
        text = source.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    component = re.compile(r"^( *- \S*" + re.escape(args.instance) + r" RM_IHPSG13\S* \+ \w+ \( -?\d+ )(-?\d+)( \))", re.M)

    def move(match):
        return f"{match.group(1)}{int(match.group(2)) + round(args.dy * units)}{match.group(3)}"

    text, count = component.subn(move, text)
    if count != 1:
        sys.exit(f"macro_moved: {count} SRAMs {args.instance} in {args.def_file}")
    with open(args.out, "w") as copy:
        copy.write(text)
    print(f"macro_moved: {args.instance} moved by {args.dy} um in y")


if __name__ == "__main__":
    main()
