#!/usr/bin/env python3
"""Local density of a GDS in the kit's 800 x 800 um windows at a 400 um step, with the
windows that end on the die's top and right edges, for each layer that has a local
density rule, drawing and fill counted together. A report, not a check: it prints the
lowest and highest window of each layer with the kit's limits beside them, and stops on
a GDS that it cannot read or a layer that is empty."""
import sys

import klayout.db as db

WINDOW, STEP = 800.0, 400.0
# layer: (drawing, fill), lowest, highest in percent
LAYERS = {
    "Activ": ((1, 0), (1, 22), 25.0, 65.0),
    "Metal1": ((8, 0), (8, 22), 25.0, 75.0),
    "Metal2": ((10, 0), (10, 22), 25.0, 75.0),
    "Metal3": ((30, 0), (30, 22), 25.0, 75.0),
    "Metal4": ((50, 0), (50, 22), 25.0, 75.0),
    "Metal5": ((67, 0), (67, 22), 25.0, 75.0),
}


def starts(low, high):
    """Window origins along one axis: the step grid, and one window ending on the edge."""
    found, at = [], low
    while at + WINDOW <= high + 1e-6:
        found.append(at)
        at += STEP
    if not found or found[-1] + WINDOW < high - 1e-6:
        found.append(max(low, high - WINDOW))
    return found


def main(path, top_name=None):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name) if top_name else layout.top_cell()
    boundary = db.Region(top.begin_shapes_rec(layout.layer(189, 0)))
    die = (boundary.bbox() if not boundary.is_empty() else top.bbox()).to_dtype(layout.dbu)
    print(f"{path}: die {die.width():.1f} x {die.height():.1f} um, windows {WINDOW:.0f} um at {STEP:.0f} um")
    xs, ys = starts(die.left, die.right), starts(die.bottom, die.top)
    print(f"{'layer':8} {'windows':>7} {'lowest':>8} {'at (um)':>18} {'highest':>8} {'at (um)':>18} {'limits':>10}")
    for name, (drawing, fill, lowest, highest) in LAYERS.items():
        region = db.Region()
        for layer in (drawing, fill):
            index = layout.find_layer(*layer)
            if index is not None:
                region.insert(db.Region(top.begin_shapes_rec(index)))
        if region.is_empty():
            raise SystemExit(f"density_windows: {name} is empty in {path}")
        region.merged_semantics = True
        region = region.merged()
        values = []
        for x in xs:
            for y in ys:
                box = db.DBox(x, y, min(x + WINDOW, die.right), min(y + WINDOW, die.top))
                window = db.Region(box.to_itype(layout.dbu))
                share = 100.0 * (region & window).area() / window.area()
                values.append((share, x, y))
        low, high = min(values), max(values)
        print(f"{name:8} {len(values):7d} {low[0]:7.2f}% ({low[1]:7.1f},{low[2]:7.1f}) {high[0]:7.2f}% "
              f"({high[1]:7.1f},{high[2]:7.1f}) {lowest:.0f}-{highest:.0f}%")


if __name__ == "__main__":
    main(*sys.argv[1:])
