import re
import sys

import pya


def fail(message):
    print(f"mark spares: {message}", file=sys.stderr)
    sys.exit(1)


# Given by klayout -rd: picture, def_file, out_file. The picture must frame
# the die exactly, as the part's picture script does.
text = open(def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text)
if not die:
    fail(f"no die from the origin in {def_file}")
die_x, die_y = int(die.group(1)), int(die.group(2))

clusters = {}
for name, x, y in re.findall(r"^\s*- (spare_\d+)_\S+ \S+ .*?\+ (?:PLACED|FIXED) \( (\d+) (\d+) \)", text, re.M):
    box = clusters.setdefault(name, [int(x), int(y), int(x), int(y)])
    box[0], box[1] = min(box[0], int(x)), min(box[1], int(y))
    box[2], box[3] = max(box[2], int(x)), max(box[3], int(y))
if not clusters:
    fail(f"no spare cells in {def_file}")

image = pya.PixelBuffer.read_png(picture)
width, height = image.width(), image.height()
if abs(width * die_y - height * die_x) > die_x:
    fail(f"the picture is {width} x {height}, the die {die_x} x {die_y}")

# A square of 60 um about each cluster, in red with a white edge.
half = 30 * units
for x0, y0, x1, y1 in clusters.values():
    cx, cy = (x0 + x1) // 2, (y0 + y1) // 2
    left = int((cx - half) * width / die_x)
    right = int((cx + half) * width / die_x)
    top = int((die_y - cy - half) * height / die_y)
    bottom = int((die_y - cy + half) * height / die_y)
    for ring, colour in ((0, 0xFFFFFFFF), (1, 0xFFFF2020), (2, 0xFFFF2020), (3, 0xFFFFFFFF)):
        for px in range(left + ring, right - ring + 1):
            for py in (top + ring, bottom - ring):
                if 0 <= px < width and 0 <= py < height:
                    image.set_pixel(px, py, colour)
        for py in range(top + ring, bottom - ring + 1):
            for px in (left + ring, right - ring):
                if 0 <= px < width and 0 <= py < height:
                    image.set_pixel(px, py, colour)
image.write_png(out_file)
print(f"mark spares: {len(clusters)} clusters marked in {out_file}")
