# Stream the final layout to GDS
# Run by klayout -zz -r flow/gds.py with -rd def_file, lyt (the platform's technology file), lefs (space-separated, absolute),
# gds (the cell libraries' streams, space-separated), out and top. The LEF paths are set absolute, so the DEF's folder does
# not matter; the platform's layer map is the one in its technology file. Cells stay instances: the standard cells take
# their layout from the libraries, and the SRAM macros, which the kit ships with no layout, stay as their empty cells and are
# listed.
import sys

import pya

tech = pya.Technology()
tech.load(lyt)
options = tech.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# Empty every cell but the top and the vias, then read the libraries' layouts
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for stream in gds.split():
    layout.read(stream)

# Keep the top and what it instantiates
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))

errors = 0
empty = []
for cell in result.each_cell():
    if cell.is_empty():
        if cell.name.startswith("fakeram"):
            empty.append(cell.name)
        else:
            print(f"ERROR cell {cell.name} has no layout")
            errors += 1
    elif cell.name != top and cell.parent_cells() == 0:
        print(f"ERROR cell {cell.name} is an orphan")
        errors += 1
for name in empty:
    print(f"Macro {name} has no layout in the kit and stays an empty instance")
if errors:
    sys.exit(1)
result.write(out)
print(f"Wrote {out} with {sum(1 for _ in result.each_cell())} cells")
