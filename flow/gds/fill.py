import argparse
import re
import sys
import time

import klayout.db as db

EDGE_SEAL = (39, 0)
FILL = 22

# masters by the room that they leave for fill
ROW_FILLER = re.compile(r"sg13g2_fill_\d+$")
PAD_RING = re.compile(r"sg13g2_(IOPad|Filler|Corner)|bondpad_")
MACRO = re.compile(r"RM_IHPSG13_")
CELL = re.compile(r"sg13g2_")

parser = argparse.ArgumentParser()
parser.add_argument("--input", required=True)
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.input)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"fill: expected one top cell, found {', '.join(cell.name for cell in tops)}")
top = tops[0]


def um(value):
    return round(value / layout.dbu)


def box(left, bottom, right, top_edge):
    return db.Box(um(left), um(bottom), um(right), um(top_edge))


# fill area inside the seal ring
# The ring's EdgeSeal hole, less a margin for the ring's own Activ and metals (Seal.b).
seal_margin = 6.0
seal = db.Region(top.begin_shapes_rec(layout.layer(*EDGE_SEAL)))
if seal.is_empty():
    sys.exit("fill: no seal ring in the layout")
area = seal.holes().sized(-um(seal_margin))
area.merged_semantics = True

# instance outlines by class
placed = {"row_filler": db.Region(), "cell": db.Region(), "macro": db.Region(), "pad_ring": db.Region()}
masters = {key: set() for key in placed}
for instance in top.each_inst():
    name = instance.cell.name
    if ROW_FILLER.match(name):
        kind = "row_filler"
    elif PAD_RING.match(name):
        kind = "pad_ring"
    elif MACRO.match(name):
        kind = "macro"
    elif CELL.match(name):
        kind = "cell"
    else:
        continue
    placed[kind].insert(instance.bbox())
    masters[kind].add(instance.cell_index)
print("fill: " + ", ".join(f"{len(masters[kind])} {kind} masters" for kind in placed))


def outlines(*kinds):
    region = db.Region()
    for kind in kinds:
        region += placed[kind]
    return region


def shapes_of(number, skipped_kinds):
    """Every shape of a layer number but fill, leaving out the cells whose outline is blocked anyway."""
    region = db.Region()
    skipped = sorted(set().union(*(masters[kind] for kind in skipped_kinds)))
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != number or info.datatype == FILL:
            continue
        shapes = top.begin_shapes_rec(index)
        if skipped:
            shapes.unselect_cells(skipped)
        region.insert(shapes)
    return region


def fill_cell(name, layers):
    cell = layout.create_cell(name)
    for number, shape in layers:
        cell.shapes(layout.layer(number, FILL)).insert(shape)
    return cell


def fill(fillable, passes, number):
    """Fills with each pattern in turn, the later ones in what the earlier ones left."""
    added = 0.0
    for cell, footprint, pitch_x, pitch_y, margin in passes:
        remaining = db.Region()
        top.fill_region(fillable, cell.cell_index(), footprint, db.Vector(um(pitch_x), 0), db.Vector(0, um(pitch_y)),
                        None, remaining, db.Vector(um(margin), um(margin)), None)
        count = sum(parent.inst().size() for parent in cell.each_parent_inst())
        added += count * cell.bbox(layout.layer(number, FILL)).area() * layout.dbu ** 2
        fillable = remaining
    return added


die_area = top.bbox().area() * layout.dbu ** 2
started = time.time()

# active and poly
# Poly fill squares stand over the active squares with 0.2 um of end cap (GFil.j).
# Cell, macro and pad outlines are kept out whole, so no fill meets a well or an implant.
feol_spacing = 1.5
feol_cell = fill_cell("pnie_fill_feol", [(1, box(0.2, 0.2, 3.6, 3.6)), (5, box(0.0, 0.0, 3.8, 3.8))])
blocked = outlines("row_filler", "cell", "macro", "pad_ring").sized(um(feol_spacing))
fillable = area - blocked
added = fill(fillable, [(feol_cell, box(0.0, 0.0, 3.8, 3.8), 5.0, 5.0, 1.2)], 1)
print(f"fill: Activ and GatPoly in {fillable.area() * layout.dbu ** 2 / die_area * 100:.1f}% of the die, "
      f"Activ fill {added / die_area * 100:.1f}% ({time.time() - started:.0f} s)", flush=True)

# metals
# Fill keeps MFil.c (0.42 um) from the layer, with an allowance for the corners of
# sized shapes, and MFil.b (0.6 um) between patterns. Metal1 carries no routing, so
# it takes dense patterns, also between the rails over the row fillers. Metal2 has
# the fewest wires and needs narrow patterns between them to reach the global minimum
# of 35%. The upper routing layers take patterns of about 44%, which keeps them under
# the global maximum of 60%.
dense = [(4.8, 4.8, 6.0, 6.0), (4.8, 2.0, 6.0, 2.8), (2.0, 2.0, 2.8, 2.8)]
narrow = [(4.8, 4.8, 5.4, 5.4), (4.8, 2.0, 5.4, 2.6), (2.0, 4.8, 2.6, 5.4), (2.0, 2.0, 2.6, 2.6),
          (4.8, 1.0, 5.4, 1.6), (1.0, 4.8, 1.6, 5.4), (1.0, 1.0, 1.6, 1.6)]
sparse = [(4.0, 4.0, 6.0, 6.0), (4.0, 2.0, 6.0, 3.0), (2.0, 2.0, 3.0, 3.0)]

# TM1Fil and TM2Fil: squares of 5 to 10 um, 3 um apart and 3 um from the layer
thick = [(8.0, 8.0, 11.0, 11.0), (5.0, 5.0, 8.0, 8.0)]

metals = [("Metal1", 8, ["cell", "macro", "pad_ring"], 0.45, 0.6, dense),
          ("Metal2", 10, ["macro", "pad_ring"], 0.45, 0.6, narrow),
          ("Metal3", 30, ["macro", "pad_ring"], 0.45, 0.6, sparse),
          ("Metal4", 50, ["macro", "pad_ring"], 0.45, 0.6, sparse),
          ("Metal5", 67, ["pad_ring"], 0.45, 0.6, sparse),
          ("TopMetal1", 126, ["pad_ring"], 3.05, 3.0, thick),
          ("TopMetal2", 134, ["pad_ring"], 3.05, 3.0, thick)]
for name, number, blocked_kinds, spacing, margin, patterns in metals:
    keepout = shapes_of(number, blocked_kinds)
    keepout.merged_semantics = False
    blocked = keepout.sized(um(spacing)) + outlines(*blocked_kinds).sized(um(spacing))
    passes = []
    for width, height, pitch_x, pitch_y in patterns:
        cell = fill_cell(f"pnie_fill_{name.lower()}_{width:g}x{height:g}", [(number, box(0.0, 0.0, width, height))])
        passes.append((cell, box(0.0, 0.0, width, height), pitch_x, pitch_y, margin))
    added = fill(area - blocked, passes, number)
    print(f"fill: {name} fill {added / die_area * 100:.1f}% ({time.time() - started:.0f} s)", flush=True)

save = db.SaveLayoutOptions()
save.format = "GDS2"
save.write_context_info = False
layout.write(arguments.output, save)
