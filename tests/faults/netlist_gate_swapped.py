#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with the first NAND2 of a unit made a NOR2")
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--unit", required=True, help="instance path of the unit, such as u_core.u_fit_unit")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    gate = re.compile(r"^( *)sg13g2_nand2_(\d+)( +\\(" + re.escape(args.unit) + r"\.\S+) )", re.M)
    match = gate.search(text)
    if not match:
        sys.exit(f"netlist_gate_swapped: no NAND2 in {args.unit} in {args.netlist}")
    text = text[: match.start()] + f"{match.group(1)}sg13g2_nor2_{match.group(2)}{match.group(3)}" + text[match.end():]
    with open(args.out, "w") as copy:
        copy.write(text)
    print(f"netlist_gate_swapped: {match.group(4)} is a NOR2")


if __name__ == "__main__":
    main()
