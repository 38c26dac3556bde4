#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

MODES = ["func", "shift", "capture"]
CORNERS = ["slow_1p08V_125C", "fast_1p32V_m40C", "typ_1p20V_25C"]
CHECKS = {"setup": "max", "hold": "min"}
WORST = 3
SRAM_MASTER = re.compile(r"^RM_IHPSG13_")
SLACK_TOLERANCE = 0.0002         # ns, two roundings of the fourth digit

COLUMNS = ["Fanout", "Cap", "Slew", "Delay", "Time"]
ROW = re.compile(r"^ *((?:\d+ +)?(?:-?\d+\.\d+ +){0,3}-?\d+\.\d+)(?: +([\^v]))? +(\S.*)$")
HEADER = re.compile(r"^Fanout +Cap +Slew +Delay +Time +Description$")
POINT = re.compile(r"^(Startpoint|Endpoint): (\S+)(?: \((.*)\))?$")
PIN = re.compile(r"^(\S+) \((\S+)\)$")
CLOCK_EDGE = re.compile(r"^clock (\S+) \((rise|fall) edge\)$")
CHECK_TIME = re.compile(r"^(library|clock gating|data check) (setup|hold|recovery|removal) time$")
LABELS = re.compile(r"^(clock source latency|clock network delay \((propagated|ideal)\)|input external delay"
                    r"|output external delay|clock uncertainty|clock reconvergence pessimism|max_delay|min_delay"
                    r"|time borrowed from endpoint|time given to startpoint|data arrival time|data required time)$")
SLACK = re.compile(r"^ +(-?\d+\.\d+) +slack \((MET|VIOLATED)\)$")


class ReportError(Exception):
    pass


class Row:
    def __init__(self, values, edge, text):
        self.values = values
        self.edge = edge
        self.text = text
        match = PIN.match(text)
        self.pin, self.master = match.groups() if match and edge else (None, None)

    @property
    def time(self):
        return self.values["Time"]

    @property
    def delay(self):
        return self.values.get("Delay", 0.0)


class Reader:
    def __init__(self, path):
        self.path = path
        self.lines = path.read_text().splitlines()
        self.position = 0

    def fail(self, message):
        raise ReportError(f"{self.path}:{self.position}: {message}")

    def at_end(self):
        while self.position < len(self.lines) and not self.lines[self.position].strip():
            self.position += 1
        return self.position == len(self.lines)

    def take(self, skip_blank=True):
        if skip_blank:
            self.at_end()
        if self.position == len(self.lines):
            self.fail("the report ends inside a path")
        line = self.lines[self.position]
        self.position += 1
        return line

    def take_match(self, pattern, what):
        line = self.take()
        match = pattern.match(line)
        if not match:
            self.fail(f"expected {what}, read: {line.strip()}")
        return match

    # Columns are right-aligned, but a wide value (such as a board load of
    # 10000 fF) pushes the rest of its line to the right, so the numbers are
    # read in order and belong to the last columns.
    def take_row(self):
        line = self.take(skip_blank=False)
        match = ROW.match(line)
        if not match:
            self.fail(f"unread line: {line.strip()}")
        numbers, edge, text = match.groups()
        row = Row(dict(zip(reversed(COLUMNS), map(float, reversed(numbers.split())))), edge or "", text)
        if not (row.pin or CLOCK_EDGE.match(text) or CHECK_TIME.match(text) or LABELS.match(text)):
            self.fail(f"unread line: {line.strip()}")
        return row

    def take_rule(self):
        line = self.take(skip_blank=False)
        if not re.fullmatch(r"-+", line):
            self.fail(f"expected a rule, read: {line.strip()}")


def read_point(reader, kind):
    match = reader.take_match(POINT, kind)
    if match.group(1) != kind:
        reader.fail(f"expected {kind}, read {match.group(1)}")
    name, described = match.group(2), match.group(3)
    if described is None and reader.position < len(reader.lines):
        following = reader.lines[reader.position].strip()
        if following.startswith("(") and following.endswith(")"):
            described = following[1:-1]
            reader.position += 1
    if described is None:
        reader.fail(f"{kind} {name} has no description")
    return name, described


