import os
import re
import sys

import pya

# Settings come from the command line as klayout -rd NAME=VALUE.
tech_file = globals()["tech"]
def_file = globals()["def_file"]
gds_out = globals()["gds_out"]
lef_files = [os.path.abspath(path) for path in globals()["lefs"].split()]
cell_gds = globals()["cells"].split()
allow_empty = re.compile(globals()["allow_empty"])
block_gds = globals().get("blocks", "").split()

# ROUTED DESIGN
# The technology's LEF and DEF reader maps every layer, and the LEF paths
# are made absolute, since relative ones would count from the DEF's folder.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELL LAYOUTS
# Each standard cell's abstract from the LEF is replaced by its layout.
replaced = set()
for path in cell_gds:
    library = pya.Layout()
    library.read(path)
    for source in library.each_cell():
        target = layout.cell(source.name)
        if target is None or target.cell_index() == top.cell_index() or source.name in replaced:
            continue
        target.clear()
        target.copy_tree(source)
        replaced.add(source.name)

# HARDENED BLOCKS
# A block's GDS holds its top cell and everything below. The top cell's
# shapes and instances replace the abstract, and its children are the cells
# of the same name already in the layout, or copies where there are none, so
# that no standard cell is drawn twice.
for path in block_gds:
    block = pya.Layout()
    block.read(path)
    source = block.top_cell()
    target = layout.cell(source.name)
    if target is None:
        print(f"no instance of block {source.name} from {path}")
        sys.exit(1)
    layers = pya.LayerMapping()
    layers.create_full(layout, block)
    target.clear()
    target.copy_shapes(source, layers)
    for instance in source.each_inst():
        child = block.cell(instance.cell_index)
        own = layout.cell(child.name)
        if own is None:
            own = layout.create_cell(child.name)
            own.copy_tree(child)
            replaced.add(child.name)
        array = instance.cell_inst.dup()
        array.cell_index = own.cell_index()
        target.insert(array)
    replaced.add(source.name)

# Cells of the LEFs left with their abstract must be named as allowed (the
# SRAMs, which have no layout), so that no cell goes out half drawn.
macros = set()
for path in lef_files:
    macros |= set(re.findall(r"^MACRO\s+(\S+)", open(path).read(), re.M))
missing = sorted(cell.name for cell in layout.each_cell()
                 if cell.name in macros and cell.name not in replaced and not allow_empty.match(cell.name))
if missing:
    print(f"no layout for {len(missing)} cells: {', '.join(missing[:10])}")
    sys.exit(1)

save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
layout.write(gds_out, save_options)
print(f"wrote {gds_out}: {len(replaced)} cell layouts, top cell {top.name}")
