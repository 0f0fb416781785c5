#!/usr/bin/env python3
"""Copy of a GDS without its metal, Activ and GatPoly fill (datatype 22), for the kit's LVS.

The kit's deck joins every fill shape to its conductor layer, so each fill shape becomes a
floating net of the top circuit, which the deck's purge then removes one by one. With
--check the copy is only written when no fill shape touches a drawn shape or cut of its
layer and none can form a transistor, since such a shape would join or change a net."""
import argparse
import sys

import klayout.db as db

FILL = 22
CONDUCTORS = {1: "Activ", 5: "GatPoly", 8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4",
              67: "Metal5", 126: "TopMetal1", 134: "TopMetal2"}
DRAWN = 0
CUTS = {1: (6,), 5: (6,), 8: (6, 19), 10: (19, 29), 30: (29, 49), 50: (49, 66), 67: (66, 125),
        126: (125, 133), 134: (133,)}


def region(layout, top, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index))


def check(layout, top):
    faults = 0
    for layer, name in CONDUCTORS.items():
        fill = region(layout, top, layer, FILL)
        if fill.is_empty():
            continue
        drawn = region(layout, top, layer, DRAWN)
        for cut in CUTS[layer]:
            drawn += region(layout, top, cut, DRAWN)
        touching = fill.interacting(drawn).count() if not drawn.is_empty() else 0
        print(f"strip_fill: {name} fill {fill.count()} shapes, {touching} touching drawn {name} or its cuts")
        faults += touching
    # the fill stacks GatPoly on Activ: no diffusion may be left beside a fill gate, and no
    # fill may overlap drawn Activ or GatPoly, or the deck could find a transistor there
    activ_fill, poly_fill = region(layout, top, 1, FILL), region(layout, top, 5, FILL)
    poly = region(layout, top, 5, DRAWN) + poly_fill
    for name, shapes in (("Activ fill outside GatPoly", activ_fill - poly),
                         ("Activ fill under drawn GatPoly", activ_fill & region(layout, top, 5, DRAWN)),
                         ("GatPoly fill over drawn Activ", poly_fill & region(layout, top, 1, DRAWN))):
        print(f"strip_fill: {name}: {shapes.count()}")
        faults += shapes.count()
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="pnie_chip")
    parser.add_argument("--check", action="store_true", help="check the fill before writing the copy")
    parser.add_argument("input")
    parser.add_argument("output", nargs="?")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.input)
    top = layout.cell(args.top)
    if args.check and check(layout, top):
        sys.exit("strip_fill: fill shapes touch the layout, no copy written")
    if not args.output:
        return

    removed = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype == FILL and info.layer in CONDUCTORS:
            for cell in layout.each_cell():
                removed += cell.shapes(index).size()
            layout.clear_layer(index)
    if not removed:
        sys.exit("strip_fill: no fill found")
    layout.write(args.output)
    print(f"strip_fill: {removed} fill shapes left out of {args.output}")


if __name__ == "__main__":
    main()
