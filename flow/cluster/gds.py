#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="stream the routed cluster with the tile's layout and the kit's cells")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--technology", required=True, help="the platform's .lyt, for its layer map")
parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells, macros and the tile's abstract")
parser.add_argument("--gds", action="append", default=[], help="the kit's cell layouts")
parser.add_argument("--block", action="append", default=[], help="a hardened block's GDS, which replaces its abstract")
parser.add_argument("--allow-empty", action="append", default=[], help="pattern of cells that may have no layout")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

technology = db.Technology()
technology.load(arguments.technology)
options = technology.load_layout_options
config = options.lefdef_config
# the reader looks for a relative LEF path beside the DEF, where it would miss it without a word
config.lef_files = [os.path.abspath(lef) for lef in arguments.lef]
config.read_lef_with_def = False
config.macro_resolution_mode = 2
config.produce_placement_blockages = False
config.produce_regions = False
options.lefdef_config = config

merged = db.Layout()
merged.read(arguments.def_file, options)
if not merged.has_cell(arguments.top):
    sys.exit(f"{arguments.def_file} has no cell {arguments.top}")

# cells named in a LEF are emptied, then filled from the layouts
macros = set()
for lef in arguments.lef:
    with open(lef) as stream:
        macros.update(re.findall(r"^\s*MACRO\s+(\S+)", stream.read(), re.MULTILINE))
for cell in merged.each_cell():
    if cell.name in macros:
        cell.clear()
for layout_file in arguments.gds:
    merged.read(layout_file)

# A block's GDS holds copies of the kit's cells as well. Its cells overwrite those of the same name,
# because adding them would draw every shape of those cells twice.
block_options = db.LoadLayoutOptions()
block_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for layout_file in arguments.block:
    merged.read(layout_file, block_options)

result = db.Layout()
result.dbu = merged.dbu
design = result.create_cell(arguments.top)
design.copy_tree(merged.cell(arguments.top))

empty = [cell.name for cell in result.each_cell()
         if cell.cell_index() != design.cell_index() and cell.is_empty()
         and not any(fnmatch.fnmatch(cell.name, pattern) for pattern in arguments.allow_empty)]
if empty:
    sys.exit(f"no layout for {len(empty)} cells: {' '.join(sorted(empty)[:20])}")

result.write(arguments.out)
print(f"{arguments.out}: {sum(1 for _ in result.each_cell())} cells, top {arguments.top}")
