#!/usr/bin/env python3
import argparse
import csv
import sys

COLUMNS = ["corner", "clock", "edge", "pin", "kind", "early_ns", "late_ns", "pad_early_ns", "pad_late_ns"]


KINDS = ("register", "sram", "port_clock", "port_data")


def read_arrivals(paths, corners):
    sinks = {}
    ports = {}
    for path in paths:
        with open(path, newline="") as table:
            reader = csv.DictReader(table, delimiter="\t")
            if reader.fieldnames != COLUMNS:
                raise ValueError(f"{path}: columns {reader.fieldnames}, expected {COLUMNS}")
            for row in reader:
                try:
                    times = [float(row[key]) for key in COLUMNS[5:]]
                except (TypeError, ValueError):
                    raise ValueError(f"{path}: unread line {row}")
                early, late, pad_early, pad_late = times
                if row["kind"] not in KINDS or row["edge"] not in ("rise", "fall") or late < early:
                    raise ValueError(f"{path}: unread line {row}")
                if row["kind"].startswith("port_"):
                    ports.setdefault(row["corner"], {}).setdefault(row["clock"], []).append(
                        (row["pin"], row["kind"], early - (pad_early + pad_late) / 2, late - (pad_early + pad_late) / 2))
                    continue
                insertion = (early + late) / 2 - (pad_early + pad_late) / 2
                sinks.setdefault(row["corner"], {}).setdefault((row["clock"], row["edge"]), []).append(
                    (row["pin"], row["kind"], insertion))
    missing = [corner for corner in corners if corner not in sinks]
    if missing:
        raise ValueError(f"no arrivals for the corners {missing}")
    return sinks, ports


