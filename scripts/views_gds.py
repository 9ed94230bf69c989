"""GDS view: the routed layout with its boundary drawn as the die's L."""

import re
import sys

import klayout.db as db

gds_in, def_in, gds_out = sys.argv[1:4]

# die outline from the DEF header
with open(def_in) as def_file:
    header = def_file.read(200000)
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", header).group(1))
die = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", header).group(1)
corners = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die)]

layout = db.Layout()
layout.read(gds_in)
top = layout.top_cell()
if top.name != "karajo_acq":
    sys.exit(f"views_gds: top cell is {top.name}, not karajo_acq")

# The stream writer draws the boundary (prBoundary, 189/4) as the bounding
# box, which covers the notch. The top cell's own boundary is replaced by the
# die polygon. The cells keep theirs.
scale = 1.0 / (units * layout.dbu)
points = [db.Point(round(x * scale), round(y * scale)) for x, y in corners]
boundary = layout.layer(189, 4)
top.shapes(boundary).clear()
top.shapes(boundary).insert(db.Polygon(points))

layout.write(gds_out)
