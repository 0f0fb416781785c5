#!/usr/bin/env python3
"""Bad copies of the LVS copy of the chip, each with one fault, for the held-copy check and
the kit's LVS deck:

  via_removed        the cut of one router via in the top cell
  open_supply_pad    a core supply pad cut from the pad ring on both sides, through every
                     layer over the height of its supply rails; the north and south sides
                     have no strap from the pad ring to the core ring, so the pad is left
                     on its own
  open_macro_supply  every Via4 cut on the VDDARRAY! pins of one SRAM macro, which are the
                     only stacks from the grid to those pins
  open_signal        the Via4 at one end of a core net's Metal5 jog, which parts its driver from
                     its loads

Each copy's faults are listed in a text file of its name beside it."""
import argparse
import os
import re
import sys

import klayout.db as db

CUT_LAYERS = {"Via1": 19, "Via2": 29, "Via3": 49, "Via4": 66, "via1": 19, "via2": 29, "via3": 49, "via4": 66,
              "via5": 125, "via6": 133}
SLOT = 1.0


def lef_pin_rects(path, macro, pin):
    text = open(path).read()
    body = re.search(rf"^MACRO {re.escape(macro)}\b(.*?)^END {re.escape(macro)}\b", text, re.S | re.M)
    if not body:
        sys.exit(f"make_lvs_faults: no macro {macro} in {path}")
    block = re.search(rf"^\s*PIN {re.escape(pin)}\s*$(.*?)^\s*END {re.escape(pin)}\s*$", body.group(1), re.S | re.M)
    if not block:
        sys.exit(f"make_lvs_faults: no pin {pin} in {macro}")
    rects, layer = [], None
    for line in block.group(1).splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            rects.append((layer, db.DBox(*map(float, words[1:5]))))
    return rects


def def_component(path, name):
    match = re.search(rf"^\s*- {re.escape(name)} (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", open(path).read(), re.M)
    if not match:
        sys.exit(f"make_lvs_faults: no component {name} in {path}")
    return match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)


def def_units(path):
    return int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", open(path).read(), re.M).group(1))


ORIENTATIONS = {"N": db.Trans.R0, "W": db.Trans.R90, "S": db.Trans.R180, "E": db.Trans.R270,
                "FN": db.Trans.M90, "FS": db.Trans.M0, "FW": db.Trans.M45, "FE": db.Trans.M135}


def placement(layout, def_path, lef_path, name):
    """A component's placement as a transformation in DBU, from its DEF location and
    orientation and its LEF size (the location is the lower left of the placed outline)."""
    master, x, y, orient = def_component(def_path, name)
    size = re.search(rf"^MACRO {re.escape(master)}\b.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", open(lef_path).read(), re.S | re.M)
    if not size:
        sys.exit(f"make_lvs_faults: no size of {master} in {lef_path}")
    outline = db.DBox(0, 0, float(size.group(1)), float(size.group(2))).to_itype(layout.dbu)
    rotation = ORIENTATIONS[orient]
    placed = outline.transformed(rotation)
    units = def_units(def_path)
    corner = db.Vector(round(x / units / layout.dbu), round(y / units / layout.dbu))
    return master, db.ICplxTrans(db.Trans(corner - db.Vector(placed.p1)) * rotation), orient


def cut_region(layout, top, layer, region, datatypes):
    """Removes a region from every shape of a layer's datatypes in the top cell."""
    removed = 0.0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != layer or info.datatype not in datatypes:
            continue
        shapes = top.shapes(index)
        for shape in list(shapes.each_overlapping(region.bbox())):
            if shape.is_text():
                continue
            piece = db.Region(shape.polygon)
            hit = piece & region
            if hit.is_empty():
                continue
            removed += hit.area() * layout.dbu * layout.dbu
            shapes.erase(shape)
            shapes.insert(piece - region)
    return removed


def remove_cuts(layout, top, layer, area):
    index = layout.find_layer(layer, 0)
    removed = 0
    for shape in list(top.shapes(index).each_overlapping(area)):
        if shape.bbox().inside(area):
            top.shapes(index).erase(shape)
            removed += 1
    return removed


def via_removed(layout, top, notes):
    index = layout.find_layer(19, 0)
    center = top.bbox().center()
    best = min(top.shapes(index).each(), key=lambda s: s.bbox().center().distance(center))
    box = best.bbox()
    top.shapes(index).erase(best)
    notes.append(f"Via1 cut at ({box.center().x * layout.dbu:.3f}, {box.center().y * layout.dbu:.3f}) removed from {ARGS.top}")


