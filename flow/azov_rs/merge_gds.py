# azov_rs GDS: the routed DEF streamed through KLayout, with the kit's cells and the partitions' GDS merged in
#
# Run as: klayout -zz -r flow/azov_rs/merge_gds.py -rd def_file=... -rd gds_out=... -rd tech_file=...
#   -rd lef_files="..." -rd gds_files="..." -rd allow_empty=REGEX

import re
import sys

import pya

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files.split()

# Macros come in as empty cells of their name, to be filled from the GDS files.
config.macro_resolution_mode = 2
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Cells already present are left as they are, so the kit's cells inside a
# partition's GDS do not add their shapes a second time.
merge_options = pya.LoadLayoutOptions()
merge_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for gds in gds_files.split():
    layout.read(gds, merge_options)

empty = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell() or (cell.is_empty() and cell.child_instances() == 0 and cell.cell_index() != top.cell_index())]
refused = [name for name in empty if not re.fullmatch(allow_empty, name)]
for name in sorted(empty):
    print("merge_gds: %s has no layout%s" % (name, "" if name in refused else ", allowed"))
if refused:
    print("merge_gds: %d cells have no layout: %s" % (len(refused), " ".join(sorted(refused))))
    sys.exit(1)

# Cells that the top does not use stay out of the stream.
for cell in list(layout.each_cell()):
    if cell.cell_index() != top.cell_index() and cell.is_top():
        cell.delete()

layout.write(gds_out)
print("merge_gds: wrote %s, top cell %s, %d cells" % (gds_out, top.name, layout.cells()))
