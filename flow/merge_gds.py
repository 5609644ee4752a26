# Stream the routed layout with the cells' own drawings
#
# Run as: klayout -zz -rd tech=... -rd def_file=... -rd top=... -rd lefs="..."
#   -rd gds="..." -rd empty=REGEX -rd out=... -r flow/merge_gds.py

import re
import sys

import pya

lef_files = lefs.split()
gds_files = gds.split()
allow_empty = re.compile(empty) if empty else None

# Read the DEF with every LEF named, so that vias and pins come out whole
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()
print(f"merge: read {len(lef_files)} LEF files and the DEF of {top}")

# Empty the cells that the LEF views gave, keeping vias
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

# Read the cells' own layouts
for path in gds_files:
    print(f"merge: reading {path}")
    layout.read(path)

# Keep only the tree under the top
merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(layout.cell(top))

errors = 0
for cell in merged.each_cell():
    if cell.is_empty():
        if allow_empty and allow_empty.match(cell.name):
            print(f"merge: {cell.name} has no drawing and is allowed to be empty")
        else:
            print(f"merge: ERROR {cell.name} has no drawing")
            errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"merge: ERROR orphan cell {cell.name}")
        errors += 1

if errors:
    print(f"merge: {errors} errors")
    sys.exit(1)

merged.write(out)
print(f"merge: wrote {out}")
