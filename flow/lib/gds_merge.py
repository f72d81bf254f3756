# ----------------------------------------------------------------------
# gds_merge.py    Stream a routed DEF to GDS with the cell layouts
# ----------------------------------------------------------------------

import argparse
import os
import re
import sys

import klayout.db as db


def read_list(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip() and not line.startswith("#")]


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
parser.add_argument("--lefs", required=True, help="list of LEF files, technology LEF first")
parser.add_argument("--gds", required=True, help="list of cell GDS files")
parser.add_argument("--extra-lef", action="append", default=[])
parser.add_argument("--extra-gds", action="append", default=[])
parser.add_argument("--allow-empty", default="", help="cells that may have no layout")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Layer map and reader options from the platform's technology, with the
# LEF files by their full paths, because the reader takes other paths from
# the DEF's folder and a via without its LEF loses its geometry.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in read_list(args.lefs) + args.extra_lef]
config.macro_layout_files = [os.path.abspath(path) for path in read_list(args.gds)]
config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds_merge: no top cell {args.top} in {args.def_file}")

# A hardened block's layout fills its empty cell. The kit's cells inside
# it are the ones already read, so that each cell has one layout.
blocks = db.LoadLayoutOptions()
blocks.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
for path in args.extra_gds:
    layout.read(path, blocks)

# Every cell below the top comes from a GDS, but for those allowed empty
empty = re.compile(args.allow_empty) if args.allow_empty else None
missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() or cell.is_ghost_cell():
        if empty is None or not empty.fullmatch(cell.name):
            missing.append(cell.name)
if missing:
    sys.exit("gds_merge: cells without layout: " + " ".join(sorted(missing)))

save = db.SaveLayoutOptions()
save.format = "GDS2"
layout.write(args.out, save)
print(f"gds_merge: wrote {args.out} with {len(list(top.called_cells()))} cells below {args.top}")
