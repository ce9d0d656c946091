import argparse
import re
import sys

import klayout.db as db


def macro_names(lef_files):
    names = set()
    for path in lef_files:
        with open(path) as lef:
            names.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.MULTILINE))
    return names


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--gds", action="append", required=True)
parser.add_argument("--empty", default="", help="regular expression of cells that may stay without layout")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# DEF READ
# The technology's layer map and reader settings, with the LEF files named here
# in full: relative names in the .lyt would count from the DEF's folder.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = args.lef
lefdef.read_lef_with_def = False
options.lefdef_config = lefdef

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit("no cell %s in %s" % (args.top, args.def_file))

# CELL LAYOUTS
# Library cells come in as LEF abstracts. They are emptied and filled again from
# the cells' GDS, so each stays an instance of the kit's own layout.
library_cells = macro_names(args.lef)
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.name in library_cells:
        cell.clear()
for gds in args.gds:
    layout.read(gds)

empty = []
for cell in top.each_child_cell():
    child = layout.cell(cell)
    if child.name in library_cells and child.is_empty() and not (args.empty and re.fullmatch(args.empty, child.name)):
        empty.append(child.name)
if empty:
    sys.exit("no layout for the cells " + ", ".join(sorted(empty)))

# WRITE
# Only the design's own tree goes out: the GDS libraries' other cells stay behind.
# The library and cell time stamps are written as zero, so a rebuild from the
# same DEF gives the same bytes and the release SHA-256 can be checked.
streamed = db.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(top.name).copy_tree(top)
save_options = db.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
streamed.write(args.out, save_options)

shapes = {}
for index in streamed.layer_indexes():
    info = streamed.get_info(index)
    count = 0
    for cell in streamed.each_cell():
        count += cell.shapes(index).size()
    shapes[(info.layer, info.datatype)] = count
print("cells %d, top %s" % (streamed.cells(), top.name))
for (layer, datatype), count in sorted(shapes.items()):
    print("layer %d/%d: %d shapes" % (layer, datatype, count))
vias = sum(count for (layer, datatype), count in shapes.items() if layer in (21, 25, 35, 45, 55, 65) and datatype == 0)
if vias == 0:
    sys.exit("the GDS has no signal vias")
