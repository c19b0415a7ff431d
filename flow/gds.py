#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gds.py  Final DEF streamed to GDS with the cells' layouts
# ----------------------------------------------------------------------------

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--lyt", required=True)
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--abstract", nargs="*", default=[], help="macros that have no layout")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# ============================================================================
# Reader set-up
# ============================================================================

# The platform's layer map comes from its technology file. The LEF paths
# are given in full, because the file's own are relative to the DEF's
# folder and a miss only drops the vias with a warning.
technology = db.Technology()
technology.load(args.lyt)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = args.lef
config.read_lef_with_def = False

libraries = []
for path in args.gds:
    library = db.Layout()
    library.read(path)
    libraries.append(library)
config.macro_layouts = libraries

# ============================================================================
# Stream
# ============================================================================

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds.py: no cell {args.top} in {args.def_file}")

# Every placed cell needs its drawn layout, SRAMs aside. A cell built from
# its LEF alone carries no device layer, such as the fins on 2/0.
drawn = set()
for library in libraries:
    drawn.update(cell.name for cell in library.each_cell())
missing = set()
for index in top.called_cells():
    name = layout.cell(index).name
    base = name.split("$")[0]
    if base.startswith("VIA_"):
        continue
    if base not in drawn and base not in args.abstract:
        missing.add(name)
if missing:
    sys.exit(f"gds.py: {len(missing)} cells have no layout, e.g. {sorted(missing)[:5]}")

# A via that no LEF given defines is dropped with a warning only, so each
# via that the routes name must have come out as a cell.
used_vias = set()
via_pattern = re.compile(r"\)\s+(\w+)\s*;?\s*$")
with open(args.def_file) as handle:
    for line in handle:
        match = via_pattern.search(line)
        if match and ("ROUTED" in line or line.lstrip().startswith("NEW")):
            used_vias.add(match.group(1))
lost = sorted(via for via in used_vias if not layout.has_cell("VIA_" + via))
if lost:
    sys.exit(f"gds.py: {len(lost)} vias of the routes are missing, e.g. {lost[:5]}")

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.delete_cell_rec(cell.cell_index())

layout.write(args.out)
print(f"gds.py: {args.out}, {len(list(top.called_cells()))} cells under {args.top}")
