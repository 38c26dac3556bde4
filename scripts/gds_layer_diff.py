"""Lists the GDS layers on which two layouts differ, cell by cell.

Run with klayout -zz -r scripts/gds_layer_diff.py -rd old_file=A.gds
-rd new_file=B.gds -rd top=NAME -rd out_file=TABLE.rst, and optionally
-rd map_file=LAYERS.map, a stream layer map that names the layers. Shapes and instances
are compared in each cell of the same name, without flattening. The table
gives, for each layer and datatype, the shapes found in one layout only, and
the instances that differ in each cell.
"""
import sys

import klayout.db as db

old_file = globals().get("old_file")
new_file = globals().get("new_file")
top = globals().get("top")
out_file = globals().get("out_file")
if not (old_file and new_file and top and out_file):
    print("Error: old_file, new_file, top and out_file are needed")
    sys.exit(1)

names = {}
map_file = globals().get("map_file")
if map_file:
    for line in open(map_file):
        words = line.split()
        if len(words) == 4 and not line.startswith("#") and words[2].isdigit() and words[3].isdigit():
            key = (int(words[2]), int(words[3]))
            kinds = words[1].split(",")
            label = words[0] + ("" if "NET" in kinds or "VIA" in kinds else " " + words[1].lower())
            names.setdefault(key, label)


def layer_name(layer):
    return names.get(layer, f"{layer[0]}/{layer[1]}")


old = db.Layout()
old.read(old_file)
new = db.Layout()
new.read(new_file)
if not old.has_cell(top) or not new.has_cell(top):
    print(f"Error: both layouts need the cell {top}")
    sys.exit(1)


class Differences(db.LayoutDiff):
    def __init__(self):
        super().__init__()
        self.shapes = {}
        self.instances = {}
        self.cells = []
        self.cell = None
        self.layer = None
        self.on_begin_cell = self.begin_cell
        self.on_begin_layer = self.begin_layer
        self.on_polygon_in_a_only = lambda shape, prop: self.count("old only")
        self.on_polygon_in_b_only = lambda shape, prop: self.count("new only")
        self.on_path_in_a_only = lambda shape, prop: self.count("old only")
        self.on_path_in_b_only = lambda shape, prop: self.count("new only")
        self.on_box_in_a_only = lambda shape, prop: self.count("old only")
        self.on_box_in_b_only = lambda shape, prop: self.count("new only")
        self.on_text_in_a_only = lambda shape, prop: self.count("old only")
        self.on_text_in_b_only = lambda shape, prop: self.count("new only")
        self.on_instance_in_a_only = lambda instance, prop: self.count_instance("old only", old, instance)
        self.on_instance_in_b_only = lambda instance, prop: self.count_instance("new only", new, instance)
        self.on_cell_in_a_only = lambda cell: self.cells.append(("old only", cell.name))
        self.on_cell_in_b_only = lambda cell: self.cells.append(("new only", cell.name))

    def begin_cell(self, cell_a, cell_b):
        self.cell = cell_a.name if cell_a else cell_b.name

    def begin_layer(self, layer, index_a, index_b):
        self.layer = (layer.layer, layer.datatype)

    def count(self, side):
        key = (self.layer, self.cell)
        self.shapes.setdefault(key, {"old only": 0, "new only": 0})[side] += 1

    def count_instance(self, side, layout, instance):
        name = layout.cell(instance.cell_index).name
        self.instances.setdefault((self.cell, name), {"old only": 0, "new only": 0})[side] += instance.size()


diff = Differences()
same = diff.compare(old, new, db.LayoutDiff.Verbose | db.LayoutDiff.NoLayerNames | db.LayoutDiff.SmartCellMapping)

lines = ["Layers that differ", "------------------", ""]
if same:
    lines.append("The two layouts are equal.")
else:
    lines += [".. list-table::", "   :header-rows: 1", "", "   * - Layer", "     - GDS", "     - Cell",
              "     - Shapes in the old layout only", "     - Shapes in the new layout only"]
    for (layer, cell), counts in sorted(diff.shapes.items()):
        lines += [f"   * - {layer_name(layer)}", f"     - {layer[0]}/{layer[1]}", f"     - {cell}",
                  f"     - {counts['old only']}",
                  f"     - {counts['new only']}"]
    lines += ["", ".. list-table::", "   :header-rows: 1", "", "   * - Cell", "     - Instance of",
              "     - Instances in the old layout only", "     - Instances in the new layout only"]
    for (cell, name), counts in sorted(diff.instances.items()):
        lines += [f"   * - {cell}", f"     - {name}", f"     - {counts['old only']}", f"     - {counts['new only']}"]
    for side, name in diff.cells:
        lines.append(f"\nCell {name}: in the {side.split()[0]} layout only.")
open(out_file, "w").write("\n".join(lines) + "\n")
layers = sorted({layer for layer, cell in diff.shapes})
print(f"GDS DIFF {'equal' if same else 'differ'}: {len(layers)} layers with shapes that differ: "
      + ", ".join(f"{layer_name(layer)} ({layer[0]}/{layer[1]})" for layer in layers))
