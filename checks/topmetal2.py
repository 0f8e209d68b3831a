import os
import sys

import pya

# TopMetal2 in the kit's layer table: drawing, pin and filler
LAYERS = {"drawing": (134, 0), "pin": (134, 2), "filler": (134, 22)}
TOPMETAL1 = (126, 0)


def finish(verdict, text):
    print(f"{verdict} tm2 {level}: {text}")
    sys.exit(0 if verdict == "PASS" else 1)


def shapes_on(layout, cell, number, datatype):
    index = layout.find_layer(number, datatype)
    if index is None:
        return []
    found = []
    shapes = cell.begin_shapes_rec(index)
    shapes.shape_flags = pya.Shapes.SPolygons | pya.Shapes.SBoxes | pya.Shapes.SPaths
    while not shapes.at_end():
        found.append(shapes.shape().bbox().transformed(shapes.trans()))
        shapes.next()
    return found


try:
    gds, level
except NameError:
    print("FAIL tm2: give -rd gds=FILE -rd level=NAME")
    sys.exit(1)

if not os.path.isfile(gds):
    finish("FAIL", f"cannot run, no GDS {gds}")
layout = pya.Layout()
layout.read(gds)
top = layout.cell(level)
if top is None:
    finish("FAIL", f"cannot run, {gds} has no cell {level}")

# The supply pins are TopMetal1 straps, so a layout without any is the wrong
# file or a bad stream, and its zero count would mean nothing.
if not shapes_on(layout, top, *TOPMETAL1):
    finish("FAIL", f"cannot judge, {gds} has no TopMetal1 shape under {level}")

# every shape under the top cell, placed cells and macros included
counts = {}
extent = pya.Box()
for kind, layer in LAYERS.items():
    found = shapes_on(layout, top, *layer)
    counts[kind] = len(found)
    for box in found:
        extent += box

total = sum(counts.values())
listing = ", ".join(f"{count} {kind}" for kind, count in counts.items())
if total:
    finish("FAIL", f"{total} TopMetal2 shapes ({listing}) within {extent.to_dtype(layout.dbu)} um in {gds}, "
                   f"the block must draw none")
finish("PASS", f"0 TopMetal2 shapes ({listing}) in {gds}")
