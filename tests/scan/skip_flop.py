#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys


def verilog_name(listed):
    plain = listed.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain):
        return plain
    return "\\" + plain + " "


def instance_span(text, name):
    match = re.search(r"^\s*sg13g2_\w+\s+" + re.escape(name) + r"\s*\(", text, re.MULTILINE)
    if not match:
        sys.exit(f"skip_flop: no instance {name.strip()} in the netlist")
    end = text.index(");", match.end())
    return match.start(), end


def main():
    parser = argparse.ArgumentParser(
        description="Copy a stitched netlist with one scan flop bypassed, so that its chain is one cycle short.")
    parser.add_argument("netlist")
    parser.add_argument("chain_list")
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--position", type=int, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rows = {}
    for line in pathlib.Path(args.chain_list).read_text().splitlines():
        words = line.split()
        if len(words) == 6 and not line.startswith("#"):
            rows[(int(words[0]), int(words[1]))] = words
    skipped = rows.get((args.chain, args.position - 1))
    target = rows.get((args.chain, args.position))
    if not skipped or not target or skipped[3] != "flop" or target[3] != "flop":
        sys.exit(f"skip_flop: chain {args.chain} has no two flops at positions {args.position - 1} and {args.position}")

    text = pathlib.Path(args.netlist).read_text()

    # The flop at the position takes the scan input of the one before it.
    start, end = instance_span(text, verilog_name(skipped[2]))
    scan_in = re.search(r"\.SCD\((.*?)\)", text[start:end])
    if not scan_in:
        sys.exit(f"skip_flop: {skipped[2]} has no SCD connection")
    start, end = instance_span(text, verilog_name(target[2]))
    statement, count = re.subn(r"\.SCD\((.*?)\)", lambda _: f".SCD({scan_in.group(1)})", text[start:end])
    if count != 1:
        sys.exit(f"skip_flop: {target[2]} has {count} SCD connections")
    text = text[:start] + statement + text[end:]

    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)
    print(f"skip_flop: chain {args.chain} bypasses {skipped[2]} at position {args.position - 1}")


if __name__ == "__main__":
    main()
