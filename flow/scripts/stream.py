# GDS of a routed block from its DEF and the kit's cell layouts
# usage: klayout -zz -rd design=NAME -rd def_file=DEF -rd gds=OUT -rd platform_dir=DIR
#          [-rd macro_lefs="LEF ..." -rd macro_gds="GDS ..."] -r stream.py
# Macros (the top's tiles and SRAMs) are read from their own GDS files.
import os
import re
import sys

import pya

platform = os.path.realpath(platform_dir)  # noqa: F821 (set by -rd)
def_path = os.path.realpath(def_file)  # noqa: F821
def_folder = os.path.dirname(def_path)
macro_lef_paths = [os.path.realpath(path) for path in globals().get("macro_lefs", "").split()]
macro_gds_paths = [os.path.realpath(path) for path in globals().get("macro_gds", "").split()]

# Technology of the kit's flow platform
# The reader takes the .lyt's LEF paths relative to the DEF's folder, and a
# LEF that it cannot find only costs a warning, while every via and cell pin
# it defines is lost. The copy beside the DEF therefore names them from
# there, and the layer map by its full path.
with open(os.path.join(platform, "sg13g2.lyt")) as template:
    text = template.read()
lefs = [os.path.join(platform, "lef", name) for name in ("sg13g2_tech.lef", "sg13g2_stdcell.lef")]
lefs += macro_lef_paths
text = re.sub(r"<lef-files>.*?</lef-files>",
              "".join(f"<lef-files>{os.path.relpath(lef, def_folder)}</lef-files>" for lef in lefs), text)
text = re.sub(r"<map-file>.*?</map-file>", f"<map-file>{os.path.join(platform, 'sg13g2.map')}</map-file>", text)
technology_path = os.path.join(def_folder, f"{design}.lyt")  # noqa: F821
with open(technology_path, "w") as copy:
    copy.write(text)

technology = pya.Technology()
technology.load(technology_path)
options = technology.load_layout_options
missing = [lef for lef in options.lefdef_config.lef_files
           if not os.path.isfile(os.path.join(def_folder, lef))]
if missing:
    sys.exit(f"stream.py: LEF not found from {def_folder}: {missing}")

# Routing and cell outlines from the DEF, then the cells' own layouts
layout = pya.Layout()
layout.read(def_path, options)
top = layout.cell(design)  # noqa: F821
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
layout.read(os.path.join(platform, "gds", "sg13g2_stdcell.gds"))

# Each macro's GDS fills the macro's cell, which is marked as a ghost cell so
# that the reader replaces it. Cells that the layout already has (standard
# cells, and vias, whose names carry their geometry) keep their own content,
# so that nothing is drawn twice.
skip = pya.LoadLayoutOptions()
skip.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
empty_in_source = {}
for path in macro_gds_paths:
    if not os.path.isfile(path):
        sys.exit(f"stream.py: macro GDS not found: {path}")
    probe = pya.Layout()
    probe.read(path)
    # The kit's SRAM layout has empty placeholder cells of its own
    for cell in probe.each_cell():
        if cell.is_empty():
            empty_in_source[cell.name] = path
    for macro in probe.top_cells():
        cell = layout.cell(macro.name)
        if cell is None:
            sys.exit(f"stream.py: {path} holds {macro.name}, which the design does not use")
        cell.ghost_cell = True
    layout.read(path, skip)
    print(f"macro GDS {path}: {', '.join(macro.name for macro in probe.top_cells())}")

output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(design).copy_tree(top)  # noqa: F821

# Every cell has a layout and hangs below the top, but for cells that are
# empty in the macro GDS that they come from
errors = []
for cell in output.each_cell():
    if not cell.is_empty():
        continue
    if cell.name in empty_in_source:
        print(f"stream.py: note: cell {cell.name} is empty in {empty_in_source[cell.name]} itself")
    else:
        errors.append(f"cell {cell.name} has no layout")
errors += [f"cell {cell.name} is not placed" for cell in output.each_cell()
           if cell.name != design and cell.parent_cells() == 0]  # noqa: F821

# Vias and pin shapes reached the stream
def count(layer, datatype):
    index = output.find_layer(layer, datatype)
    if index is None:
        return 0
    return sum(1 for _ in output.top_cell().begin_shapes_rec(index))

for name, layer, datatype in (("Via1", 19, 0), ("Via2", 29, 0), ("Via3", 49, 0),
                              ("Metal2 pins", 10, 2), ("Metal2 pin labels", 10, 25),
                              ("Metal3 pins", 30, 2), ("Metal3 pin labels", 30, 25),
                              ("Metal4 pins", 50, 2), ("Metal4 pin labels", 50, 25)):
    shapes = count(layer, datatype)
    print(f"{name} ({layer}/{datatype}): {shapes} shapes")
    if shapes == 0:
        errors.append(f"no {name} in the stream")

for error in errors:
    print(f"stream.py: {error}")
if errors:
    sys.exit(1)
# Without the reader's and writer's clock in the headers, the same database
# streams to the same bytes
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
output.write(gds, save)  # noqa: F821
