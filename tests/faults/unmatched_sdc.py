#!/usr/bin/env python3
import argparse
import os


def main():
    parser = argparse.ArgumentParser(description="Write an SDC that adds a false path from a port the chip lacks")
    parser.add_argument("sdc", help="constraints to source first")
    parser.add_argument("out")
    args = parser.parse_args()

    with open(args.out, "w") as copy:
        copy.write(f"source {os.path.abspath(args.sdc)}\n")
        copy.write("set_false_path -from [get_ports no_such_port]\n")


if __name__ == "__main__":
    main()
