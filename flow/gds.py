import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--technology", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--no-layout", nargs="*", default=[])
parser.add_argument("--out", required=True)
args = parser.parse_args()

# the technology file names its LEF relative to the DEF's folder, and a DEF read without it loses
# its vias with only a warning, so every LEF is passed here by its full path, the technology first
technology = db.Technology()
technology.load(args.technology)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in args.lef]
config.paths_relative_to_cwd = True
config.read_lef_with_def = False
# library cells come in as empty placeholders, which the cell libraries' GDS fills below
config.macro_resolution_mode = 2
options.lefdef_config = config

# routed layout
layout = db.Layout()
layout.read(args.def_file, options)
if not layout.has_cell(args.top):
    sys.exit(f"{args.def_file} has no cell {args.top}")
top = layout.cell(args.top)
vias = [layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).name.startswith("VIA")]
print(f"read {args.def_file}: {len(list(top.each_child_cell()))} masters and vias under {args.top}")

# cell libraries
for path in args.gds:
    layout.read(path)
    print(f"merged {path}")

# keep the design alone
for index in [index for index in layout.each_top_cell() if index != top.cell_index()]:
    layout.prune_cell(index, -1)

# every master needs its drawing, but for the macros that the kit ships as abstracts only
no_layout = [re.compile(pattern) for pattern in args.no_layout]
missing = []
empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if not (cell.is_ghost_cell() or cell.is_empty()):
        continue
    if any(pattern.fullmatch(cell.name) for pattern in no_layout):
        cell.ghost_cell = False
        empty.append(cell.name)
    else:
        missing.append(cell.name)
for name in sorted(empty):
    print(f"no layout, left empty: {name}")
if missing:
    sys.exit(f"no layout for {len(missing)} masters: {' '.join(sorted(missing))}")
if len(vias) == 0:
    sys.exit(f"{args.def_file} gave no via cells; check the LEF paths")

top.name = args.top
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(args.out, save)
print(f"wrote {args.out}")
