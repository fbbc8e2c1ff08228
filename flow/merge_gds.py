import os
import re
import sys

import pya

design = os.environ["DESIGN_NAME"]
empty_cells = re.compile(os.environ.get("EMPTY_CELLS", "^$"))

# LAYOUT FROM THE DEF
# The LEF files are named with full paths, since the technology file's own paths count from
# the DEF's folder and a miss there only warns and drops the vias.
technology = pya.Technology()
technology.load(os.environ["TECH_FILE"])
options = technology.load_layout_options
options.lefdef_config.lef_files = os.environ["LEF_FILES"].split()
options.lefdef_config.read_lef_with_def = True

layout = pya.Layout()
layout.read(os.environ["DEF_FILE"], options)
top = layout.cell(design)

# CELL LAYOUTS
# Every cell but the top, the vias and the macros without a layout is emptied and then
# filled from the platform's GDS.
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
        continue
    if empty_cells.match(cell.name):
        continue
    cell.clear()
for path in os.environ["GDS_FILES"].split():
    layout.read(path)

# A macro without a layout keeps the pin shapes that the LEF gave it. They are copied from the
# pin purpose to the drawing purpose, so that the wires that end on them connect.
pin_datatype = 251
for cell in layout.each_cell():
    if not empty_cells.match(cell.name):
        continue
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        if info.datatype != pin_datatype:
            continue
        drawing = layout.layer(info.layer, 0)
        cell.shapes(drawing).insert(cell.shapes(layer_index))
    print(f"merge_gds: {cell.name} keeps its LEF pins on the drawing layers")

# CHECKS
errors = 0
result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(design)
result_top.copy_tree(top)
for cell in result.each_cell():
    if cell.is_empty() and not empty_cells.match(cell.name):
        print(f"merge_gds: ERROR cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"merge_gds: ERROR cell {cell.name} is not placed")
        errors += 1

result.write(os.environ["GDS_OUT"])
print(f"merge_gds: wrote {os.environ['GDS_OUT']}, {errors} errors")
sys.exit(1 if errors else 0)
