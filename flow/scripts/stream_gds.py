# ---------------------------------------------------------------------------
# stream_gds.py
# Final DEF merged with cell and block GDS
# ---------------------------------------------------------------------------

import argparse
import re
import sys

import klayout.db as kdb

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--allow-empty", default="")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# ===========================================================================
# DEF
# ===========================================================================

# LEF paths in a .lyt count from the DEF's folder, and a DEF streamed from
# elsewhere loses its vias with only a warning. The absolute paths are set
# on the reader here instead.
technology = kdb.Technology()
technology.load(arguments.tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = arguments.lef
options.lefdef_config = lefdef

layout = kdb.Layout()
layout.read(arguments.def_file, options)
top_index = layout.cell(arguments.top).cell_index()

# Cell views from the LEF give way to the GDS. Vias and fill that the DEF
# made stay.
for cell in layout.each_cell():
    if cell.cell_index() == top_index:
        continue
    if cell.name.startswith("VIA_") or cell.name.endswith("_DEF_FILL"):
        continue
    cell.clear()

for path in arguments.gds:
    layout.read(path)

# ===========================================================================
# Top cell only
# ===========================================================================

merged = kdb.Layout()
merged.dbu = layout.dbu
top = merged.create_cell(arguments.top)
top.copy_tree(layout.cell(arguments.top))

errors = 0
allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
for cell in merged.each_cell():
    if cell.is_empty():
        if allowed and allowed.match(cell.name):
            print(f"stream: {cell.name} has no layout and is left as a black box")
        else:
            print(f"stream: ERROR {cell.name} has no GDS cell")
            errors += 1
    if cell.name != arguments.top and cell.parent_cells() == 0:
        print(f"stream: ERROR orphan cell {cell.name}")
        errors += 1

if errors:
    sys.exit(1)

merged.write(arguments.out)
print(f"stream: wrote {arguments.out}, {merged.cells()} cells")
