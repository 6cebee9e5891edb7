import os
import sys

import klayout.db as db

# SETTINGS
design = os.environ["DESIGN_NAME"]
def_file = os.environ["GDS_DEF"]
out_file = os.environ["GDS_OUT"]
tech_file = os.environ["KLAYOUT_TECH_FILE"]
lef_files = [os.environ["TECH_LEF"], os.environ["SC_LEF"]] + os.environ["ADDITIONAL_LEFS"].split()
gds_files = os.environ["GDS_FILES"].split()

# DEF WITH CELL ABSTRACTS
# LEF and layer map paths are given in full, because the technology's own
# settings look for them relative to the DEF's folder, which drops the vias
# with only a warning when they are not there.
tech = db.Technology()
tech.load(tech_file)
options = tech.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.map_file = os.path.join(os.path.dirname(tech_file), options.lefdef_config.map_file)
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
layout = db.Layout()
layout.read(def_file, options)

top = layout.cell(design)
if top is None:
    sys.exit(f"gds: no cell {design} in {def_file}")

# CELL VIEWS
# Every cell that the DEF places is an empty shell named after its master.
# The kit's GDS fills each shell with its drawn layout.
placed = {layout.cell(index).name for index in top.each_child_cell()}
for gds in gds_files:
    layout.read(gds)

# HARDENED BLOCKS
# A block's GDS holds its own copies of cells and SRAMs that the kit's files
# have already filled. The block's shell, which holds only its abstract's
# pins, is set aside, so that the block comes in as a new cell whose copies
# of those cells are skipped, and the shell's instances are moved onto it.
block_options = db.LoadLayoutOptions()
block_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
for gds in os.environ.get("BLOCK_GDS_FILES", "").split():
    scratch = db.Layout()
    scratch.read(gds)
    name = scratch.top_cell().name
    shell = layout.cell(name)
    if shell is None:
        sys.exit(f"gds: {name} from {gds} is not placed in {def_file}")
    shell.name = f"{name}_shell"
    layout.read(gds, block_options)
    block = layout.cell(name)
    if block is None or block.bbox().empty():
        sys.exit(f"gds: no layout of {name} read from {gds}")
    for parent in list(shell.each_parent_inst()):
        parent.child_inst().cell_index = block.cell_index()
    layout.delete_cell(shell.cell_index())

empty = sorted(name for name in placed if layout.cell(name).bbox().empty())
if empty:
    sys.exit(f"gds: {len(empty)} placed masters have no layout: {' '.join(empty[:20])}")

# OUTPUT
# Only the design's own tree is written, without the library cells that it
# does not place.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()
# The library's dates are left out, so that the same layout gives the same
# file and a sign-off run of a block names the GDS that its top reads.
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(out_file, save)
print(f"gds: {design} with {len(placed)} masters written to {out_file}")
