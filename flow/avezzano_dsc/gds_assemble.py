# -----------------------------------------------------------------------------
# gds_assemble.py  Top GDS with each cell's layout merged once
# -----------------------------------------------------------------------------

import os
import re
import sys

import pya


def setting(name, default=None):
    value = globals().get(name, default)
    if value is None:
        print(f"[ERROR] Setting '{name}' is not given")
        sys.exit(1)
    return value


# =============================================================================
# DEF of the top
# =============================================================================

tech_file = setting("tech_file")
layer_map = setting("layer_map", "")

technology = pya.Technology()
technology.load(tech_file)
def_options = technology.load_layout_options
if layer_map:
    def_options.lefdef_config.map_file = layer_map

in_def = setting("in_def")
design_name = setting("design_name")

layout = pya.Layout()
layout.read(in_def, def_options)
top = layout.cell(design_name)
if top is None:
    print(f"[ERROR] The DEF holds no cell '{design_name}'")
    sys.exit(1)

# =============================================================================
# Layout of every cell from the GDS files
# =============================================================================

# Each cell keeps the first layout that a GDS file gives it. The default
# AddToCell mode adds the partition GDS's own copy of every standard cell and
# via to the copy already read, which doubles their shapes, and OverwriteCell
# would let the partition's vias replace the top's own without notice.
# SkipNewCell merges a file's cell only into a ghost cell and skips it for a
# cell that is merely empty. The DEF reader leaves each macro with a FOREIGN
# statement as a ghost, and any other cell emptied here is made one too.
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.name.startswith("VIA_") or cell.name.endswith("_DEF_FILL"):
        continue
    cell.clear()
    cell.ghost_cell = True

gds_options = pya.LoadLayoutOptions()
gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell

in_files = setting("in_files").split()
for path in in_files:
    print(f"[INFO] Reading {path}")
    layout.read(path, gds_options)

# =============================================================================
# Top tree alone
# =============================================================================

assembled = pya.Layout()
assembled.dbu = layout.dbu
assembled_top = assembled.create_cell(design_name)
assembled_top.copy_tree(top)

allow_empty = setting("allow_empty", os.environ.get("GDS_ALLOW_EMPTY", ""))
empty_allowed = re.compile(allow_empty) if allow_empty else None
print(f"[INFO] Cells allowed empty: '{allow_empty}'")

errors = 0

# Empty cells
for cell in assembled.each_cell():
    if not cell.is_empty():
        continue
    if empty_allowed is not None and empty_allowed.match(cell.name):
        print(f"[WARNING] Cell '{cell.name}' is empty, as allowed")
    else:
        print(f"[ERROR] Cell '{cell.name}' has no layout in any GDS file")
        errors += 1

# Orphan cells
for cell in assembled.each_cell():
    if cell.cell_index() != assembled_top.cell_index() and cell.parent_cells() == 0:
        print(f"[ERROR] Cell '{cell.name}' is an orphan")
        errors += 1

if errors:
    print(f"[ERROR] {errors} errors, no GDS written")
    sys.exit(1)

# Cells allowed empty stay ghost cells, which the GDS writer leaves as
# references with no structure, as the flow's own merge writes them
out_file = setting("out_file")
assembled.write(out_file)
print(f"[INFO] Wrote {out_file} with {assembled.cells()} cells")
