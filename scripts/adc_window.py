#!/usr/bin/env python3
import argparse
import csv
import re
import sys

WINDOW_COLUMNS = ["corner", "port", "edge", "setup_slack_ns", "hold_slack_ns", "input_max_ns", "input_min_ns",
                  "setup_ns", "hold_ns", "window_ns", "setup_endpoint", "hold_endpoint"]
PATH_COLUMNS = ["corner", "port", "pad", "endpoint", "role", "cells", "cell_early_ns", "cell_late_ns",
                "path_late_ns", "repeaters"]
REPEATER = re.compile(r"^(\S+)\((\w+)\)$")


def read_table(path, columns, corner, numbers):
    notes = []
    rows = []
    with open(path, newline="") as table:
        lines = table.read().splitlines()
    while lines and lines[0].startswith("# "):
        notes.append(lines.pop(0)[2:])
    reader = csv.DictReader(lines, delimiter="\t")
    if reader.fieldnames != columns:
        raise ValueError(f"{path}: columns {reader.fieldnames}, expected {columns}")
    for number, row in enumerate(reader, start=len(notes) + 2):
        if None in row or None in row.values() or row["corner"] != corner:
            raise ValueError(f"{path}:{number}: unread line")
        try:
            for key in numbers:
                row[key] = float(row[key])
        except ValueError:
            raise ValueError(f"{path}:{number}: unread line")
        rows.append(row)
    if not rows:
        raise ValueError(f"{path}: no rows")
    return notes, rows


def bit_order(port):
    match = re.match(r"^(\w+)\[(\d+)\]$", port)
    if not match:
        raise ValueError(f"port {port} is not a bus bit")
    return match.group(1), int(match.group(2))


def check_corner(corner, windows, paths):
    ports = sorted({row["port"] for row in windows}, key=bit_order)
    for port in ports:
        edges = sorted(row["edge"] for row in windows if row["port"] == port)
        if edges != ["fall", "rise"]:
            raise ValueError(f"{corner}: {port} has the edges {edges}, not one rise and one fall")
        roles = [row["role"] for row in paths if row["port"] == port]
        if "capture" not in roles:
            raise ValueError(f"{corner}: {port} has no pad path to a capture register")
    for row in paths:
        if row["port"] not in ports or row["role"] not in ("capture", "scan"):
            raise ValueError(f"{corner}: pad path row {row['port']} {row['endpoint']} is not of a measured port")
        repeaters = [] if row["repeaters"] == "" else row["repeaters"].split(" ")
        if len(repeaters) != int(row["cells"]) or not all(REPEATER.match(item) for item in repeaters):
            raise ValueError(f"{corner}: {row['port']} to {row['endpoint']} lists {row['repeaters']!r} "
                             f"for {row['cells']} cells")
    return ports


def extremes(windows, paths):
    widest = max(windows, key=lambda row: row["window_ns"])
    largest = max(paths, key=lambda row: row["cell_late_ns"])
    return (f"widest window {widest['window_ns']:.3f} ns at {widest['port']} {widest['edge']}; "
            f"largest pad path delay {largest['cell_late_ns']:.3f} ns at {largest['port']} to "
            f"{largest['endpoint']} ({int(largest['cells'])} cells)")


def kinds(repeaters):
    delay = buffer = inverter = 0
    for item in repeaters.split():
        master = REPEATER.match(item).group(2)
        if "dlygate" in master:
            delay += 1
        elif "_inv_" in master:
            inverter += 1
        else:
            buffer += 1
    return f"{delay} / {buffer} / {inverter}"


