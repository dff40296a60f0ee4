# GDS merge

import os
import re
import sys

import pya

tech_file, def_file, out_file, design = sys.argv[1:5]
lef_files = os.environ["GDS_LEFS"].split()
gds_files = os.environ["GDS_CELLS"].split()
block_gds = os.environ.get("GDS_BLOCKS", "").split()
allow_empty = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "^$"))

# Read the DEF with the kit's layer map and every LEF by its full path
tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.macro_resolution_mode = 1
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
print(f"gds: {design} read from DEF, {layout.cells()} cells")

# Empty every cell that the DEF drew from LEF, keeping the router's vias
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# Load the standard cells into the emptied cells
for path in gds_files:
    print(f"gds: reading {os.path.basename(path)}")
    layout.read(path)

# Replace each hardened block's placeholder by its own GDS, keeping the cells that are already loaded
skip = pya.LoadLayoutOptions()
skip.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in block_gds:
    name = os.path.splitext(os.path.basename(path))[0]
    name = os.path.basename(os.path.dirname(path)) if name == "final" else name
    placeholder = layout.cell(name)
    if placeholder is None:
        sys.exit(f"gds: no instance of {name} in {design}")
    placements = [instance.cplx_trans for instance in top.each_inst() if instance.cell_index == placeholder.cell_index()]
    layout.delete_cell(placeholder.cell_index())
    print(f"gds: reading {name} for {len(placements)} instances")
    layout.read(path, skip)
    block = layout.cell(name)
    if block is None or block.is_empty():
        sys.exit(f"gds: {path} holds no cell {name}")
    for trans in placements:
        top.insert(pya.CellInstArray(block.cell_index(), trans))

# Every cell must have a drawing, except the memories, which have no GDS in the kit
errors = 0
for cell in layout.each_cell():
    if cell.is_empty() and not allow_empty.match(cell.name):
        print(f"gds: ERROR cell {cell.name} has no drawing")
        errors += 1
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        layout.delete_cell_rec(cell.cell_index())
if errors:
    sys.exit(f"gds: {errors} cells without a drawing")

layout.write(out_file)
print(f"gds: wrote {out_file}")
