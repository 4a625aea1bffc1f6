#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# make_bad_cases.py  Cut-down top GDS files for the partition check
# -----------------------------------------------------------------------------

import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Write a clean and two faulty cut-down top GDS files.")
parser.add_argument("--partition", required=True, help="GDS of the partition")
parser.add_argument("--cell", required=True, help="partition cell name")
parser.add_argument("--top", default="avezzano_dsc", help="name of the cut-down top cell")
parser.add_argument("--doubled", default="AND2x2_ASAP7_75t_L", help="standard cell whose shapes are doubled")
parser.add_argument("--layer", default="20/0", help="layer of the added shape")
parser.add_argument("--out", required=True, help="output folder")
options = parser.parse_args()


def cut_down_top():
    layout = db.Layout()
    layout.read(options.partition)
    partition = layout.cell(options.cell)
    if partition is None:
        sys.exit(f"no cell {options.cell} in {options.partition}")

    # One placement away from the origin, so that the check must work in the
    # partition cell's own frame
    top = layout.create_cell(options.top)
    offset = db.Vector(round(20.0 / layout.dbu), round(30.0 / layout.dbu))
    top.insert(db.CellInstArray(partition.cell_index(), db.Trans(offset)))
    return layout, partition


os.makedirs(options.out, exist_ok=True)

# =============================================================================
# Clean copy
# =============================================================================

layout, partition = cut_down_top()
layout.write(os.path.join(options.out, "top_clean.gds"))

# =============================================================================
# One standard cell with every shape twice
# =============================================================================

layout, partition = cut_down_top()
doubled = layout.cell(options.doubled)
if doubled is None or options.doubled not in [layout.cell(index).name for index in partition.called_cells()]:
    sys.exit(f"{options.doubled} is not used in {options.cell}")
for index in layout.layer_indexes():
    copy = db.Shapes()
    copy.insert(doubled.shapes(index))
    doubled.shapes(index).insert(copy)
layout.write(os.path.join(options.out, "top_doubled.gds"))

# =============================================================================
# One shape added in the partition cell
# =============================================================================

# The shape goes where the layer is free in the flattened partition, so that
# it shows in the XOR as well as in the shape count
layout, partition = cut_down_top()
layer, datatype = (int(field) for field in options.layer.split("/"))
index = layout.find_layer(layer, datatype)
if index is None:
    sys.exit(f"no layer {options.layer} in {options.partition}")

size = round(0.1 / layout.dbu)
step = round(1.0 / layout.dbu)
outline = partition.bbox()
added = None
for x in range(outline.left + step, outline.right - step, step):
    for y in range(outline.bottom + step, outline.top - step, step):
        candidate = db.Box(x, y, x + size, y + size)
        if db.Region(partition.begin_shapes_rec_touching(index, candidate)).is_empty():
            added = candidate
            break
    if added is not None:
        break
if added is None:
    sys.exit(f"no free place on layer {options.layer}")
partition.shapes(index).insert(added)
layout.write(os.path.join(options.out, "top_added.gds"))

print(f"doubled {options.doubled}, added {added.to_dtype(layout.dbu)} on {options.layer} in {options.cell}")
