# Stream out the final layout

import os
import re
import sys

import pya

design = os.environ["DESIGN"]
out = os.environ["OUT"]
cell_gds = os.environ["GDS_FILES"].split()
allow_empty = re.compile(r"fake.*")

# Read the routed DEF through the generated technology
technology = pya.Technology()
technology.load(os.path.join(out, "klayout.lyt"))
layout = pya.Layout()
layout.read(os.path.join(out, "final.def"), technology.load_layout_options)
top_index = layout.cell(design).cell_index()

# Clear the LEF views of the cells before reading their layouts
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds:
    print(f"gds: reading {path}")
    layout.read(path)

# Copy the design's tree alone
stream = pya.Layout()
stream.dbu = layout.dbu
top = stream.create_cell(design)
top.copy_tree(layout.cell(design))

# Fail on a cell without layout, except the memories, which have none
errors = 0
for cell in stream.each_cell():
    if cell.is_empty() and cell.name != design:
        if allow_empty.match(cell.name):
            print(f"gds: {cell.name} has no layout, as a memory stand-in")
        else:
            print(f"gds: ERROR {cell.name} has no layout")
            errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"gds: ERROR orphan cell {cell.name}")
        errors += 1

stream.write(os.path.join(out, "final.gds"))
print(f"gds: wrote {design} with {errors} errors")
sys.exit(1 if errors else 0)
