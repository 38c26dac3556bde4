#!/usr/bin/env python3
import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a clock arrival table with its first SRAM clock pin made late")
    parser.add_argument("arrivals", help="table written by scripts/clock_arrivals.tcl")
    parser.add_argument("out")
    parser.add_argument("--late", type=float, default=1.0, help="ns added to the early and late arrival")
    args = parser.parse_args()

    with open(args.arrivals) as table:
        lines = table.readlines()
    columns = lines[0].rstrip("\n").split("\t")
    if not {"kind", "early_ns", "late_ns"} <= set(columns):
        sys.exit(f"late_sram: {args.arrivals} has the columns {columns}")
    kind, early, late = (columns.index(name) for name in ("kind", "early_ns", "late_ns"))

    for number, line in enumerate(lines[1:], 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) == len(columns) and fields[kind] == "sram":
            break
    else:
        sys.exit(f"late_sram: no SRAM clock pin in {args.arrivals}")

    for index in (early, late):
        fields[index] = f"{float(fields[index]) + args.late:g}"
    lines[number] = "\t".join(fields) + "\n"
    with open(args.out, "w") as table:
        table.writelines(lines)
    print(f"late_sram: {fields[columns.index('pin')]} {args.late} ns late")


if __name__ == "__main__":
    main()
