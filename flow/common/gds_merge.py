import fnmatch
import sys

import klayout.db as db

# settings from the command line, as -rd name=value
def_file = globals()["def_file"]
gds_out = globals()["gds_out"]
tech_file = globals()["tech_file"]
lef_files = globals()["lef_files"].split()
cell_gds_files = globals()["cell_gds_files"].split()
empty_cells = globals().get("empty_cells", "").split()
block_gds_files = globals().get("block_gds_files", "").split()

# the layout from the DEF, every cell an empty placeholder, with the layer map of the platform
technology = db.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.macro_resolution_mode = 2
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# the kit's cell layouts go into the placeholders of the same name
filled = set()
for path in cell_gds_files:
    library = db.Layout()
    library.read(path)
    for source in library.each_cell():
        target = layout.cell(source.name)
        if target is None or source.name in filled:
            continue
        target.clear()
        target.copy_tree(source)
        filled.add(source.name)

# a hardened block's layout goes into its placeholder with its own wiring and vias, and its instances of kit
# cells then point at the top's copies of those cells, so that each cell is defined once
for path in block_gds_files:
    library = db.Layout()
    library.read(path)
    source = library.top_cell()
    target = layout.cell(source.name)
    if target is None:
        continue
    target.clear()
    target.copy_tree(source)
    for instance in list(target.each_inst()):
        name = layout.cell(instance.cell_index).name
        kit_cell = layout.cell(name.split("$")[0])
        if kit_cell is not None and kit_cell.name in filled and kit_cell.name != name:
            instance.cell_index = kit_cell.cell_index()
    layout.delete_cells([cell.cell_index() for cell in layout.each_cell()
                         if cell.parent_cells() == 0 and cell.cell_index() != top.cell_index()])
    filled.add(source.name)

# every placed cell has a layout, unless it may stay a black box
missing = []
for index in top.each_child_cell():
    name = layout.cell(index).name
    if name in filled or any(fnmatch.fnmatch(name, pattern) for pattern in empty_cells):
        continue
    if layout.cell(index).is_empty():
        missing.append(name)
if missing:
    print("cells without a layout: " + " ".join(sorted(missing)))
    sys.exit(1)

layout.write(gds_out)
print(f"wrote {gds_out}: {len(filled)} cells from the kit, top cell {top.name}")
