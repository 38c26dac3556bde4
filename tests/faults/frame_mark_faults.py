#!/usr/bin/env python3
import argparse
import re
import sys

MARK = r"u_core[./]u_spi[./]u_frame_lost"
FAULTS = {
    "set_behind_select": "SET_B takes the net of RESET_B, which mixes in chip select",
    "clear_in_reset": "RESET_B takes the net of SET_B, so rst_n low clears the mark",
    "decode_ungated": "every load of the mark but its own D reads it as never set",
    "truncated": "the netlist ends halfway",
}


def connection(pin):
    return re.compile(r"(\.\s*" + pin + r"\s*\(\s*)([^()]*?)(\s*\))")


def net_pattern(net):
    return re.compile(r"(\(\s*)" + re.escape(net) + r"(\s*\))")


def main():
    parser = argparse.ArgumentParser(description="Copy a gate netlist with one fault at the SPI cut-frame mark")
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    block = re.compile(r"^\s*\w+\s+\\?" + MARK + r"\s*\((.*?)\)\s*;", re.M | re.S).search(text)
    if not block:
        sys.exit(f"frame_mark_faults: no instance u_core.u_spi.u_frame_lost in {args.netlist}")
    body = block.group(1)
    nets = {}
    for pin in ("SET_B", "RESET_B", "Q", "Q_N"):
        match = connection(pin).search(body)
        nets[pin] = match.group(2) if match else ""

    if args.fault == "truncated":
        text = text[: len(text) // 2]
    elif args.fault in ("set_behind_select", "clear_in_reset"):
        pin, other = ("SET_B", "RESET_B") if args.fault == "set_behind_select" else ("RESET_B", "SET_B")
        if not nets[other]:
            sys.exit(f"frame_mark_faults: {other} of the mark is open")
        # An escaped name ends at white space, so it keeps one before the parenthesis.
        net = nets[other] + (" " if nets[other].startswith("\\") else "")
        body = connection(pin).sub(lambda m: m.group(1) + net + m.group(3), body, count=1)
        text = text[: block.start(1)] + body + text[block.end(1):]
    else:
        before, after = text[: block.start()], text[block.end():]
        replaced = 0
        for pin, constant in (("Q", "1'b0"), ("Q_N", "1'b1")):
            if nets[pin]:
                pattern = net_pattern(nets[pin])
                before, count_before = pattern.subn(r"\g<1>" + constant + r"\g<2>", before)
                after, count_after = pattern.subn(r"\g<1>" + constant + r"\g<2>", after)
                replaced += count_before + count_after
        if not replaced:
            sys.exit("frame_mark_faults: nothing reads the mark")
        text = before + text[block.start(): block.end()] + after

    with open(args.out, "w") as copy:
        copy.write(text)
    print(f"frame_mark_faults: {args.fault}: {FAULTS[args.fault]}")


if __name__ == "__main__":
    main()