def main():
    parser = argparse.ArgumentParser(description="ADC capture window and pad path report from the corner tables")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--windows", nargs="+", required=True, help="window tables, one a corner, in corner order")
    parser.add_argument("--pad-paths", nargs="+", required=True, help="pad path tables, one a corner")
    parser.add_argument("--report", required=True, help="report to write (reStructuredText)")
    args = parser.parse_args()
    if not len(args.corners) == len(args.windows) == len(args.pad_paths):
        print("FAIL adc_window: give one window table and one pad path table for each corner")
        return 1

    corners = []
    try:
        for corner, window_path, pad_path in zip(args.corners, args.windows, args.pad_paths):
            notes, windows = read_table(window_path, WINDOW_COLUMNS, corner, WINDOW_COLUMNS[3:10])
            if len(notes) != 2 or not notes[0].startswith(f"inputs at the {corner} corner: ") or \
                    not notes[1].startswith("setup_ns = "):
                raise ValueError(f"{window_path}: the inputs and the derivation are not its comment lines")
            paths = read_table(pad_path, PATH_COLUMNS, corner, PATH_COLUMNS[5:9])[1]
            ports = check_corner(corner, windows, paths)
            corners.append((corner, notes, windows, paths, ports))
    except (OSError, ValueError) as error:
        print(f"FAIL adc_window: {error}")
        return 1
    port_sets = {tuple(entry[4]) for entry in corners}
    if len(port_sets) != 1:
        print("FAIL adc_window: the corners measured different ports")
        return 1

    lines = [
        "ADC capture window",
        "==================",
        "",
        "Each ADC data bit is timed from its port to each capturing edge of its",
        "ADC clock in the function mode, with propagated clocks and the corner's",
        "parasitics. The worst setup and hold paths give the time for which the",
        "data must be stable at the pin before and after the capturing edge at the",
        "clock pin:",
        "",
        "- setup = capture edge - (launch edge + input delay -max) - setup slack,",
        "  the launch edge being the other edge half a period earlier",
        "- hold = (launch edge + input delay -min) - capture edge - hold slack, the",
        "  launch edge being the capturing edge itself",
        "- window = setup + hold",
        "",
        "Both pins are taken as the SDC models the board, so the driving cell's",
        "delay at each pin counts as the chip's. A negative hold time means that",
        "the data may change before the edge.",
        "",
        "The pad paths list the buffers, inverters and delay cells between each",
        "data pad's core pin and each register input that it reaches. The cell",
        "delay is their sum on the timed path, early and late with the SDC's",
        "derates, and the last column runs from the core pin to the register input",
        "with the wires.",
        "",
    ]
    for corner, notes, windows, paths, ports in corners:
        title = f"{corner.capitalize()} corner"
        inputs = notes[0].split(": ", 1)[1]
        lines += [title, "-" * len(title), "", f"Inputs: {inputs}.", "", f"Summary: {extremes(windows, paths)}.", ""]
        lines += [
            ".. list-table:: Capture window",
            "   :header-rows: 1",
            "",
            "   * - Port",
            "     - Edge",
            "     - Setup slack (ns)",
            "     - Hold slack (ns)",
            "     - Setup (ns)",
            "     - Hold (ns)",
            "     - Window (ns)",
            "     - Register",
        ]
        for row in sorted(windows, key=lambda row: (bit_order(row["port"]), row["edge"] != "rise")):
            ends = {row["setup_endpoint"], row["hold_endpoint"]}
            lines += [f"   * - ``{row['port']}``", f"     - {row['edge']}", f"     - {row['setup_slack_ns']:.3f}",
                      f"     - {row['hold_slack_ns']:.3f}", f"     - {row['setup_ns']:.3f}",
                      f"     - {row['hold_ns']:.3f}", f"     - {row['window_ns']:.3f}",
                      "     - " + ", ".join(f"``{end}``" for end in sorted(ends))]
        lines += [
            "",
            ".. list-table:: Pad paths",
            "   :header-rows: 1",
            "",
            "   * - Port",
            "     - Register input",
            "     - Role",
            "     - Cells",
            "     - Delay / buffer / inverter",
            "     - Cell delay, early (ns)",
            "     - Cell delay, late (ns)",
            "     - Core pin to register, late (ns)",
        ]
        for row in sorted(paths, key=lambda row: (bit_order(row["port"]), row["role"], row["endpoint"])):
            lines += [f"   * - ``{row['port']}``", f"     - ``{row['endpoint']}``", f"     - {row['role']}",
                      f"     - {int(row['cells'])}", f"     - {kinds(row['repeaters'])}",
                      f"     - {row['cell_early_ns']:.3f}", f"     - {row['cell_late_ns']:.3f}",
                      f"     - {row['path_late_ns']:.3f}"]
        lines.append("")
    with open(args.report, "w") as report:
        report.write("\n".join(lines))

    for corner, notes, windows, paths, ports in corners:
        print(f"ADC WINDOW {corner}: {extremes(windows, paths)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
