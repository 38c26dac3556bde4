#!/usr/bin/env python3
import argparse
import math
import pathlib
import sys

CHAINS = 8
FIELDS = ["chain", "position", "instance", "kind", "branch", "edge"]
EDGES = {"flop": {"rise", "fall"}, "lockup": {"-"}, "out": {"direct", "inverted"}}


class ListError(Exception):
    pass


def read_chains(path):
    chains = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != len(FIELDS):
            raise ListError(f"line {number}: {len(words)} fields, expected {len(FIELDS)}: {line}")
        row = dict(zip(FIELDS, words))
        try:
            row["chain"] = int(row["chain"])
            row["position"] = int(row["position"])
        except ValueError:
            raise ListError(f"line {number}: chain and position must be numbers: {line}")
        if row["kind"] not in EDGES or row["edge"] not in EDGES[row["kind"]]:
            raise ListError(f"line {number}: unknown kind or edge: {line}")
        chains.setdefault(row["chain"], []).append(row)
    return chains


def check_chain(chain, rows):
    positions = [row["position"] for row in rows]
    if positions != list(range(len(rows))):
        raise ListError(f"chain {chain}: positions are not 0 to {len(rows) - 1} in order")
    if rows[-1]["kind"] != "out" or any(row["kind"] == "out" for row in rows[:-1]):
        raise ListError(f"chain {chain}: the output pad must be the last row, and only there")
    if rows[-1]["instance"] != f"pad_res_data_{chain}":
        raise ListError(f"chain {chain}: ends at {rows[-1]['instance']}, not pad_res_data_{chain}")
    if not any(row["kind"] == "flop" for row in rows):
        raise ListError(f"chain {chain}: no flops")
    for previous, row in zip(rows, rows[1:]):
        if row["kind"] == "lockup" and previous["kind"] != "flop":
            raise ListError(f"chain {chain}: lockup at position {row['position']} follows no flop")
    if rows[0]["kind"] != "flop":
        raise ListError(f"chain {chain}: starts with a {rows[0]['kind']}")


# SHIFT LATENCY
# Time counts in half periods of core_clk, with rising edges on even numbers.
# The bench drives a quarter period after a rising edge and reads a quarter
# period before the next one. A lockup latch is open while the clock of the
# flop ahead of it is low.
def shift_cycles(rows):
    time = 0.5
    previous_edge = None
    for row in rows[:-1]:
        if row["kind"] == "flop":
            parity = 0 if row["edge"] == "rise" else 1
            instant = math.floor(time) + 1
            if instant % 2 != parity:
                instant += 1
            time = instant
            previous_edge = row["edge"]
        else:
            open_parity = 1 if previous_edge == "rise" else 0
            if time % 2 != open_parity:
                time += 1
    return math.ceil((time - 1.5) / 2)


def main():
    parser = argparse.ArgumentParser(description="Turn the scan chain list into the flush bench's plusargs.")
    parser.add_argument("chain_list")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    path = pathlib.Path(args.chain_list)
    try:
        if not path.is_file():
            raise ListError(f"no chain list at {path}")
        chains = read_chains(path)
        missing = [chain for chain in range(CHAINS) if chain not in chains]
        extra = [chain for chain in chains if chain not in range(CHAINS)]
        if missing or extra:
            raise ListError(f"chains missing: {missing}, unexpected: {extra}")
        for chain in range(CHAINS):
            check_chain(chain, chains[chain])
    except ListError as error:
        sys.exit(f"chain_args: {path}: {error}")

    words = []
    for chain in range(CHAINS):
        rows = chains[chain]
        flops = sum(row["kind"] == "flop" for row in rows)
        lockups = sum(row["kind"] == "lockup" for row in rows)
        cycles = shift_cycles(rows)
        inverted = int(rows[-1]["edge"] == "inverted")
        words += [f"+chain{chain}_cycles={cycles}", f"+chain{chain}_inverted={inverted}",
                  f"+chain{chain}_flops={flops}", f"+chain{chain}_lockups={lockups}"]

    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(words) + "\n")


if __name__ == "__main__":
    main()
