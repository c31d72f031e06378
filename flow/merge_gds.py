import os
import re
import sys

import pya


def fail(message):
    print(f"merge_gds: {message}", file=sys.stderr)
    sys.exit(1)


# DEF
# KLayout only warns when a LEF of the technology is not found, and the
# layout then loses that LEF's vias, so every LEF path is checked first.
if not os.path.isfile(def_file):
    fail(f"no DEF at {def_file}")
technology = pya.Technology()
technology.load(technology_file)
def_options = technology.load_layout_options
def_folder = os.path.dirname(os.path.realpath(def_file))
for lef in def_options.lefdef_config.lef_files:
    if not os.path.isfile(os.path.join(def_folder, lef)):
        fail(f"{technology_file} names {lef}, which is not found from {def_folder}")

layout = pya.Layout()
layout.read(def_file, def_options)
if layout.cell(top) is None:
    fail(f"{def_file} has no cell {top}")

# CELL LAYOUTS
# The DEF reader leaves each LEF macro as an empty ghost cell, which the first
# file that has the cell fills. A cell that already holds layout is skipped,
# so a partition's copies of the standard and via cells are not added again.
# OpenROAD names a generated via after its rule and sizes, so a via cell of
# one name is the same in every level.
gds_options = pya.LoadLayoutOptions()
gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in layouts.split():
    if not os.path.isfile(path):
        fail(f"no layout at {path}")
    layout.read(path, gds_options)

# TOP CELL TREE
merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(layout.cell(top))

# EMPTY CELLS
empty = sorted(cell.name for cell in merged.each_cell() if cell.is_empty())
missing = [name for name in empty if not re.fullmatch(empty_allowed, name)]
if missing:
    fail(f"cells of {top} with no layout: {' '.join(missing)}")
if empty:
    print(f"merge_gds: cells left empty as allowed: {' '.join(empty)}")

merged.write(output)
