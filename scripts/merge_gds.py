# GDS from a routed DEF and the cells' own layouts
#
# Run as: klayout -zz -rd def_file=D -rd gds_out=G -rd tech=LYT -rd lefs="L ..."
#   -rd gds_files="G ..." -rd allow_empty=REGEX -r scripts/merge_gds.py
#
# The DEF is read with the technology's layer map and the LEF files named
# here by full path, so that vias and pins come out right wherever the DEF
# lies. Every cell of the DEF stays an instance and takes its layout from
# the first GDS file that has it. A cell that no file has stops the merge,
# unless its name matches allow_empty.

import re
import sys

import klayout.db as db


def fail(message):
    print("merge_gds: " + message)
    sys.exit(1)


technology = db.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.macro_resolution_mode = 2
options.lefdef_config = config

layout = db.Layout()
layout.read(def_file, options)
tops = layout.top_cells()
if len(tops) != 1:
    fail("expected one top cell in %s, found %d" % (def_file, len(tops)))
top = tops[0]

# Cell layouts
# The DEF leaves each cell a ghost, and a GDS file fills the ghosts it
# names. Cells that an earlier file filled are skipped, so that a block's
# GDS does not bring its standard cells a second time.
gds_options = db.LoadLayoutOptions()
gds_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
for path in gds_files.split():
    layout.read(path, gds_options)
    print("merge_gds: read %s" % path)

# Library cells that the design does not use
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

allowed = re.compile(allow_empty) if allow_empty else None
missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.is_ghost_cell() or cell.is_empty():
        if allowed and allowed.fullmatch(cell.name):
            print("merge_gds: %s stays empty" % cell.name)
        else:
            missing.append(cell.name)
if missing:
    fail("no layout for %d cells: %s" % (len(missing), " ".join(sorted(missing))))

layout.write(gds_out)
print("merge_gds: wrote %s with top cell %s and %d cells" % (gds_out, top.name, len(list(layout.each_cell()))))
