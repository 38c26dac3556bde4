#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a DEF with one SRAM flipped from N to FS")
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--instance", default="u_tpl0.u_sram", help="end of the SRAM's instance name")
    args = parser.parse_args()

    with open(args.def_file) as source:
        text = source.read()
    component = re.compile(r"^( *- \S*" + re.escape(args.instance) + r" RM_IHPSG13.*?\)) N ;", re.M)
    text, count = component.subn(r"\1 FS ;", text)
    if count != 1:
        sys.exit(f"macro_flipped: {count} SRAMs {args.instance} placed N in {args.def_file}")
    with open(args.out, "w") as copy:
        copy.write(text)
    print(f"macro_flipped: {args.instance} turned from N to FS")


if __name__ == "__main__":
    main()
