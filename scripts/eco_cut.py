#!/usr/bin/env python3
"""Cuts the new registers out of a resynthesised netlist for comparison with the old one.

Each register that the old netlist lacks is removed, and the net on its
output becomes a new input port of the same name in both netlists. The
equivalence checker then pairs every other register by name, and the points
that differ are those whose next state the change reached.
"""
import argparse
import re
import sys

from eco_cone import Fault, Netlist


def add_ports(text, ports):
    header = re.search(r"module\s+\w+\s*\(", text)
    if not header:
        raise Fault("no module header")
    close = text.index(");", header.end())
    declarations = "".join(f"  input {port};\n" for port in ports)
    body_start = close + 2
    return text[:close] + "".join(f", {port}" for port in ports) + text[close:body_start] + "\n" + declarations + \
        text[body_start:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--registers", default=r"sg13g2_s?df\w+", help="masters of registers")
    parser.add_argument("--old-out", required=True)
    parser.add_argument("--new-out", required=True)
    args = parser.parse_args()

    old = Netlist(args.old)
    new = Netlist(args.new)
    pattern = re.compile(args.registers)
    added = sorted(name for name, (master, _) in new.cells.items()
                   if pattern.fullmatch(master) and name not in old.cells)
    if not added:
        raise Fault("the new netlist has no register that the old one lacks")

    # NEW REGISTERS OUT
    text = open(args.new).read()
    ports = []
    for index, name in enumerate(added):
        master, pins = new.cells[name]
        outputs = [net for pin, net in pins.items() if pin in ("Q", "Q_N")]
        if len(outputs) != 1 or "Q" not in pins:
            raise Fault(f"{name} does not have exactly one output on Q")
        statement = re.compile(r"\n\s*" + re.escape(master) + r"\s+\\" + re.escape(name) + r"\s+\([^;]*\);")
        text, count = statement.subn("", text)
        if count != 1:
            raise Fault(f"{name} was found {count} times in {args.new}")
        port = f"eco_cut_{index}"
        net = pins["Q"]
        text, count = re.subn(r"\\" + re.escape(net) + r" ", port + " ", text) if not re.fullmatch(r"[\w]+", net) \
            else re.subn(r"\b" + re.escape(net) + r"\b", port, text)
        if count == 0:
            raise Fault(f"the net {net} of {name} was not found")
        ports.append(port)
    open(args.new_out, "w").write(add_ports(text, ports))
    open(args.old_out, "w").write(add_ports(open(args.old).read(), ports))
    print(f"ECO CUT {len(added)} new registers cut out: " + ", ".join(added[:4]) + (" ..." if len(added) > 4 else ""))


if __name__ == "__main__":
    try:
        main()
    except Fault as fault:
        print(f"Error: {fault}")
        sys.exit(1)
