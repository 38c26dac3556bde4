#!/usr/bin/env python3
"""Flow against sign-off: worst slack by mode and corner, and the worst hold endpoints at the fast corner."""
import argparse
import json
import pathlib
import re
import sys


def fail(message):
    print(f"FAIL correlation: {message}")
    sys.exit(1)


def flow_summary(path):
    slacks = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"^(\w+)_(slow|fast)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)$", line)
        if match:
            mode, corner, setup, _, hold = match.groups()
            slacks[(mode, corner)] = (float(setup), float(hold))
        elif line.startswith("scene") or line.startswith("Design area"):
            continue
        else:
            fail(f"unread line in {path}: {line}")
    if not slacks:
        fail(f"no scene in {path}")
    return slacks


def flow_hold(path):
    slacks = {}
    for line in pathlib.Path(path).read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 2:
            fail(f"unread line in {path}: {line}")
        endpoint, slack = fields[0], float(fields[1])
        slacks[endpoint] = min(slack, slacks.get(endpoint, slack))
    if not slacks:
        fail(f"no endpoint in {path}")
    return slacks


def signoff_hold(path):
    slacks = {}
    for line in pathlib.Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != "min" or fields[2] not in ("hold", "output"):
            continue
        if len(fields) < 6:
            fail(f"unread slack line in {path}: {line}")
        endpoint, slack = fields[5], float(fields[4])
        slacks[endpoint] = min(slack, slacks.get(endpoint, slack))
    if not slacks:
        fail(f"no hold slack in {path}")
    return slacks


def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
    return lines + [rule, ""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow-summary", required=True)
    parser.add_argument("--flow-hold", required=True, help="pattern with MODE for the flow's fast-corner hold tables")
    parser.add_argument("--signoff-dir", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True, help="NAME=SIGNOFF_CORNER for each flow corner")
    parser.add_argument("--fast", required=True, help="sign-off name of the fast corner")
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    signoff_dir = pathlib.Path(args.signoff_dir)
    report = json.loads((signoff_dir / "report.json").read_text())
    figures = report.get("figures", {})
    corners = dict(item.split("=", 1) for item in args.corners)
    flow = flow_summary(args.flow_summary)

    rows = []
    for mode in args.modes:
        for corner, signoff_corner in corners.items():
            if (mode, corner) not in flow:
                fail(f"no {mode} {corner} scene in {args.flow_summary}")
            signoff = []
            for side in ("setup", "hold"):
                key = f"{side}_slack_{mode}_{signoff_corner}_ns"
                if key not in figures:
                    fail(f"no figure {key} in {signoff_dir / 'report.json'}")
                signoff.append(figures[key])
            setup, hold = flow[(mode, corner)]
            rows.append([mode, corner, f"{setup:+.3f}", f"{signoff[0]:+.3f}", f"{setup - signoff[0]:+.3f}",
                         f"{hold:+.3f}", f"{signoff[1]:+.3f}", f"{hold - signoff[1]:+.3f}"])
    lines = [args.title, "=" * len(args.title), "",
             f"Sign-off verdict: {report.get('verdict', 'none')}. Slacks in ns, flow less sign-off in the difference columns.", ""]
    lines += table(["mode", "corner", "flow setup", "sign-off setup", "diff", "flow hold", "sign-off hold", "diff"], rows)

    differences = []
    for mode in args.modes:
        flow_slacks = flow_hold(args.flow_hold.replace("MODE", mode))
        signoff_slacks = signoff_hold(signoff_dir / "timing" / mode / args.fast / "sta.tsv")
        rows = []
        for endpoint, slack in sorted(signoff_slacks.items(), key=lambda item: item[1])[:args.count]:
            if endpoint not in flow_slacks:
                fail(f"{endpoint} has a hold slack at sign-off but none in the flow's {mode} table")
            difference = flow_slacks[endpoint] - slack
            differences.append(abs(difference))
            rows.append([endpoint, f"{flow_slacks[endpoint]:+.3f}", f"{slack:+.3f}", f"{difference:+.3f}"])
        lines += [f"{args.count} worst hold endpoints of {mode} at the fast corner, by sign-off", ""]
        lines += table(["endpoint", "flow", "sign-off", "diff"], rows)
    lines.append(f"Largest difference over these endpoints: {max(differences):.3f} ns; mean {sum(differences) / len(differences):.3f} ns.")
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"correlation: {len(differences)} endpoints compared, largest difference {max(differences):.3f} ns, in {args.out}")


if __name__ == "__main__":
    main()
