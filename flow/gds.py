import os
import re
import sys

import klayout.db as db

design = os.environ["DESIGN"]
out = os.environ["OUT"]

# the kit's layer map with every LEF named by its full path, since the technology file
# counts relative paths from the DEF's folder and vias are lost without a warning
technology = db.Technology()
technology.load(os.environ["KLAYOUT_TECH"])
options = technology.load_layout_options
lefs = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split() \
    + os.environ["BLOCK_LEFS"].split()
options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in lefs]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(os.path.join(out, "final.def"), options)
top_index = layout.cell(design).cell_index()

# cell abstracts from the LEFs give way to the layouts
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in os.environ["CELL_GDS"].split() + os.environ["BLOCK_GDS"].split():
    layout.read(gds)

stream = db.Layout()
stream.dbu = layout.dbu
stream.create_cell(design).copy_tree(layout.cell(design))

errors = []
allowed = re.compile(os.environ["GDS_ALLOW_EMPTY"])
for cell in stream.each_cell():
    if cell.is_empty() and not allowed.fullmatch(cell.name):
        errors.append(f"cell {cell.name} has no layout")
    if cell.name != design and cell.parent_cells() == 0:
        errors.append(f"cell {cell.name} is not placed in {design}")
for error in errors:
    print(error)
if errors:
    sys.exit(1)

stream.write(os.path.join(out, "final.gds"))
print(f"{design}: {sum(1 for _ in stream.each_cell())} cells streamed to {out}/final.gds")
