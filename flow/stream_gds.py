# ============================================================================
# stream_gds.py
# Final DEF merged with the cell and SRAM layouts
# ============================================================================

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--map", dest="map_file", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--gds", action="append", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# ----------------------------------------------------------------------------
# DEF with its LEFs
# ----------------------------------------------------------------------------
# The LEFs are named outright. The technology reads those beside the DEF by
# default, and a layout streamed without them loses its vias with only a warning.
tech = db.Technology()
tech.load(args.tech)
options = tech.load_layout_options
config = options.lefdef_config
config.map_file = args.map_file
config.lef_files = args.lef
config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"stream_gds: no cell {args.top} in {args.def_file}")

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------
# The abstracts from LEF are emptied, so that the GDS cells of the same name
# fill them. Via cells made from the DEF stay as they are.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in args.gds:
    layout.read(path)

# ----------------------------------------------------------------------------
# Checks and output
# ----------------------------------------------------------------------------
streamed = db.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(args.top).copy_tree(top)

# The SRAM layouts hold some placeholder cells that are empty by design
placeholders = ("RM_IHPSG13_2P_BITKIT_16x2_",)
empty = [cell.name for cell in streamed.each_cell()
         if cell.is_empty() and not cell.name.startswith(placeholders)]
orphans = [cell.name for cell in streamed.each_cell()
           if cell.name != args.top and cell.parent_cells() == 0]
if empty or orphans:
    sys.exit(f"stream_gds: empty cells {empty[:10]}, orphan cells {orphans[:10]}")

streamed.write(args.out)
print(f"stream_gds: wrote {args.out} with {streamed.cells()} cells")
