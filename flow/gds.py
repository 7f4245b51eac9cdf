import os
import re
import sys

import klayout.db as db

platform = os.environ["PLATFORM_DIR"]
top_name = os.environ["TOP"]
def_file = os.environ["GDS_DEF"]
gds_file = os.environ["GDS_OUT"]
lef_files = os.environ["GDS_LEFS"].split()
cell_gds = os.environ["GDS_CELLS"].split()
# Cells with a LEF view only. The SRAM model of the platform has no layout, so it stays an abstract.
allow_empty = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "^$"))

# DEF WITH THE PLATFORM'S LAYER MAP
# The technology's LEF paths count from the DEF's folder, so they are replaced by absolute ones to keep
# the signal vias.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)

# CELL LAYOUTS
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds:
    layout.read(path)

# TOP PINS ON METAL
# The ports' pin shapes (datatype 251) are copied to the drawn metal (datatype 0), so that a check
# that reads drawn metal alone sees the wire reach the die edge.
for info in list(layout.layer_infos()):
    if info.datatype == 251:
        drawn = layout.layer(info.layer, 0)
        top.shapes(drawn).insert(top.shapes(layout.layer(info)))

# ONE TOP CELL
result = db.Layout()
result.dbu = layout.dbu
result.create_cell(top_name).copy_tree(top)

errors = 0
for cell in result.each_cell():
    if cell.is_empty() and cell.name != top_name:
        if allow_empty.match(cell.name):
            print(f"GDS: {cell.name} has no layout and stays an abstract")
        else:
            print(f"GDS: ERROR {cell.name} has no layout")
            errors += 1
for cell in result.each_cell():
    if cell.name != top_name and cell.parent_cells() == 0:
        print(f"GDS: ERROR orphan cell {cell.name}")
        errors += 1

result.write(gds_file)
print(f"GDS: {gds_file}, {sum(1 for _ in result.each_cell())} cells")
sys.exit(1 if errors else 0)