def open_supply_pad(layout, top, notes):
    master, trans, orient = placement(layout, ARGS.def_file, ARGS.io_lef, ARGS.supply_pad)
    size = re.search(rf"^MACRO {re.escape(master)}\b.*?^\s*SIZE ([\d.]+) BY", open(ARGS.io_lef).read(), re.S | re.M)
    width = float(size.group(1))
    rails = [box for _, box in lef_pin_rects(ARGS.io_lef, master, ARGS.supply_pin) if box.left <= 0.0 and box.right >= width]
    if not rails:
        sys.exit(f"make_lvs_faults: no rail of {ARGS.supply_pin} across {master}")

    # the guard rings of the ring's wells run along the supply rails on Metal1, Activ and
    # NWell, so every drawn, pin and fill layer is cut over the height of the supply's rails
    bottom, top_edge = min(box.bottom for box in rails), max(box.top for box in rails)
    layers = sorted({layout.get_info(i).layer for i in layout.layer_indexes() if layout.get_info(i).datatype in (0, 2, 22)})
    for left in (-SLOT - 0.5, width + 0.5):
        slot = db.DBox(left, bottom, left + SLOT, top_edge)
        region = db.Region(db.Box(slot.to_itype(layout.dbu))).transformed(trans)
        cut = []
        for layer in layers:
            area = cut_region(layout, top, layer, region, (0, 2, 22))
            if area:
                cut.append(f"{layer} {area:.2f}")
        notes.append(f"{ARGS.supply_pad} ({master}, {orient}): every layer cut over {SLOT} um at x {left:+.1f} um "
                     f"of the pad, y {bottom} to {top_edge} um of its {ARGS.supply_pin} rails; layer and um2 removed: "
                     + ", ".join(cut))


def open_macro_supply(layout, top, notes):
    master = def_component(ARGS.def_file, ARGS.macro)[0]
    lef = [path for path in ARGS.sram_lef if os.path.basename(path).startswith(master)]
    if len(lef) != 1:
        sys.exit(f"make_lvs_faults: no LEF of {master} among --sram-lef")
    master, trans, orient = placement(layout, ARGS.def_file, lef[0], ARGS.macro)
    total = 0
    for layer, box in lef_pin_rects(lef[0], master, ARGS.macro_pin):
        if layer != "Metal4":
            continue
        area = db.Box(box.to_itype(layout.dbu)).transformed(trans)
        total += remove_cuts(layout, top, CUT_LAYERS["Via4"], area)
    if total == 0:
        sys.exit(f"make_lvs_faults: no Via4 cut on {ARGS.macro_pin} of {ARGS.macro}")
    notes.append(f"{ARGS.macro} ({master}, {orient}): {total} Via4 cuts on its {ARGS.macro_pin} pins removed")


def open_signal(layout, top, notes):
    text = open(ARGS.def_file).read()
    body = re.search(rf"^\s*- {re.escape(ARGS.signal_net)} .*?;\s*$", text, re.S | re.M)
    if not body:
        sys.exit(f"make_lvs_faults: no net {ARGS.signal_net} in the DEF")
    vias = re.findall(r"NEW \S+ \( (\d+) (\d+) \) (Via4\w*)", body.group(0))
    if not vias:
        sys.exit(f"make_lvs_faults: net {ARGS.signal_net} has no Via4")
    scale = def_units(ARGS.def_file)
    # the Via4 furthest east, at one end of the Metal5 jog
    x, y, via = max(vias, key=lambda v: int(v[0]))
    point = db.DPoint(int(x) / scale, int(y) / scale)
    area = db.DBox(point.x - 0.2, point.y - 0.2, point.x + 0.2, point.y + 0.2).to_itype(layout.dbu)
    removed = remove_cuts(layout, top, CUT_LAYERS["Via4"], area)
    if removed != 1:
        sys.exit(f"make_lvs_faults: {removed} Via4 cuts at {point} on {ARGS.signal_net}")
    notes.append(f"net {ARGS.signal_net}: {via} cut at ({point.x:.3f}, {point.y:.3f}) removed")


FAULTS = {"via_removed": via_removed, "open_supply_pad": open_supply_pad,
          "open_macro_supply": open_macro_supply, "open_signal": open_signal}


def main():
    global ARGS
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="pnie_chip")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--io-lef", required=True)
    parser.add_argument("--sram-lef", nargs="+", required=True)
    parser.add_argument("--supply-pad", default="u_pad_vdd_south1")
    parser.add_argument("--supply-pin", default="vdd")
    parser.add_argument("--macro", default="u_core\\/u_spectrum_ram\\/u_macro")
    parser.add_argument("--macro-pin", default="VDDARRAY!")
    parser.add_argument("--signal-net", default="_000001_")
    parser.add_argument("--faults", nargs="+", default=list(FAULTS))
    parser.add_argument("copy", help="the LVS copy")
    parser.add_argument("output", help="folder for the bad copies")
    ARGS = parser.parse_args()

    os.makedirs(ARGS.output, exist_ok=True)
    for fault in ARGS.faults:
        layout = db.Layout()
        layout.read(ARGS.copy)
        top = layout.cell(ARGS.top)
        notes = []
        FAULTS[fault](layout, top, notes)
        path = os.path.join(ARGS.output, f"{fault}.gds")
        layout.write(path)
        with open(os.path.join(ARGS.output, f"{fault}.txt"), "w") as out:
            out.write("\n".join(notes) + "\n")
        for note in notes:
            print(f"make_lvs_faults: {fault}: {note}")


if __name__ == "__main__":
    main()