def main():
    parser = argparse.ArgumentParser(description="Clock insertion and skew by domain, SRAM clock pins included")
    parser.add_argument("arrivals", nargs="+", help="tables written by clock_arrivals.tcl")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--insertion-clock", required=True)
    parser.add_argument("--max-insertion", type=float, required=True)
    parser.add_argument("--max-skew", type=float, required=True)
    parser.add_argument("--srams", type=int, required=True, help="SRAM clock pins expected")
    parser.add_argument("--forwarded", nargs="+", required=True, help="forwarded clocks whose ports are reported")
    parser.add_argument("--report", required=True, help="clock report to write (reStructuredText)")
    parser.add_argument("--note", default="", help="a sentence on the corners and parasitics, for the report")
    args = parser.parse_args()

    try:
        sinks, ports = read_arrivals(args.arrivals, args.corners)
    except (OSError, ValueError) as error:
        print(f"FAIL clock_arrivals: {error}")
        return 1

    failures = []
    summary = []
    srams = {}
    for corner in args.corners:
        for clock in args.clocks:
            if not any((clock, edge) in sinks[corner] for edge in ("rise", "fall")):
                failures.append(f"clock_sinks: {clock} has no sinks at {corner}")
            for edge in ("rise", "fall"):
                rows = sinks[corner].get((clock, edge), [])
                if not rows:
                    continue
                latest = max(rows, key=lambda row: row[2])
                earliest = min(rows, key=lambda row: row[2])
                skew = latest[2] - earliest[2]
                summary.append((clock, edge, corner, len(rows), earliest[2], latest[2], skew))
                if skew > args.max_skew:
                    failures.append(f"clock_skew: {clock} {edge} at {corner} {skew:.3f} ns > {args.max_skew} "
                                    f"({earliest[0]} {earliest[2]:.3f}, {latest[0]} {latest[2]:.3f})")
                if clock == args.insertion_clock and latest[2] > args.max_insertion:
                    failures.append(f"clock_insertion: {clock} {edge} at {corner} {latest[2]:.3f} ns > "
                                    f"{args.max_insertion} ({latest[0]})")
                for pin, kind, insertion in rows:
                    if kind == "sram":
                        srams.setdefault(pin, {})[corner] = (clock, insertion)
    # FORWARDED PORTS
    # Clock to data at the pads: each data port's arrival less the forwarded
    # clock's, from the same core clock edge.
    forwarded = []
    for corner in args.corners:
        for clock in args.forwarded:
            rows = ports.get(corner, {}).get(clock, [])
            clock_rows = [row for row in rows if row[1] == "port_clock"]
            data_rows = [row for row in rows if row[1] == "port_data"]
            if len(clock_rows) != 1 or not data_rows:
                failures.append(f"forwarded_ports: {clock} at {corner} has {len(clock_rows)} clock and "
                                f"{len(data_rows)} data ports")
                continue
            clock_middle = (clock_rows[0][2] + clock_rows[0][3]) / 2
            offsets = [(row[2] - clock_middle, row[3] - clock_middle) for row in data_rows]
            forwarded.append((clock, corner, len(data_rows), clock_rows[0][2], clock_rows[0][3],
                              min(offset[0] for offset in offsets), max(offset[1] for offset in offsets)))
    for pin, corners in srams.items():
        if sorted(corners) != sorted(args.corners):
            failures.append(f"sram_pins: {pin} lacks a corner")
    if len(srams) != args.srams:
        failures.append(f"sram_pins: {len(srams)} SRAM clock pins found, {args.srams} expected")

    # CLOCK REPORT
    lines = [
        "Clock report",
        "============",
        "",
        "Clock insertion delay from each clock pad, taken midway between the early",
        "and late arrival of the routed design with extracted parasitics, in the",
        "function mode. A register that takes the falling edge is measured from the",
        "falling edge at the pad. Skew is the spread of insertion over the registers",
        "and SRAM clock pins of a domain that take the same edge.",
        "",
    ]
    if args.note:
        lines += [args.note, ""]
    lines += [
        "SRAM clock pins",
        "---------------",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Clock pin",
        "     - Clock",
    ]
    lines += [f"     - {corner} (ns)" for corner in args.corners]
    for pin in sorted(srams):
        lines.append(f"   * - ``{pin}``")
        lines.append(f"     - ``{srams[pin][args.corners[0]][0]}``")
        lines += [f"     - {srams[pin][corner][1]:.3f}" if corner in srams[pin] else "     - missing"
                  for corner in args.corners]
    lines += [
        "",
        "Domains",
        "-------",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Clock",
        "     - Edge",
        "     - Corner",
        "     - Sinks",
        "     - Earliest (ns)",
        "     - Latest (ns)",
        "     - Skew (ns)",
    ]
    for clock, edge, corner, count, earliest, latest, skew in summary:
        lines += [f"   * - ``{clock}``", f"     - {edge}", f"     - {corner}", f"     - {count}",
                  f"     - {earliest:.3f}", f"     - {latest:.3f}", f"     - {skew:.3f}"]
    lines += [
        "",
        "Forwarded ports",
        "---------------",
        "",
        "Arrival at the port of the core clock edge that launches the forwarded",
        "clock and its data, from the core clock pad, and each data port less the",
        "clock port (the data changes on the edge at which the forwarded clock",
        "falls).",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Clock",
        "     - Corner",
        "     - Data ports",
        "     - Clock port, early to late (ns)",
        "     - Data less clock, earliest to latest (ns)",
    ]
    for clock, corner, count, clock_early, clock_late, offset_low, offset_high in forwarded:
        lines += [f"   * - ``{clock}``", f"     - {corner}", f"     - {count}",
                  f"     - {clock_early:.3f} to {clock_late:.3f}", f"     - {offset_low:+.3f} to {offset_high:+.3f}"]
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")

    for clock, edge, corner, count, earliest, latest, skew in summary:
        print(f"{clock:10s} {edge:4s} {corner:5s} sinks {count:5d} insertion {earliest:.3f} to {latest:.3f} ns, "
              f"skew {skew:.3f} ns")
    for clock, corner, count, clock_early, clock_late, offset_low, offset_high in forwarded:
        print(f"{clock:10s} {corner:5s} ports {count:2d} clock {clock_early:.3f} to {clock_late:.3f} ns, "
              f"data less clock {offset_low:+.3f} to {offset_high:+.3f} ns")
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        return 1
    print(f"PASS clocks: insertion of {args.insertion_clock} at most {args.max_insertion} ns, "
          f"skew at most {args.max_skew} ns in {len(args.clocks)} domains at {len(args.corners)} corners")
    return 0


if __name__ == "__main__":
    sys.exit(main())
