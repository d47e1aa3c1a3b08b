#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the cells' and memories' own layouts."""
import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--config", required=True, help="lines of 'map', 'lef' or 'gds' and a path")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Read the kit's files that the final stage listed
paths = {"map": [], "lef": [], "gds": []}
for number, line in enumerate(open(args.config), 1):
    fields = line.split()
    if not fields or fields[0].startswith("#"):
        continue
    if len(fields) != 2 or fields[0] not in paths:
        sys.exit(f"{args.config}:{number}: cannot read '{line.strip()}'")
    if not os.path.isfile(fields[1]):
        sys.exit(f"{args.config}:{number}: no file {fields[1]}")
    paths[fields[0]].append(os.path.abspath(fields[1]))
if len(paths["map"]) != 1 or not paths["lef"] or not paths["gds"]:
    sys.exit(f"{args.config} needs one map and at least one lef and one gds")

# Name every file by its absolute path, because the reader otherwise looks for LEF files beside the DEF
# and a DEF streamed from another folder silently loses its vias.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = paths["map"][0]
config.lef_files = paths["lef"]
config.macro_layout_files = paths["gds"]
config.read_lef_with_def = False
config.macro_resolution_mode = 0
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.dbu = 0.001

layout = db.Layout()
print(f"reading {args.def_file}")
layout.read(args.def_file, options)

top = layout.cell(args.top)
if top is None:
    sys.exit(f"no cell {args.top} in {args.def_file}")

# Every cell placed in the top must have its drawn layout, with shapes below the metal.
# A cell whose GDS was not found keeps the LEF's pins and obstructions, which are metal alone.
metal_layers = {8, 10, 19, 29, 30, 49, 50, 66, 67, 125, 126, 133, 134, 189}
abstract = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.name.startswith("VIA_"):
        continue
    drawn = any(not cell.begin_shapes_rec(layer).at_end()
                for layer in layout.layer_indexes() if layout.get_info(layer).layer not in metal_layers)
    if not drawn:
        abstract.append(cell.name)
if abstract:
    sys.exit("cells without a drawn layout: " + " ".join(sorted(abstract)[:20]))

# Every via that the routing names must have become a cell. A via whose LEF was not read is only warned about and lost.
used = set()
in_nets = False
with open(args.def_file) as source:
    for line in source:
        if line.startswith(("NETS", "SPECIALNETS")):
            in_nets = True
        elif line.startswith(("END NETS", "END SPECIALNETS")):
            in_nets = False
        elif in_nets:
            used.update(re.findall(r"\)\s+(\w+)", line))
used -= {"RECT", "VIRTUAL", "MASK"}
missing = sorted(name for name in used if layout.cell("VIA_" + name) is None)
print(f"cells {layout.cells()}, vias named by the routing {len(used)}, instances in the top {top.child_instances()}")
if missing:
    sys.exit(f"{len(missing)} vias of the routing have no layout, first {missing[:5]}: check the LEF files")

# Drop other top cells that the GDS files brought along
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# Leave the time stamps out, so that the same DEF always gives the same file
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(args.out, save)
print(f"wrote {args.out}")
