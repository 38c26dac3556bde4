#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as db

MOVED_CELL = "sg13g2_sdfrbp_1"
SITE = 480                       # nm, one placement site
ACTIV = (1, 0)


def fail(message):
    sys.exit(f"base_layer_faults: {message}")


def move_def_cell(def_file, out_file):
    moved = None
    inside = False
    with open(def_file) as source, open(out_file, "w") as copy:
        for line in source:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                inside = False
            elif inside and moved is None and f" {MOVED_CELL} " in line:
                place = re.search(r"\+ PLACED \( (-?\d+) (-?\d+) \)", line)
                if place:
                    x = int(place.group(1)) + SITE
                    line = line[:place.start(1)] + str(x) + line[place.end(1):]
                    moved = line.split()[1]
            copy.write(line)
    if moved is None:
        fail(f"no placed {MOVED_CELL} in {def_file}")
    return moved


# Cells are made in the reverse order under new names, and every cell's
# instances are inserted in the reverse order, so that the copy is written
# in another order with other names and the same hierarchy. The top keeps
# its name, which the record holds.
def renamed_copy(layout, top, out_file):
    copy = db.Layout()
    copy.dbu = layout.dbu
    mapping = {}
    for index in reversed(range(layout.cells())):
        name = top.name if index == top.cell_index() else f"renamed_{len(mapping)}"
        mapping[index] = copy.create_cell(name).cell_index()
    for index, copy_index in mapping.items():
        source = layout.cell(index)
        target = copy.cell(copy_index)
        for layer in layout.layer_indexes():
            target.shapes(copy.layer(layout.get_info(layer))).insert(source.shapes(layer))
        for instance in reversed(list(source.each_inst())):
            array = instance.cell_inst.dup()
            array.cell_index = mapping[instance.cell_index]
            target.insert(array)
    copy.write(out_file)


def main():
    parser = argparse.ArgumentParser(description="Copies of a layout with one base-layer change each, "
                                                 "and one with renamed cells")
    parser.add_argument("gds")
    parser.add_argument("def_file")
    parser.add_argument("out_dir")
    args = parser.parse_args()

    moved = move_def_cell(args.def_file, os.path.join(args.out_dir, "cell_moved.def"))
    print(f"base_layer_faults: {moved} ({MOVED_CELL}) moved by {SITE} nm in cell_moved.def")

    layout = db.Layout()
    layout.read(args.gds)
    if len(layout.top_cells()) != 1:
        fail(f"{len(layout.top_cells())} top cells in {args.gds}")
    top = layout.top_cells()[0]

    # CELL MOVED
    instance = next((instance for instance in top.each_inst()
                     if layout.cell(instance.cell_index).name == MOVED_CELL and instance.size() == 1), None)
    if instance is None:
        fail(f"no single {MOVED_CELL} in {top.name}")
    place = instance.trans.disp
    instance.transform(db.Trans(SITE, 0))
    layout.write(os.path.join(args.out_dir, "cell_moved.gds"))
    instance.transform(db.Trans(-SITE, 0))
    print(f"base_layer_faults: the {MOVED_CELL} at {place} moved by {SITE} nm in cell_moved.gds")

    # SHAPE MOVED
    activ = layout.find_layer(*ACTIV)
    shape = next(top.shapes(activ).each(), None) if activ is not None else None
    if shape is None:
        fail(f"no shape on {ACTIV[0]}/{ACTIV[1]} in {top.name}")
    box = shape.bbox()
    shape.transform(db.Trans(10, 0))
    layout.write(os.path.join(args.out_dir, "shape_moved.gds"))
    shape.transform(db.Trans(-10, 0))
    print(f"base_layer_faults: the {ACTIV[0]}/{ACTIV[1]} shape at {box} moved by 10 nm in shape_moved.gds")

    renamed_copy(layout, top, os.path.join(args.out_dir, "renamed.gds"))
    print(f"base_layer_faults: {layout.cells() - 1} cells renamed and all written in the reverse order in renamed.gds")


if __name__ == "__main__":
    main()
