#!/usr/bin/env python3
import argparse
import re
import sys

# Fill, decap, pads, bond pads and SRAMs keep their names.
KEPT = re.compile(r"fill|decap|Filler|IOPad|Corner|bondpad|RM_IHPSG13")


def main():
    parser = argparse.ArgumentParser(description="Copy a DEF with standard cells renamed as hold buffers")
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--count", type=int, default=8000)
    args = parser.parse_args()

    renamed = 0
    inside = False
    with open(args.def_file) as source, open(args.out, "w") as copy:
        for line in source:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                inside = False
            elif inside and renamed < args.count and re.match(r" *- ", line):
                words = line.split()
                if not KEPT.search(words[2]):
                    words[1] = f"hold9{renamed}"
                    line = " ".join(words) + "\n"
                    renamed += 1
            copy.write(line)
    if renamed < args.count:
        sys.exit(f"many_holds: only {renamed} cells in {args.def_file}")
    print(f"many_holds: {renamed} cells renamed hold9N")


if __name__ == "__main__":
    main()
