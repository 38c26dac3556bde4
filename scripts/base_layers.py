#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import subprocess
import sys
import time

import klayout.db as db

GENERATOR = "scripts/base_layers.py"
SECTION = "16-lane base layers"
LAYER_LINE = re.compile(r"^layer (\S+) (\d+)/(\d+) shapes (\d+) sha256 ([0-9a-f]{64})$")
TOP_LINE = re.compile(r"^top (\S+) dbu ([0-9.]+)$")
COMPONENTS_LINE = re.compile(r"^components (\d+) units (\d+) sha256 ([0-9a-f]{64})$")


class Failure(Exception):
    pass


# LAYER LIST
# The plan's table is the one list of base layers.
def read_plan_layers(plan_file):
    with open(plan_file) as text:
        lines = text.read().splitlines()
    try:
        start = lines.index(SECTION)
    except ValueError:
        raise Failure(f"{plan_file} has no section '{SECTION}'")
    end = len(lines)
    for number in range(start + 2, len(lines)):
        if re.fullmatch(r"[=~^-]{4,}", lines[number]) and lines[number - 1].strip():
            end = number - 1
            break
    body = lines[start + 2:end]
    try:
        first = body.index(".. list-table::")
    except ValueError:
        raise Failure(f"the section '{SECTION}' of {plan_file} has no list-table")

    rows = []
    for line in body[first + 1:]:
        if line.startswith("   * - "):
            rows.append([line[7:].strip()])
        elif line.startswith("     - ") and rows:
            rows[-1].append(line[7:].strip())
        elif line.startswith("       ") and rows:
            rows[-1][-1] += " " + line.strip()
        elif line.strip() and not line.startswith("   :"):
            break
    if len(rows) < 2:
        raise Failure(f"the table of '{SECTION}' has no rows")
    header = rows[0]
    if "Layer" not in header or "GDS" not in header:
        raise Failure(f"the table of '{SECTION}' has no Layer and GDS columns: {header}")

    layers = []
    for row in rows[1:]:
        if len(row) != len(header):
            raise Failure(f"the table of '{SECTION}' has a row of {len(row)} cells: {row}")
        name = row[header.index("Layer")].strip("`")
        number = re.fullmatch(r"(\d+)/(\d+)", row[header.index("GDS")])
        if not re.fullmatch(r"[A-Za-z0-9]+\.[a-z0-9]+", name) or not number:
            raise Failure(f"the table of '{SECTION}' has an unreadable row: {row}")
        layers.append((name, int(number.group(1)), int(number.group(2))))
    if len({(layer, datatype) for name, layer, datatype in layers}) != len(layers) or \
            len({name for name, layer, datatype in layers}) != len(layers):
        raise Failure(f"the table of '{SECTION}' names a layer twice")
    return layers


# GDS DIGESTS
# Each cell's digest on a layer covers its own shapes there and, for every
# placement of a cell that holds shapes on the layer below it, that cell's
# digest and the transformation. Both lists are sorted, so neither cell names
# nor the order in which cells and shapes were written enter.
def shape_key(shape):
    if shape.is_box() or shape.is_polygon() or shape.is_simple_polygon() or shape.is_path():
        return shape.polygon.to_s()
    if shape.is_text():
        return "text " + shape.text.to_s()
    raise Failure(f"a shape of an unexpected kind: {shape}")


def gds_digests(gds_file, layers):
    layout = db.Layout()
    layout.read(gds_file)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Failure(f"{gds_file} has {len(tops)} top cells")

    placements = {}
    for cell in layout.each_cell():
        placements[cell.cell_index()] = [
            (instance.cell_index, [trans.to_s() for trans in instance.cell_inst.each_cplx_trans()])
            for instance in cell.each_inst()]
    order = list(layout.each_cell_bottom_up())

    results = []
    for name, layer, datatype in layers:
        index = layout.find_layer(layer, datatype)
        digests = {}
        counts = {}
        for cell_index in order:
            cell = layout.cell(cell_index)
            entries = sorted(shape_key(shape) for shape in cell.shapes(index).each()) if index is not None else []
            count = len(entries)
            children = []
            for child, transformations in placements[cell_index]:
                if child in digests:
                    children += [f"{digests[child]} {trans}" for trans in transformations]
                    count += counts[child] * len(transformations)
            if entries or children:
                content = "\n".join(entries) + "\nplacements\n" + "\n".join(sorted(children))
                digests[cell_index] = hashlib.sha256(content.encode()).hexdigest()
                counts[cell_index] = count
        top = tops[0].cell_index()
        results.append((name, layer, datatype, counts.get(top, 0),
                        digests.get(top, hashlib.sha256(b"").hexdigest())))
    return tops[0].name, layout.dbu, results


