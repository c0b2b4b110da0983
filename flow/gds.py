import re
import sys

import pya

technology = pya.Technology()
technology.load(tech)
load = technology.load_layout_options
# absolute LEF paths, since the technology's relative ones count from the DEF's folder
load.lefdef_config.lef_files = lefs.split()
load.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(source, load)
top_index = layout.cell(design).cell_index()

# the DEF's cells hold only LEF pins: empty them, keeping the vias
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

for path in cells.split():
    layout.read(path)

# a block's stream holds the kit's cells again and the vias of its own DEF,
# so its cells replace the ones of the same name instead of adding to them
overwrite = pya.LoadLayoutOptions()
overwrite.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in blocks.split():
    layout.read(path, overwrite)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(design).copy_tree(layout.cell(design))

errors = 0
allowed = re.compile(empty) if empty else None
for cell in merged.each_cell():
    if cell.is_empty():
        if allowed and allowed.fullmatch(cell.name):
            print(f"gds: {cell.name} has no layout in the kit and stays an empty cell")
        else:
            print(f"gds: error: {cell.name} has no layout")
            errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"gds: error: orphan cell {cell.name}")
        errors += 1

if errors:
    sys.exit(1)
merged.write(out)
print(f"gds: {out} written, {merged.cells()} cells")
