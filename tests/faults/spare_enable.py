#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a DEF with a spare flop's scan enable moved onto the design's scan enable")
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--flop", default="spare_00_dff_0")
    args = parser.parse_args()

    with open(args.def_file) as source:
        text = source.read()
    pin = f"( {args.flop} SCE )"
    if text.count(pin) != 1:
        sys.exit(f"spare_enable: {text.count(pin)} pins {pin} in {args.def_file}")
    text = text.replace(pin, "")

    # The design's scan enable reaches every chained flop's SCE.
    target = re.search(r"\( (?!spare_)\S+ SCE \)", text)
    if not target:
        sys.exit(f"spare_enable: no chained flop's SCE in {args.def_file}")
    text = text[:target.start()] + pin + " " + text[target.start():]
    with open(args.out, "w") as copy:
        copy.write(text)
    print(f"spare_enable: {args.flop}/SCE moved beside {target.group(0)}")


if __name__ == "__main__":
    main()
