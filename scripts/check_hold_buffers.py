#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys


def read_lef_cells(folder):
    cells = {}
    for path in glob.glob(os.path.join(folder, "*.lef")):
        master = None
        kind = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                    kind = None
                elif master and len(words) >= 2 and words[0] == "CLASS":
                    kind = " ".join(words[1:])
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    cells[master] = (kind, float(words[1]) * float(words[3]))
    return cells


def main():
    parser = argparse.ArgumentParser(description="Area of hold buffers as a share of the standard-cell area")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--pattern", required=True, help="regular expression for the names of hold buffers")
    parser.add_argument("--max-percent", type=float, required=True)
    args = parser.parse_args()

    cells = read_lef_cells(args.lef_dir)
    if not cells:
        print(f"FAIL hold_buffers: no LEF cells in {args.lef_dir}")
        return 1
    with open(args.def_file) as text:
        match = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text.read(), re.S | re.M)
    if not match:
        print(f"FAIL hold_buffers: {args.def_file} has no COMPONENTS section")
        return 1
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", match.group(2), re.M)
    if len(components) != int(match.group(1)):
        print(f"FAIL hold_buffers: read {len(components)} of {match.group(1)} components")
        return 1

    # Standard cells are those of class CORE, less filler cells.
    pattern = re.compile(args.pattern)
    cell_area = 0.0
    hold_area = 0.0
    hold_count = 0
    unknown = set()
    for name, master in components:
        if master not in cells:
            unknown.add(master)
            continue
        kind, area = cells[master]
        if kind is None or not kind.startswith("CORE") or kind == "CORE SPACER":
            continue
        cell_area += area
        if pattern.match(name):
            hold_area += area
            hold_count += 1
    if unknown:
        print(f"FAIL hold_buffers: masters without a LEF: {sorted(unknown)[:5]}")
        return 1
    if cell_area == 0.0:
        print("FAIL hold_buffers: no standard cells")
        return 1

    share = 100.0 * hold_area / cell_area
    line = (f"hold_buffers: {hold_count} cells, {hold_area:.0f} um2 of {cell_area:.0f} um2 "
            f"({share:.2f}%, limit {args.max_percent}%)")
    if share > args.max_percent:
        print(f"FAIL {line}")
        return 1
    print(f"PASS {line}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
