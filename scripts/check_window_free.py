#!/usr/bin/env python3
import argparse
import re
import sys

# Cycles from acceptance to the window's release at PRETRIGGER 15, from the
# table of times in Sarod-BPM interface, Parts. Each step of PRETRIGGER
# below 15 adds a sample period of fill, and the release may come one cycle
# later.
WINDOW_BUSY = {8: 167, 16: 104}

MEASURED = re.compile(r"^WINDOW_FREE bunches (\d+) min (\d+) max (\d+) pretrigger (\d+)$")
UNMEASURED = re.compile(r"^WINDOW_FREE_UNMEASURED aborted (\d+) reset (\d+) open (\d+)$")


def bound(lanes, pretrigger):
    return WINDOW_BUSY[lanes] + 2 * (15 - pretrigger) + 1


def main():
    parser = argparse.ArgumentParser(description="Window-free time of the sustained run against its bound")
    parser.add_argument("--log", required=True)
    parser.add_argument("--status", type=int, required=True, help="exit status of the simulation")
    parser.add_argument("--lanes", type=int, choices=sorted(WINDOW_BUSY), required=True)
    parser.add_argument("--name", default="window-free")
    args = parser.parse_args()

    faults = []
    results = []
    unmeasured = None
    try:
        with open(args.log, errors="replace") as log:
            lines = [line.rstrip("\n") for line in log]
    except OSError as error:
        print(f"{args.name}: FAIL, no log: {error}")
        return 1

    # BENCH VERDICT
    if args.status != 0:
        faults.append(f"the simulation ended with status {args.status}")
    bench_fails = [line for line in lines if line.startswith("BENCH FAIL")]
    if bench_fails:
        faults.append(f"the bench failed: {bench_fails[0]}")
    elif "BENCH PASS" not in lines:
        faults.append("the bench printed no BENCH PASS")

    # MONITOR LINES
    for line in lines:
        if not line.startswith("WINDOW_FREE"):
            continue
        measured = MEASURED.match(line)
        counted = UNMEASURED.match(line)
        if measured:
            bunches, shortest, longest, pretrigger = (int(value) for value in measured.groups())
            if bunches == 0 or shortest > longest or pretrigger > 15:
                faults.append(f"a monitor line out of range: {line}")
            else:
                results.append((bunches, shortest, longest, pretrigger))
        elif counted and unmeasured is None:
            unmeasured = tuple(int(value) for value in counted.groups())
        else:
            faults.append(f"a monitor line that cannot be read: {line}")

    if unmeasured is None:
        faults.append("the monitor printed no WINDOW_FREE_UNMEASURED line")
    if not results:
        faults.append("no bunch was measured")

    # BOUNDS
    for bunches, shortest, longest, pretrigger in results:
        limit = bound(args.lanes, pretrigger)
        print(f"WINDOW_FREE lanes {args.lanes} pretrigger {pretrigger} bunches {bunches} "
              f"min {shortest} max {longest} bound {limit}")
        if longest > limit:
            faults.append(f"max {longest} cycles over the bound of {limit} at PRETRIGGER {pretrigger}")
    if unmeasured is not None:
        print("windows not measured: %d aborted, %d cut by reset, %d still taken at the end" % unmeasured)

    if faults:
        for fault in faults:
            print(f"{args.name}: FAIL, {fault}")
        return 1
    print(f"{args.name}: PASS, {sum(result[0] for result in results)} bunches within the bound")
    return 0


if __name__ == "__main__":
    sys.exit(main())
