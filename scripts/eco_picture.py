#!/usr/bin/env python3
"""Draws the part of a routed DEF that an ECO changed, with its cells marked.

Every placed cell is drawn from the DEF and the LEF sizes: logic grey, fill
and decap dark, macros green, the ECO's gates red, its repair buffers
orange, its new registers yellow and its filler blue. The ECO's edit stage
lists the cells it added, by kind. The frame holds them with a margin.
"""
import argparse
import glob
import os
import re
import struct
import sys
import zlib

import numpy

COLOURS = {
    "logic": (150, 150, 160),
    "space": (60, 60, 70),
    "macro": (90, 170, 90),
    "gate": (230, 40, 40),
    "buffer": (250, 140, 20),
    "register": (250, 220, 30),
    "filler": (60, 140, 240),
}


def read_sizes(lef_dir):
    sizes = {}
    for path in glob.glob(os.path.join(lef_dir, "*.lef")):
        macro = None
        for line in open(path, errors="replace"):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_components(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    components = []
    for entry in section.split(";")[1:]:
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            components.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
    return components


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--added", required=True, help="the edit stage's list of added cells, a kind and a name a line")
    parser.add_argument("--resolution", type=float, default=0.5, help="microns a pixel")
    parser.add_argument("--margin", type=float, default=40.0, help="microns round the ECO's cells")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef_dir)
    added = {}
    for line in open(args.added):
        words = line.split()
        if len(words) != 2 or words[0] not in ("register", "gate", "buffer", "filler"):
            sys.exit(f"Error: cannot read '{line.rstrip()}' in {args.added}")
        added[words[1].replace("\\", "")] = words[0]
    components = read_components(args.def_file)
    if not components:
        sys.exit(f"Error: no placed component in {args.def_file}")

    def kind(name, master):
        if name in added:
            return added[name]
        if master.startswith("RM_"):
            return "macro"
        if re.match(r"sg13g2_(fill|decap)_", master):
            return "space"
        return "logic"

    # FRAME
    marked = [c for c in components if c[0] in added]
    missing = set(added) - {c[0] for c in marked}
    if not added or missing:
        sys.exit(f"Error: {len(missing)} of the {len(added)} added cells are not in {args.def_file}")
    x_min = min(c[2] for c in marked) - args.margin
    y_min = min(c[3] for c in marked) - args.margin
    x_max = max(c[2] + sizes[c[1]][0] for c in marked) + args.margin
    y_max = max(c[3] + sizes[c[1]][1] for c in marked) + args.margin
    width = int((x_max - x_min) / args.resolution) + 1
    height = int((y_max - y_min) / args.resolution) + 1
    image = numpy.zeros((height, width, 3), dtype=numpy.uint8)
    image[:, :] = (20, 20, 30)

    # CELLS
    # Marked cells are drawn last, so that they lie on top.
    order = {"space": 0, "logic": 1, "macro": 1, "filler": 2, "gate": 3, "buffer": 3, "register": 4}
    counts = {}
    for name, master, x, y, orient in sorted(components, key=lambda c: order[kind(c[0], c[1])]):
        if master not in sizes:
            continue
        cell_width, cell_height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        if x > x_max or y > y_max or x + cell_width < x_min or y + cell_height < y_min:
            continue
        left = max(0, int((x - x_min) / args.resolution))
        right = min(width, max(left + 1, int((x + cell_width - x_min) / args.resolution)))
        bottom = max(0, int((y - y_min) / args.resolution))
        top = min(height, max(bottom + 1, int((y + cell_height - y_min) / args.resolution)))
        category = kind(name, master)
        counts[category] = counts.get(category, 0) + 1
        colour = COLOURS[category]
        # A one-pixel gap round each cell keeps neighbours apart.
        if right - left > 2 and top - bottom > 2 and category != "macro":
            image[height - top + 1:height - bottom - 1, left + 1:right - 1] = colour
        else:
            image[height - top:height - bottom, left:right] = colour
    write_png(args.out, image)
    print(f"PICTURE {width} x {height} pixels at {args.resolution} um, from ({x_min:.1f}, {y_min:.1f}) to "
          f"({x_max:.1f}, {y_max:.1f}) um: " + ", ".join(f"{counts.get(k, 0)} {k}" for k in ("gate", "buffer", "register", "filler")))


if __name__ == "__main__":
    main()
