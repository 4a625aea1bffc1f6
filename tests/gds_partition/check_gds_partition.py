#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_gds_partition.py  Partition cell of the top GDS against its own GDS
# -----------------------------------------------------------------------------

import argparse
import os
import sys
import time

import klayout.db as db


def read_layout(path):
    if not os.path.isfile(path):
        print(f"MISSING  file {path}")
        sys.exit(2)
    layout = db.Layout()
    layout.read(path)
    return layout


def subtree(layout, cell):
    cells = {cell.name: cell}
    for index in cell.called_cells():
        child = layout.cell(index)
        cells[child.name] = child
    return cells


def shape_counts(layout, cell):
    counts = {}
    for index in layout.layer_indexes():
        size = cell.shapes(index).size()
        if size:
            info = layout.get_info(index)
            counts[(info.layer, info.datatype)] = size
    return counts


def layer_name(key):
    return f"{key[0]}/{key[1]}"


parser = argparse.ArgumentParser(description="Compare the partition cell of a top GDS with the partition's own GDS.")
parser.add_argument("--top", required=True, help="GDS of the top")
parser.add_argument("--partition", required=True, help="GDS of the partition")
parser.add_argument("--cell", required=True, help="partition cell name")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--tile", type=float, default=20.0, help="XOR tile size in um")
options = parser.parse_args()

start = time.time()
findings = 0

# =============================================================================
# Both layouts
# =============================================================================

top_layout = read_layout(options.top)
own_layout = read_layout(options.partition)

top_cell = top_layout.cell(options.cell)
own_cell = own_layout.cell(options.cell)
for path, cell in ((options.top, top_cell), (options.partition, own_cell)):
    if cell is None:
        print(f"MISSING  cell {options.cell} in {path}")
        sys.exit(2)

if top_layout.dbu != own_layout.dbu:
    print(f"DBU      {top_layout.dbu} in the top, {own_layout.dbu} in the partition")
    findings += 1

# =============================================================================
# Cells and shape counts
# =============================================================================

top_cells = subtree(top_layout, top_cell)
own_cells = subtree(own_layout, own_cell)

for name in sorted(set(own_cells) - set(top_cells)):
    print(f"CELL     {name} is missing under {options.cell} in the top")
    findings += 1
for name in sorted(set(top_cells) - set(own_cells)):
    print(f"CELL     {name} is under {options.cell} in the top only")
    findings += 1

top_counts = {name: shape_counts(top_layout, cell) for name, cell in top_cells.items()}
own_counts = {name: shape_counts(own_layout, cell) for name, cell in own_cells.items()}
layers = set()
for counts in list(top_counts.values()) + list(own_counts.values()):
    layers |= set(counts)

for name in sorted(set(top_cells) & set(own_cells)):
    top_layers = top_counts[name]
    own_layers = own_counts[name]
    differences = [f"{layer_name(key)} {top_layers.get(key, 0)}/{own_layers.get(key, 0)}"
                   for key in sorted(set(top_layers) | set(own_layers))
                   if top_layers.get(key, 0) != own_layers.get(key, 0)]
    if differences:
        print(f"SHAPES   {name} (layer top/own): {', '.join(differences)}")
        findings += 1

    top_instances = top_cells[name].child_instances()
    own_instances = own_cells[name].child_instances()
    if top_instances != own_instances:
        print(f"INSTS    {name} has {top_instances} instances in the top, {own_instances} in its own GDS")
        findings += 1

    if top_cells[name].is_ghost_cell() != own_cells[name].is_ghost_cell():
        print(f"GHOST    {name} has a structure in one file only")
        findings += 1

# =============================================================================
# XOR of the flattened partition cell
# =============================================================================

# Every layer goes through one tiled pass, so the hierarchy is flattened once
# per tile rather than once per layer
processor = db.TilingProcessor()
processor.dbu = own_layout.dbu
processor.threads = options.threads
processor.tile_size(options.tile, options.tile)

xor_layers = sorted(layers)
differences = {}
empty = db.Region()
for number, key in enumerate(xor_layers):
    for label, layout, cell in (("top", top_layout, top_cell), ("own", own_layout, own_cell)):
        index = layout.find_layer(*key)
        if index is None:
            processor.input(f"{label}{number}", empty)
        else:
            processor.input(f"{label}{number}", layout, cell.cell_index(), index)
    differences[key] = db.Region()
    processor.output(f"xor{number}", differences[key])
    processor.queue(f"_output(xor{number}, top{number} ^ own{number})")

processor.execute("Partition XOR")

for key in xor_layers:
    region = differences[key].merged()
    if region.is_empty():
        continue
    box = region.bbox()
    area = region.area() * own_layout.dbu * own_layout.dbu
    print(f"XOR      {layer_name(key)}: {region.count()} polygons, {area:.6f} um2, within "
          f"({box.left * own_layout.dbu:.3f}, {box.bottom * own_layout.dbu:.3f}) "
          f"({box.right * own_layout.dbu:.3f}, {box.top * own_layout.dbu:.3f})")
    findings += 1

# =============================================================================
# Summary
# =============================================================================

verdict = "FAIL" if findings else "PASS"
print(f"{verdict}  {options.cell}: {len(own_cells)} cells and {len(xor_layers)} layers compared, "
      f"{findings} findings, {time.time() - start:.1f} s")
sys.exit(1 if findings else 0)
