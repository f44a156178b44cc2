# Routing track usage of a routed top, by layer, in square bins over a region: a diagnostic, not a check
#
# Each wire shape, signal, clock and supply alike, counts its length along its layer's direction times
# its width in tracks (its width over the layer's pitch, at least one track). Vias are not counted. A bin's
# usage is that sum over the bin's track length (bin size times bin size over the pitch). The figure
# leaves out the room that pins, cell obstructions and spacing to a wide strap take, so it reads low
# where the cells sit close.
#
# Usage: openroad -python -no_init -exit scripts/track_usage.py, with ODB (the database) and REGION
# ("x0 y0 x1 y1" in um) in the environment, and optionally BIN (um, 50 by default).
import collections
import os
import sys

import odb

PITCH_UM = {"met1": 0.34, "met2": 0.46, "met3": 0.68, "met4": 0.92, "met5": 3.4}
HORIZONTAL = {"met1": True, "met2": False, "met3": True, "met4": False, "met5": True}

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["ODB"])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
bin_size = int(float(os.environ.get("BIN", "50")) * dbu)
region = [int(float(value) * dbu) for value in os.environ["REGION"].split()]
if len(region) != 4 or region[0] >= region[2] or region[1] >= region[3]:
    sys.exit(f"track_usage: REGION must be x0 y0 x1 y1 in um, not {os.environ['REGION']!r}")
x0, y0, x1, y1 = region
columns = range(x0, x1, bin_size)
rows = range(y0, y1, bin_size)
usage = collections.defaultdict(float)


def add(layer, box_x0, box_y0, box_x1, box_y1):
    if layer not in PITCH_UM:
        return
    for bin_x in columns:
        for bin_y in rows:
            clip_x0, clip_x1 = max(box_x0, bin_x), min(box_x1, bin_x + bin_size)
            clip_y0, clip_y1 = max(box_y0, bin_y), min(box_y1, bin_y + bin_size)
            if clip_x0 >= clip_x1 or clip_y0 >= clip_y1:
                continue
            dx, dy = (clip_x1 - clip_x0) / dbu, (clip_y1 - clip_y0) / dbu
            if HORIZONTAL[layer]:
                usage[(layer, bin_x, bin_y)] += max(1.0, dy / PITCH_UM[layer]) * dx
            else:
                usage[(layer, bin_x, bin_y)] += max(1.0, dx / PITCH_UM[layer]) * dy


shapes = 0
for net in block.getNets():
    wire = net.getWire()
    if wire is not None:
        iterator = odb.dbWirePathItr()
        iterator.begin(wire)
        path = odb.dbWirePath()
        while iterator.getNextPath(path):
            shape = odb.dbWirePathShape()
            while iterator.getNextShape(shape):
                if not shape.shape.isVia():
                    box = shape.shape
                    add(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                    shapes += 1
    for special in net.getSWires():
        for box in special.getWires():
            if not box.isVia():
                add(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                shapes += 1
if shapes == 0:
    sys.exit("track_usage: no wire shape in the database")

bin_um = bin_size / dbu
print(f"# track usage (%) of {os.environ['ODB']}, bins of {bin_um:g} um, columns from x = {x0 / dbu:g} um")
for layer in PITCH_UM:
    capacity = bin_um * bin_um / PITCH_UM[layer]
    print(layer)
    for bin_y in reversed(rows):
        values = " ".join(f"{100 * usage[(layer, bin_x, bin_y)] / capacity:3.0f}" for bin_x in columns)
        print(f"  y {bin_y / dbu:7.1f} {values}")
