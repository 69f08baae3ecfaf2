import re
import sys

import pya

# klayout -rd gives: def_file, top, lef_files, gds_files, block_gds_files, tech_file, out_file,
# allow_empty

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

# the cells' and partitions' abstracts give way to their layouts; the vias of the DEF stay
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in gds_files.split():
    layout.read(gds)

faults = []


def same_layout(first, first_layout, second, second_layout):
    if first.bbox() != second.bbox() or first.child_instances() != second.child_instances():
        return False
    for index in second_layout.layer_indexes():
        target = first_layout.find_layer(second_layout.get_info(index))
        count = first.shapes(target).size() if target is not None else 0
        if count != second.shapes(index).size():
            return False
    return True


# a partition's GDS holds its own copies of the cells and vias; those equal to the top's are shared,
# others are renamed, and the partition's cell of the DEF takes the partition's own layout
def merge_block(gds):
    block = pya.Layout()
    block.read(gds)
    if block.dbu != layout.dbu:
        faults.append(f"{gds} has a database unit of {block.dbu}, the top {layout.dbu}")
        return
    tops = [cell for cell in block.top_cells()]
    if len(tops) != 1 or layout.cell(tops[0].name) is None:
        faults.append(f"{gds} has no single top cell that the top places")
        return
    name = tops[0].name
    layers = {index: layout.layer(block.get_info(index)) for index in block.layer_indexes()}
    mapped = {}
    shared = 0
    renamed = 0
    for index in block.each_cell_bottom_up():
        cell = block.cell(index)
        existing = layout.cell(cell.name)
        if cell.name == name:
            target = existing
        elif existing is not None and same_layout(existing, layout, cell, block):
            mapped[index] = existing.cell_index()
            shared += 1
            continue
        elif existing is not None:
            target = layout.create_cell(f"{cell.name}_{name}")
            renamed += 1
        else:
            target = layout.create_cell(cell.name)
        for source, destination in layers.items():
            target.shapes(destination).insert(cell.shapes(source))
        for instance in cell.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = mapped[array.cell_index]
            target.insert(array)
        mapped[index] = target.cell_index()
    print(f"{name} from {gds}: {shared} cells shared with the top, {renamed} renamed")


for gds in block_gds_files.split():
    merge_block(gds)

empty = re.compile(allow_empty)
for cell in layout.each_cell():
    if cell.is_empty() and cell.cell_index() != top_cell.cell_index() and not empty.match(cell.name):
        faults.append(f"cell {cell.name} has no layout")

# the DEF's pins land on the pin datatype only; the same shapes are copied onto the drawn
# metal, so that a wire that ends inside a pin joins it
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