# PLACED INSTANCES
def def_digest(def_file):
    with open(def_file) as text:
        content = text.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", content, re.M)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", content, re.S | re.M)
    if not units or not section:
        raise Failure(f"{def_file} has no units or no COMPONENTS section")

    entries = []
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise Failure(f"{def_file}: unreadable component '{' '.join(words[:6])}'")
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", " ".join(words))
        if not place:
            raise Failure(f"{def_file}: component {words[1]} is not placed")
        entries.append(f"{words[1]} {words[2]} {place.group(1)} {place.group(2)} {place.group(3)}")
    if len(entries) != int(section.group(1)):
        raise Failure(f"{def_file}: read {len(entries)} of {section.group(1)} components")
    entries.sort()
    digest = hashlib.sha256(("\n".join(entries) + "\n").encode()).hexdigest()
    return len(entries), int(units.group(1)), digest


# RECORD
def commit_name():
    try:
        commit = subprocess.run(["git", "rev-parse", "--short=12", "HEAD"], capture_output=True, text=True,
                                check=True).stdout.strip()
        changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                                 text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "an unknown commit"
    return commit + (" with local changes" if changes else "")


def write_record(args):
    layers = read_plan_layers(args.plan)
    start = time.time()
    top, dbu, results = gds_digests(args.gds, layers)
    gds_seconds = time.time() - start
    count, units, digest = def_digest(args.def_file)
    lines = [f"generated by {GENERATOR} from {args.gds} and {args.def_file} at commit {commit_name()}",
             f"top {top} dbu {dbu:g}"]
    lines += [f"layer {name} {layer}/{datatype} shapes {shapes} sha256 {value}"
              for name, layer, datatype, shapes, value in results]
    lines.append(f"components {count} units {units} sha256 {digest}")
    with open(args.out, "w") as record:
        record.write("\n".join(lines) + "\n")
    print(f"base_layers: {len(results)} layers and {count} components of {top} in {time.time() - start:.0f} s "
          f"({gds_seconds:.0f} s for the GDS), written to {args.out}")
    return 0


def read_record(record_file, layers):
    if not os.path.isfile(record_file):
        raise Failure(f"no record {record_file}")
    with open(record_file) as text:
        lines = text.read().splitlines()
    if not lines or not lines[0].startswith(f"generated by {GENERATOR} from "):
        raise Failure(f"{record_file} does not begin with 'generated by {GENERATOR}'")

    fields = {}
    for number, line in enumerate(lines[1:], 2):
        match = LAYER_LINE.match(line) or TOP_LINE.match(line) or COMPONENTS_LINE.match(line)
        if not match:
            raise Failure(f"{record_file}:{number}: unreadable line '{line}'")
        key = line.split()[1] if line.startswith("layer ") else line.split()[0]
        if key in fields:
            raise Failure(f"{record_file}:{number}: a second line for {key}")
        fields[key] = line
    expected = {f"{name}" for name, layer, datatype in layers} | {"top", "components"}
    missing = [key for key in expected if key not in fields]
    extra = [key for key in fields if key not in expected]
    if missing:
        raise Failure(f"{record_file}: no line for {sorted(missing)}")
    if extra:
        raise Failure(f"{record_file}: lines for {sorted(extra)}, which the plan's table does not list")
    for name, layer, datatype in layers:
        if LAYER_LINE.match(fields[name]).group(2, 3) != (str(layer), str(datatype)):
            raise Failure(f"{record_file}: {name} has another GDS number than in the plan")
    return fields


def compare_records(args):
    layers = read_plan_layers(args.plan)
    expected = read_record(args.expected, layers)
    actual = read_record(args.actual, layers)
    differences = [key for key in expected if expected[key] != actual[key]]
    if differences:
        print(f"FAIL base_layers: {len(differences)} lines of {args.actual} differ from {args.expected}")
        for key in differences:
            print(f"  {key}: expected '{expected[key]}'")
            print(f"  {' ' * len(key)}  found    '{actual[key]}'")
        return 1
    print(f"PASS base_layers: {len(layers)} layers and the placed components equal {args.expected}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Digests of a layout's base layers and placed instances")
    commands = parser.add_subparsers(dest="command", required=True)
    record = commands.add_parser("record", help="write the record of a layout")
    record.add_argument("--plan", required=True, help="the plan, whose table lists the base layers")
    record.add_argument("--gds", required=True)
    record.add_argument("--def", dest="def_file", required=True)
    record.add_argument("--out", required=True)
    compare = commands.add_parser("compare", help="compare a record with the expected one")
    compare.add_argument("--plan", required=True)
    compare.add_argument("--expected", required=True)
    compare.add_argument("--actual", required=True)
    args = parser.parse_args()
    try:
        return write_record(args) if args.command == "record" else compare_records(args)
    except (Failure, OSError, RuntimeError) as error:
        print(f"FAIL base_layers: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
