#!/usr/bin/env python3
"""Placements of device-free cells in a GDS's top cell and their pins on the top's nets.

After extraction the kit's deck purges its netlist, and for every placement of a circuit
without devices it walks the pin list of each net that the placement touches. This counts
those placements and pins from the metal stack alone, in KLayout's hierarchical extraction,
and gives the nets that carry most of them. A cell is device-free when neither it nor any
cell below it has GatPoly over Activ (the kit's fill and pad filler cells have both layers
apart, and no device)."""
import argparse
import collections
import sys
import time

import klayout.db as db

DEVICE_LAYERS = [(1, 0), (5, 0)]
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
CUTS = [("Metal1", 19, "Metal2"), ("Metal2", 29, "Metal3"), ("Metal3", 49, "Metal4"), ("Metal4", 66, "Metal5"),
        ("Metal5", 125, "TopMetal1"), ("TopMetal1", 133, "TopMetal2")]
DATATYPES = (0, 2, 22)


def device_free_cells(layout):
    activ, poly = (layout.find_layer(*pair) for pair in DEVICE_LAYERS)
    has_devices = {}
    for cell_index in layout.each_cell_bottom_up():
        cell = layout.cell(cell_index)
        own = activ is not None and poly is not None and not (
            db.Region(cell.shapes(activ)) & db.Region(cell.shapes(poly))).is_empty()
        has_devices[cell_index] = own or any(has_devices[child] for child in cell.each_child_cell())
    return {layout.cell(index).name for index, value in has_devices.items() if not value}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="pnie_chip")
    parser.add_argument("--nets", type=int, default=3, help="largest nets listed")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("gds")
    args = parser.parse_args()

    start = time.time()
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"device_free: no cell {args.top}")
    free = device_free_cells(layout)
    placements = collections.Counter()
    for inst in top.each_inst():
        if inst.cell.name in free:
            placements["via" if inst.cell.name.startswith("VIA_") else inst.cell.name] += inst.size()

    l2n = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, top, []))
    l2n.threads = args.threads
    regions = {}
    for name, layer in METALS.items():
        region = None
        for datatype in DATATYPES:
            index = layout.find_layer(layer, datatype)
            if index is None:
                continue
            part = l2n.make_polygon_layer(index, f"{name}_{datatype}")
            region = part if region is None else region + part
        if region is not None:
            l2n.register(region, name)
            l2n.connect(region)
            regions[name] = region
            label = layout.find_layer(layer, 25)
            if label is not None:
                texts = l2n.make_text_layer(label, f"{name}_label")
                l2n.connect(region, texts)
    for below, cut, above in CUTS:
        index = layout.find_layer(cut, 0)
        if index is None or below not in regions or above not in regions:
            continue
        via = l2n.make_polygon_layer(index, f"cut_{cut}")
        l2n.connect(via)
        l2n.connect(regions[below], via)
        l2n.connect(via, regions[above])
    l2n.extract_netlist()

    netlist = l2n.netlist()
    circuit = netlist.circuit_by_name(args.top)
    if circuit is None:
        sys.exit(f"device_free: no circuit {args.top} in the extraction")
    rows = []
    nets = 0
    total_pins = free_pins = 0
    for net in circuit.each_net():
        pins = free_here = 0
        for ref in net.each_subcircuit_pin():
            pins += 1
            if ref.subcircuit().circuit_ref().name in free:
                free_here += 1
        nets += 1
        total_pins += pins
        free_pins += free_here
        rows.append((pins, free_here, net.expanded_name()))
    rows.sort(reverse=True)

    print(f"device_free: {args.gds}")
    print(f"device_free: {len(free)} device-free cells; placements in {args.top}: "
          + ", ".join(f"{name} {count}" for name, count in placements.most_common()) + f"; total {sum(placements.values())}")
    print(f"device_free: {nets} nets in {args.top}, {total_pins} subcircuit pins, {free_pins} of device-free placements")
    for pins, free_here, name in rows[:args.nets]:
        print(f"device_free: net {name}: {pins} subcircuit pins, {free_here} of device-free placements")
    print(f"device_free: {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
