import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("technology")
parser.add_argument("def_file")
parser.add_argument("top")
parser.add_argument("output")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--black-box", nargs="*", default=[])
arguments = parser.parse_args()

# the platform's layer map and reader settings, with the LEF files by full
# path, since the reader takes a relative one from the DEF's folder and
# draws a macro that it cannot find as an empty cell, whose flipped
# placements then land in the wrong place
technology = db.Technology()
technology.load(arguments.technology)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in arguments.lef]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.cell(arguments.top)
if top is None:
    sys.exit(f"{arguments.def_file} has no cell {arguments.top}")

# cells placed in the DEF, with the LEF abstracts that the reader drew
placed = {layout.cell(index).name for index in top.each_child_cell()}
vias = {name for name in placed if name.startswith("VIA")}
masters = placed - vias

# every placed master is a macro of the LEF files, since the reader draws
# one that it cannot find as an empty cell with only a warning
abstracts = set()
for path in arguments.lef:
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                abstracts.add(words[1])
unread = sorted(masters - abstracts)
if unread:
    sys.exit("no LEF abstract for " + ", ".join(unread))

# layouts of the kit's cells and of hardened blocks; a cell that comes in
# several files, such as a kit cell inside a block's GDS, is taken from the
# first
library = db.Layout()
library_options = db.LoadLayoutOptions()
library_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
for path in arguments.gds:
    library.read(path, library_options)

# each master takes its layout in place of its abstract, and a black box
# keeps its LEF pins
missing = []
for name in sorted(masters):
    cell = layout.cell(name)
    source = library.cell(name)
    if name in arguments.black_box:
        if source is not None:
            sys.exit(f"{name} is listed as a black box but has a layout")
        continue
    if source is None:
        missing.append(name)
        continue
    cell.clear()
    cell.copy_tree(source)
if missing:
    sys.exit("no layout for " + ", ".join(missing))

# nothing but the design's top and its cells
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# no write time in the header, so that the same inputs give the same file
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(arguments.output, save_options)
print(f"{arguments.output}: {len(masters)} cells, {len(vias)} vias, black boxes {' '.join(arguments.black_box) or 'none'}")
