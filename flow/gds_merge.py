import re
import sys

import pya

# klayout -rd gives: def_file, top, lef_files, gds_files, tech_file, out_file, allow_empty

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options

# the technology file names its LEF relative to the DEF's folder, so every view is named in full
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"no cell {top} in {def_file}")

# the cells' abstracts give way to their layouts; the vias of the DEF stay
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in gds_files.split():
    layout.read(gds)

faults = []
empty = re.compile(allow_empty)
for cell in layout.each_cell():
    if cell.is_empty() and cell.cell_index() != top_cell.cell_index() and not empty.match(cell.name):
        faults.append(f"cell {cell.name} has no layout")

# the DEF's pins land on the pin datatype only; the same shapes are copied onto the drawn
# metal, so that a parent's wire that ends inside a pin joins this block's metal
pin_datatype = 251
drawn_datatype = 0
for info in list(layout.layer_infos()):
    if info.datatype != pin_datatype:
        continue
    source = layout.layer(info)
    target = layout.layer(info.layer, drawn_datatype)
    shapes = top_cell.shapes(source)
    if not shapes.is_empty():
        top_cell.shapes(target).insert(shapes)
        print(f"pins of layer {info.layer}: {shapes.size()} shapes copied to datatype {drawn_datatype}")

# one tree under the top cell, nothing left over
merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(top_cell)
for cell in merged.each_cell():
    if cell.name != top and cell.parent_cells() == 0:
        faults.append(f"cell {cell.name} is placed nowhere")

for fault in faults:
    print(f"FAULT {fault}")
if faults:
    sys.exit(1)
merged.write(out_file)
print(f"wrote {out_file}: {sum(1 for _ in merged.each_cell())} cells")
