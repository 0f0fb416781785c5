import argparse
import re
import sys
import time

import klayout.db as db

EDGE_SEAL = (39, 0)
FILL = 22
ACTIV = 1
GATPOLY = 5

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
die_area = top.bbox().area() * layout.dbu ** 2
started = time.time()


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

# instance outlines by class
placed = {"row_filler": db.Region(), "cell": db.Region(), "macro": db.Region(), "pad_ring": db.Region()}
masters = {kind: set() for kind in placed}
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
    region.merged_semantics = False
    return region


def fill(fillable, patterns, spacing):
    """Fill shapes by layer number: each pattern in turn, the later ones in what the earlier ones left.

    A pattern is a list of (layer number, box) with the box of its footprint first, and its pitch.
    """
    scratch = layout.create_cell("pnie_fill_scratch")
    templates = []
    for shapes, pitch_x, pitch_y in patterns:
        template = layout.create_cell(f"pnie_fill_{len(templates)}")
        for number, shape in shapes:
            template.shapes(layout.layer(number, FILL)).insert(shape)
        templates.append(template)
        remaining = db.Region()
        scratch.fill_region(fillable, template.cell_index(), shapes[0][1], db.Vector(um(pitch_x), 0),
                            db.Vector(0, um(pitch_y)), None, remaining, db.Vector(um(spacing), um(spacing)), None)
        fillable = remaining
    found = {}
    for number in {number for shapes, _, _ in patterns for number, _ in shapes}:
        found[number] = db.Region()
        found[number].insert(scratch.begin_shapes_rec(layout.layer(number, FILL)))
        found[number].merged_semantics = False
    layout.delete_cell(scratch.cell_index())
    for template in templates:
        layout.delete_cell(template.cell_index())
    return found


def too_close(shapes, spacing):
    """The later shape of each pair that stands closer than the spacing.

    Each polygon of the fill area takes its own pattern origin, so where two polygons
    meet their patterns can come closer than the pitch allows.
    """
    pairs = shapes.space_check(um(spacing))
    return shapes.interacting(pairs.second_edges())


def insert(number, shapes):
    top.shapes(layout.layer(number, FILL)).insert(shapes)
    return shapes.area() * layout.dbu ** 2 / die_area * 100


# active and poly
# Poly fill squares stand over the active squares with 0.2 um of end cap (GFil.j).
# Cell, macro and pad outlines are kept out whole, so no fill meets a well or an implant.
feol_spacing = 1.5
blocked = outlines("row_filler", "cell", "macro", "pad_ring").sized(um(feol_spacing))
found = fill(area - blocked, [([(GATPOLY, box(0.0, 0.0, 3.8, 3.8)), (ACTIV, box(0.2, 0.2, 3.6, 3.6))], 5.0, 5.0)], 1.2)
dropped = too_close(found[GATPOLY], 1.2)
activ = insert(ACTIV, found[ACTIV].not_interacting(dropped))
gatpoly = insert(GATPOLY, found[GATPOLY] - dropped)
print(f"fill: Activ {activ:.1f}%, GatPoly {gatpoly:.1f}% ({time.time() - started:.0f} s)", flush=True)

# metals
# Fill keeps MFil.c (0.42 um) from the layer, with an allowance for the corners of
# sized shapes, and MFil.b (0.6 um) between fill shapes. Metal1 carries no routing, so
# it takes dense patterns, also between the rails over the row fillers. Metal2 has
# the fewest wires and needs narrow patterns between them to reach the global minimum
# of 35%. The upper routing layers take patterns of about 44%, which keeps them under
# the global maximum of 60%.
dense = [(4.8, 4.8, 6.0, 6.0), (4.8, 2.0, 6.0, 2.8), (2.0, 2.0, 2.8, 2.8)]
narrow = [(4.8, 4.8, 5.4, 5.4), (4.8, 2.0, 5.4, 2.6), (2.0, 4.8, 2.6, 5.4), (2.0, 2.0, 2.6, 2.6),
          (4.8, 1.0, 5.4, 1.6), (1.0, 4.8, 1.6, 5.4), (1.0, 1.0, 1.6, 1.6)]
sparse = [(4.0, 4.0, 6.0, 6.0), (4.0, 2.0, 6.0, 3.0), (2.0, 2.0, 3.0, 3.0)]
# Metal3 carries most of the wires over the logic. Between them the squares above find
# too little room, and an 800 um window there fell below the local minimum of 25%
# (M3Fil.h) once the design had shrunk, so narrow shapes fill the gaps as on Metal2.
routed = sparse + [(4.0, 1.0, 6.0, 1.6), (1.0, 4.0, 1.6, 6.0), (1.0, 1.0, 1.6, 1.6)]

# TM1Fil and TM2Fil: squares of 5 to 10 um, 3 um apart and 3 um from the layer
thick = [(8.0, 8.0, 11.0, 11.0), (5.0, 5.0, 8.0, 8.0)]

metals = [("Metal1", 8, ["cell", "macro", "pad_ring"], 0.45, 0.6, dense),
          ("Metal2", 10, ["macro", "pad_ring"], 0.45, 0.6, narrow),
          ("Metal3", 30, ["macro", "pad_ring"], 0.45, 0.6, routed),
          ("Metal4", 50, ["macro", "pad_ring"], 0.45, 0.6, sparse),
          ("Metal5", 67, ["pad_ring"], 0.45, 0.6, sparse),
          ("TopMetal1", 126, ["pad_ring"], 3.05, 3.0, thick),
          ("TopMetal2", 134, ["pad_ring"], 3.05, 3.0, thick)]
for name, number, blocked_kinds, clearance, spacing, sizes in metals:
    blocked = shapes_of(number, blocked_kinds).sized(um(clearance)) + outlines(*blocked_kinds).sized(um(clearance))
    patterns = [([(number, box(0.0, 0.0, width, height))], pitch_x, pitch_y) for width, height, pitch_x, pitch_y in sizes]
    shapes = fill(area - blocked, patterns, spacing)[number]
    added = insert(number, shapes - too_close(shapes, spacing))
    print(f"fill: {name} {added:.1f}% ({time.time() - started:.0f} s)", flush=True)

save = db.SaveLayoutOptions()
save.format = "GDS2"
save.write_context_info = False
layout.write(arguments.output, save)