def read_path(reader, path_type):
    path = {}
    path["start"], path["start_kind"] = read_point(reader, "Startpoint")
    path["end"], path["end_kind"] = read_point(reader, "Endpoint")
    path["type"] = path_type
    path["group"] = reader.take_match(re.compile(r"^Path Group: (.+)$"), "a path group").group(1)
    found_type = reader.take_match(re.compile(r"^Path Type: (max|min)$"), "a path type").group(1)
    if found_type != path_type:
        reader.fail(f"path type {found_type} in a report of {path_type} paths")
    reader.take_match(HEADER, "the column header")
    reader.take_rule()

    # ARRIVAL AND REQUIRED TIME
    for section, closing in (("arrival", "data arrival time"), ("required", "data required time")):
        rows = []
        if section == "required":
            reader.at_end()
        while not rows or rows[-1].text != closing:
            rows.append(reader.take_row())
        path[section] = rows

    # SUMMARY
    reader.take_rule()
    required = reader.take_row()
    arrival = reader.take_row()
    reader.take_rule()
    path["slack"] = float(reader.take_match(SLACK, "the slack line").group(1))
    if required.text != "data required time" or arrival.text != "data arrival time":
        reader.fail("the summary does not give required and arrival time")
    if abs(required.time - path["required"][-1].time) > SLACK_TOLERANCE or \
            abs(-arrival.time - path["arrival"][-1].time) > SLACK_TOLERANCE:
        reader.fail("the summary does not repeat the path's times")
    margin = path["required"][-1].time - path["arrival"][-1].time
    if abs((margin if path_type == "max" else -margin) - path["slack"]) > SLACK_TOLERANCE:
        reader.fail(f"slack {path['slack']} does not follow from the path's times")

    # Latch endpoints add a block on time borrowing.
    if not reader.at_end() and reader.lines[reader.position] == "Time Borrowing Information":
        while reader.position < len(reader.lines) and reader.lines[reader.position].strip():
            line = reader.lines[reader.position]
            if not re.fullmatch(r"Time Borrowing Information|-+|\S.*\s-?\d+\.\d+", line):
                reader.fail(f"unread line: {line.strip()}")
            reader.position += 1
    return path


def read_report(file, path_type):
    if not file.is_file():
        raise ReportError(f"{file}: no such report")
    reader = Reader(file)
    paths = []
    while not reader.at_end():
        line = reader.lines[reader.position]
        if not line.startswith("Startpoint:"):
            reader.position += 1
            reader.fail("no paths" if line.strip() == "No paths found." else f"unread line: {line.strip()}")
        paths.append(read_path(reader, path_type))
    if not paths:
        raise ReportError(f"{file}: empty report")
    return paths


