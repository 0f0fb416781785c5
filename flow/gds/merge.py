import argparse
import collections
import os
import re
import sys

import klayout.db as db

METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
DRAWING = 0
PIN = 2
VIA_PREFIX = "VIA_"

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

failures = []

# reader settings
# The reader takes relative paths from the DEF's folder, and read_lef_with_def would
# look for LEF files there too. A DEF read with LEF files it cannot find loses its
# routing vias with only a warning, so every path is made absolute.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.dbu = 0.001
config.map_file = os.path.abspath(arguments.map)
config.lef_files = [os.path.abspath(path) for path in arguments.lef]
config.read_lef_with_def = False
config.macro_layout_files = [os.path.abspath(path) for path in arguments.gds]
config.macro_resolution_mode = 0
config.produce_via_geometry = True
config.via_cellname_prefix = VIA_PREFIX
config.produce_pins = True
config.produce_lef_pins = True
config.produce_labels = True
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_obstructions = False
config.produce_blockages = False
options.lefdef_config = config

layout = db.Layout()
layout.read(arguments.def_file, options)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"merge: expected one top cell, found {', '.join(cell.name for cell in tops)}")
top = tops[0]

# every master from the kit's layouts
kit_cells = set()
for path in arguments.gds:
    library = db.Layout()
    library.read(path)
    kit_cells.update(cell.name for cell in library.each_cell())

counts = collections.Counter()
for instance in top.each_inst():
    counts[instance.cell.name] += instance.size()
masters = {name for name in counts if not name.startswith(VIA_PREFIX)}
abstract = sorted(masters - kit_cells)
if abstract:
    failures.append(f"cells with no layout in the kit's GDS: {', '.join(abstract[:10])}")

# vias of the routing against the DEF
# Every name that follows a point in the routing, other than a keyword, is a via, so
# a via whose LEF was never read is counted too.
keywords = {"NEW", "RECT", "VIRTUAL", "MASK", "SHAPE", "STYLE", "POLYGON", "ROUTED", "FIXED", "COVER", "SHIELD"}
text = open(arguments.def_file).read()
wanted = collections.Counter()
for section in ("SPECIALNETS", "NETS"):
    body = text.partition(f"\n{section} ")[2].partition(f"\nEND {section}")[0]
    for via, columns, rows in re.findall(r"\)\s+([A-Za-z_][^\s;()]*)(?:\s+DO\s+(\d+)\s+BY\s+(\d+))?", body):
        if via not in keywords:
            wanted[via] += int(columns or 1) * int(rows or 1)

missing = {via: count - counts[VIA_PREFIX + via]
           for via, count in wanted.items() if counts[VIA_PREFIX + via] != count}
if missing:
    failures.append("vias lost in the stream: " + ", ".join(f"{via} {count}" for via, count in sorted(missing.items())[:10]))
print(f"merge: {len(masters)} masters, {sum(wanted.values())} vias in the DEF, "
      f"{sum(counts[VIA_PREFIX + via] for via in wanted)} in the GDS")

# The decks read metal from the drawing datatype alone, so every pin is drawn there too.
for name, number in METALS.items():
    pins = db.Region(top.shapes(layout.layer(number, PIN)))
    drawn = db.Region(top.shapes(layout.layer(number, DRAWING)))
    if not (pins - drawn).is_empty():
        failures.append(f"{name} pins that are not on the drawing layer")

if failures:
    sys.exit("merge: " + "\nmerge: ".join(failures))

save = db.SaveLayoutOptions()
save.format = "GDS2"
save.write_context_info = False
layout.write(arguments.output, save)
