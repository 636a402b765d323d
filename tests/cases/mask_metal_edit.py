#!/usr/bin/env python3
# Writes a copy of a layout's GDS changed on metal and via layers alone: a wire on M4 is added and the first
# placement of a via cell is moved, each to a spot where its layers hold no shape, so that every layer they draw
# must differ. It prints those layers.
import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Copy a GDS with a metal-only change.")
parser.add_argument("layout")
parser.add_argument("out")
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.layout)
top = layout.top_cell()
die = top.bbox()
metal = {(info.layer, info.datatype): index for index, info in
         ((index, layout.get_info(index)) for index in layout.layer_indexes())
         if info.layer in (19, 20, 21, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70, 75, 80, 85, 90, 95)}


def free_spot(box, indexes):
    # Lower-left corner, on a 5 um grid inside the die, at which a box of this size touches no shape.
    step = int(5.0 / layout.dbu)
    for y in range(die.bottom + step, die.top - box.height() - step, step):
        for x in range(die.left + step, die.right - box.width() - step, step):
            spot = db.Box(x, y, x + box.width(), y + box.height())
            search = spot.enlarged(4, 4)
            if all(db.RecursiveShapeIterator(layout, top, index, search, False).at_end() for index in indexes):
                return db.Point(x, y)
    sys.exit("mask_metal_edit: no free spot")


# VIA
for instance in top.each_inst():
    cell = layout.cell(instance.cell_index)
    drawn = [layer for layer, index in metal.items() if not cell.bbox(index).empty()]
    others = [index for index in layout.layer_indexes() if index not in metal.values() and not cell.bbox(index).empty()]
    if cell.name.upper().startswith("VIA") and drawn and not others:
        break
else:
    sys.exit("mask_metal_edit: no via cell placed in the top cell")
box = instance.bbox()
spot = free_spot(box, [metal[layer] for layer in drawn])
instance.transform(db.Trans(spot.x - box.left, spot.y - box.bottom))

# WIRE
wire = (40, 0)
shape = db.Box(0, 0, int(4.0 / layout.dbu), int(0.072 / layout.dbu))
spot = free_spot(shape, [metal[wire]])
top.shapes(metal[wire]).insert(shape.moved(spot.x, spot.y))

layout.write(arguments.out)
print(" ".join(f"{layer}/{datatype}" for layer, datatype in sorted(set(drawn + [wire]))))
print(f"mask_metal_edit: wire on 40/0, {cell.name} moved", file=sys.stderr)
