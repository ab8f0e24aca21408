# Streams a routed DEF to GDS with the kit's cell layouts, in KLayout.
# Run as: klayout -zz -r scripts/merge_gds.py, with MERGE_DEF, MERGE_GDS and
# MERGE_EMPTY (glob patterns of cells that may stay without a layout) set.
# A level with hardened blocks or other macros also sets MERGE_LEF (their
# LEF files) and MERGE_CELLS (their GDS files), each a list split by spaces.

import fnmatch
import glob
import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_path = os.environ["MERGE_DEF"]
gds_path = os.environ["MERGE_GDS"]
may_be_empty = os.environ.get("MERGE_EMPTY", "").split()
extra_lefs = os.environ.get("MERGE_LEF", "").split()
extra_cells = os.environ.get("MERGE_CELLS", "").split()

# Layer map and DEF settings from the kit's technology, with the LEF paths
# given here in full, because the kit's own are relative to its flow folder
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + sorted(
    glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
) + [os.path.join(platform, "lef", "fakeregfile_128x64.lef")] + extra_lefs
# Cells come in empty, to be filled from the cell GDS below
lefdef.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_path, options)
top = layout.top_cell()
used = {layout.cell(index).name for index in top.called_cells()}

# Cell layouts
cell_options = pya.LoadLayoutOptions()
cell_options.cell_conflict_resolution = pya.LoadLayoutOptions.AddToCell
for path in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    if path.endswith("_SRAM_220121a.gds"):
        continue
    layout.read(path, cell_options)
    print(f"merge_gds: read {os.path.basename(path)}")
# A block's GDS replaces its empty cell and its copies of the kit's cells,
# since adding to them would draw every shape twice
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in extra_cells:
    layout.read(path, block_options)
    print(f"merge_gds: read {path}")

# Every cell that the design places must now have a layout
missing = []
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_ghost_cell() or cell.is_empty():
        if any(fnmatch.fnmatch(cell.name, pattern) for pattern in may_be_empty):
            empty.append(cell.name)
        else:
            missing.append(cell.name)
if missing:
    print(f"merge_gds: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")
    sys.exit(1)

# Library cells that the design does not place
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

layout.write(gds_path)
print(f"merge_gds: {top.name} with {len(used)} cells, left empty: {' '.join(sorted(set(empty))) or 'none'}")
print(f"merge_gds: wrote {gds_path}")
