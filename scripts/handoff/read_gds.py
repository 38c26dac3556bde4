import re
import sys

import pya

# Given by klayout -rd: gds_file, def_file, top.


def fail(message):
    print(f"FAIL gds: {message}")
    sys.exit(1)


try:
    with open(def_file) as text:
        header = text.read(100000)
except OSError as error:
    fail(str(error))
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", header, re.M)
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", header, re.M)
if not units or not die:
    fail(f"{def_file} gives no units or die area")
die_um = pya.DBox(*[int(value) / int(units.group(1)) for value in die.groups()])

layout = pya.Layout()
try:
    layout.read(gds_file)
except RuntimeError as error:
    fail(str(error))
names = [cell.name for cell in layout.top_cells()]
if names != [top]:
    fail(f"top cells {names}, expected {top}")
box = layout.top_cells()[0].dbbox()
if box != die_um:
    fail(f"{top} spans {box} um, the die is {die_um} um")
print(f"PASS gds: top cell {top} spans the die {die_um} um, {layout.cells()} cells")
