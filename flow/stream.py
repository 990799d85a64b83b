import re
import sys

import pya


def setting(name):
    value = globals().get(name)
    if value is None:
        print(f"stream: FAIL, no -rd {name}=")
        sys.exit(1)
    return value


top_name = setting("top")
def_file = setting("def_file")
cell_files = setting("cells").split()
tech_file = setting("tech")
out_file = setting("out")
allowed = setting("allow_empty")

tech = pya.Technology()
tech.load(tech_file)
layout = pya.Layout()
layout.read(def_file, tech.load_layout_options)
if layout.cell(top_name) is None:
    print(f"stream: FAIL, {def_file} has no cell {top_name}")
    sys.exit(1)

# the def reader fills each lef macro with its abstract, which the kit's
# gds replaces; via cells keep the shapes that the def gave them
top_index = layout.cell(top_name).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_") and not cell.name.endswith("_DEF_FILL"):
        cell.clear()
for path in cell_files:
    layout.read(path)

# the top cell's tree alone, without the kit's unused cells
stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(top_name).copy_tree(layout.cell(top_name))

errors = 0
empty = 0
for cell in stream.each_cell():
    if cell.is_empty():
        if allowed and re.match(allowed, cell.name):
            empty += 1
        else:
            print(f"stream: cell {cell.name} has no gds")
            errors += 1
    if cell.name != top_name and cell.parent_cells() == 0:
        print(f"stream: cell {cell.name} is not placed under {top_name}")
        errors += 1
if errors:
    print(f"stream: FAIL, {errors} errors")
    sys.exit(1)

# GDS stores the time of writing in the library and in every structure
# header; these are written as zeros, so that the same def always gives
# the same bytes
options = pya.SaveLayoutOptions()
options.set_format_from_filename(out_file)
options.gds2_write_timestamps = False
stream.write(out_file, options)
print(f"stream: wrote {out_file}: {stream.cells()} cells, {empty} of them empty as allowed, no time stamps")
