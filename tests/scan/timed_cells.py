#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

# The kit's models have zero delay once their specify blocks are off, and
# some simulators then let a flop behind a clock buffer take its neighbour's
# new Q in the same time step. A 100 ps output delay on the storage cells
# alone restores the order of a hold-clean layout.
DELAY_NS = "0.1"

# Storage cells of the kit drive Q through a buffer and Q_N through an inverter
# of the internal state net.
Q_BUFFER = re.compile(r"^(\s*)buf \(Q, int_fwire_IQ\);", re.MULTILINE)
QN_INVERTER = re.compile(r"^(\s*)not \(int_fwire_IQN, int_fwire_IQ\);", re.MULTILINE)
STORAGE_CELL = re.compile(r"^module (sg13g2_(?:s?df\w+|dl[hl]\w+))\s*\(", re.MULTILINE)


def main():
    parser = argparse.ArgumentParser(
        description="Copy the kit's cell models with a clock-to-output delay on flip-flops and latches.")
    parser.add_argument("--out", required=True, help="file to write")
    parser.add_argument("--models", required=True, help="the kit's sg13g2_stdcell.v")
    args = parser.parse_args()

    models = args.models
    try:
        text = pathlib.Path(models).read_text()
    except OSError as error:
        sys.exit(f"timed_cells: {error}")

    storage_cells = STORAGE_CELL.findall(text)
    text, q_count = Q_BUFFER.subn(rf"\1buf #({DELAY_NS}) (Q, int_fwire_IQ);", text)
    text, qn_count = QN_INVERTER.subn(rf"\1not #({DELAY_NS}) (int_fwire_IQN, int_fwire_IQ);", text)

    # Every storage cell must have been changed, or some flop would still race.
    if not storage_cells or q_count != len(storage_cells):
        sys.exit(f"timed_cells: {len(storage_cells)} storage cells in {models}, but {q_count} Q buffers delayed")
    if qn_count == 0:
        sys.exit(f"timed_cells: no Q_N inverter found in {models}")

    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)
    print(f"timed_cells: {q_count} storage cells delayed by {DELAY_NS} ns in {out}")


if __name__ == "__main__":
    main()