def describe(path, file):
    arrival = path["arrival"]
    required = path["required"]

    # Where the data starts: after the input delay, or at the start point's
    # clock pin.
    launch_edge = next((row.time for row in arrival if CLOCK_EDGE.match(row.text)), None)
    launch_latency = None
    first = next((index for index, row in enumerate(arrival) if row.text == "input external delay"), None)
    if first is None:
        first = next((index for index, row in enumerate(arrival)
                      if row.pin and row.pin.startswith(path["start"] + "/")), None)
        if first is None or launch_edge is None:
            raise ReportError(f"{file}: path from {path['start']} to {path['end']} never reaches its start point")
        launch_latency = arrival[first].time - launch_edge
    stages = [row for row in arrival[first + 1:] if row.pin]
    if not stages:
        raise ReportError(f"{file}: path from {path['start']} to {path['end']} has no stage")

    parts = []

    # ENDPOINT
    end_kind = path["end_kind"]
    end_pin = stages[-1].pin.rsplit("/", 1)[-1]
    check = next((row for row in required if CHECK_TIME.match(row.text)), None)
    check_kind = CHECK_TIME.match(check.text).group(2) if check else None
    check_text = ""
    if check:
        needed = -check.delay if path["type"] == "max" else check.delay
        check_text = f" ({check_kind} time {needed:.2f} ns)"
    if "output port" in end_kind:
        parts.append("output port")
    elif check_kind in ("recovery", "removal"):
        parts.append(f"{check_kind} check at {end_pin}{check_text}")
    elif "latch" in end_kind:
        parts.append(f"latch {end_pin}{check_text}")
    elif "internal path endpoint" in end_kind:
        parts.append(f"{stages[-1].master} pin {end_pin}")
    elif SRAM_MASTER.match(stages[-1].master):
        parts.append(f"SRAM pin {end_pin}{check_text}")
    else:
        parts.append(f"register {end_pin}{check_text}")

    # BUDGETS
    for row in arrival + required:
        if row.text in ("input external delay", "output external delay") and row.delay:
            parts.append(f"{row.text.split()[0]} delay {abs(row.delay):.2f} ns")
        elif row.text in ("max_delay", "min_delay"):
            parts.append(f"{row.text.replace('_', ' ')} {row.delay:.2f} ns")

    # DATA PATH
    # Each driver's line holds its cell and the wire behind it.
    drivers = [row for row in stages if "Fanout" in row.values]
    if not drivers:
        raise ReportError(f"{file}: path from {path['start']} to {path['end']} has no driver")
    largest = max(drivers, key=lambda row: row.delay)
    instance = largest.pin.rsplit("/", 1)[0] if largest.master not in ("in", "out") else largest.pin
    data_delay = arrival[-1].time - arrival[first].time
    count = f"{len(drivers)} stage" + ("s" if len(drivers) > 1 else "")
    parts.append(f"{count} in {data_delay:.2f} ns, largest {instance} ({largest.master}) "
                 f"{largest.delay:.2f} ns")

    # CLOCK SKEW
    capture_edge = next((row.time for row in required if CLOCK_EDGE.match(row.text)), None)
    capture_pins = [row for row in required if row.pin]
    if capture_edge is not None and capture_pins:
        capture_latency = capture_pins[-1].time - capture_edge
        if launch_latency is None:
            parts.append(f"capture clock latency {capture_latency:.2f} ns")
        elif "output port" in path["end_kind"]:
            parts.append(f"forwarded clock skew {capture_latency - launch_latency:+.2f} ns")
        else:
            parts.append(f"clock skew {capture_latency - launch_latency:+.2f} ns")
    return ", ".join(parts)


def main():
    parser = argparse.ArgumentParser(description="Worst setup and hold paths of each mode over the corners, "
                                                 "as a reStructuredText table")
    parser.add_argument("timing", help="sign-off timing folder, holding MODE/CORNER/setup.rpt and hold.rpt")
    parser.add_argument("--out", help="table to write, instead of standard output")
    args = parser.parse_args()
    timing = pathlib.Path(args.timing)
    if args.out:
        pathlib.Path(args.out).unlink(missing_ok=True)

    rows = []
    try:
        for mode in MODES:
            for check, path_type in CHECKS.items():
                found = []
                for order, corner in enumerate(CORNERS):
                    file = timing / mode / corner / f"{check}.rpt"
                    for path in read_report(file, path_type):
                        found.append((path["slack"], order, corner, path, describe(path, file)))
                found.sort(key=lambda item: item[:2])
                rows += [(mode, check) + item for item in found[:WORST]]
    except (OSError, UnicodeDecodeError, ReportError) as error:
        print(f"FAIL worst_paths: {error}", file=sys.stderr)
        return 1

    lines = [
        f".. generated by scripts/worst_paths.py from {args.timing}",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Mode",
        "     - Check",
        "     - Slack (ns)",
        "     - Corner",
        "     - Path group",
        "     - Start point",
        "     - End point",
        "     - Limited by",
    ]
    for mode, check, slack, order, corner, path, limited in rows:
        lines += [
            f"   * - {mode}",
            f"     - {check}",
            f"     - {slack:+.3f}",
            f"     - {corner}",
            f"     - {path['group']}",
            f"     - ``{path['start']}``",
            f"     - ``{path['end']}``",
            f"     - {limited}",
        ]
    table = "\n".join(lines) + "\n"
    if args.out:
        pathlib.Path(args.out).write_text(table)
    else:
        sys.stdout.write(table)
    return 0


if __name__ == "__main__":
    sys.exit(main())
