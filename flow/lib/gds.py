"""GDS of a routed block from its DEF and the kit's cell layouts, run as:
python3 flow/lib/gds.py KIT DEF TOP OUT LEF... -- GDS...
"""

import os
import re
import sys

import klayout.db as db

kit, def_path, top_name, out_path = sys.argv[1:5]
rest = sys.argv[5:]
separator = rest.index("--")
lef_files = [os.path.abspath(path) for path in rest[:separator]]
gds_files = rest[separator + 1:]

# Memories without a layout stay black boxes: empty cells, placed by name.
allow_empty = re.compile(r"fake.*")

# The kit's layer map, with the LEF paths given in full: relative ones count
# from the DEF's folder, and a missing LEF costs the vias with a warning only.
technology = db.Technology()
technology.load(f"{kit}/KLayout/asap7.lyt")
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
options.lefdef_config = config

layout = db.Layout()
layout.read(def_path, options)
top_index = layout.cell(top_name).cell_index()

# cell abstracts from the DEF give way to the cells' own layouts
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files:
    layout.read(path)

final = db.Layout()
final.dbu = layout.dbu
top = final.create_cell(top_name)
top.copy_tree(layout.cell(top_name))

errors = 0
for cell in final.each_cell():
    if cell.is_empty():
        if allow_empty.match(cell.name):
            print(f"gds: {cell.name} has no layout and stays a black box")
        else:
            print(f"gds: error: {cell.name} has no layout")
            errors += 1
    if cell.name != top_name and cell.parent_cells() == 0:
        print(f"gds: error: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)

final.write(out_path)
print(f"gds: {out_path} with {sum(1 for _ in final.each_cell())} cells")
