#!/usr/bin/env python3
"""Copy of the hand-off GDS for the kit's LVS deck, with chosen placements of the top cell
flattened into it and nothing else changed.

Flattened into the top cell, each down to its shapes:
  * the router's vias: placements in the top cell whose master is a via of the DEF (a name
    that follows a point in the DEF's routing, or a via of its VIAS section), written by the
    stream merge as VIA_<name>. A name prefix alone is not used: the SRAM macros hold
    VIA_* cells of their own, and those stay as they are.
  * the cells named by --flatten (shell patterns): the pad ring's cells, whose rails inside
    a cell are pieces that only the ring joins, and the device-free cells.
No cell other than the top cell is changed, and no cell is removed: a master whose every
placement was flattened is left unplaced, and the deck reads the top cell alone. A cell
inside a macro is flattened into the macro only when named by --flatten-in MACRO:CELL.

The copy is held to its input by scripts/lvs/check_copy.py."""
import argparse
import collections
import fnmatch
import re
import sys
import time

import klayout.db as db

VIA_PREFIX = "VIA_"
KEYWORDS = {"NEW", "RECT", "VIRTUAL", "MASK", "SHAPE", "STYLE", "TAPER", "TAPERRULE", "DO", "BY"}


def def_vias(path):
    """Names of the vias that the DEF's routing places, and of its VIAS section."""
    text = open(path).read()
    names = set()
    section = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", text, re.S | re.M)
    if section:
        names.update(re.findall(r"^\s*-\s+(\S+)", section.group(1), re.M))
    for start, end in (("NETS", "END NETS"), ("SPECIALNETS", "END SPECIALNETS")):
        body = re.search(rf"^{start}\s+\d+\s*;(.*?)^{end}", text, re.S | re.M)
        if not body:
            continue
        for via in re.findall(r"\)\s+([A-Za-z_][^\s;()]*)", body.group(1)):
            if via not in KEYWORDS:
                names.add(via)
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="pnie_chip")
    parser.add_argument("--def", dest="def_file", required=True, help="the DEF the GDS was streamed from")
    parser.add_argument("--flatten", nargs="*", default=[], help="cell name patterns flattened into the top")
    parser.add_argument("--flatten-in", nargs="*", default=[], metavar="MACRO:CELL",
                        help="placements of CELL in MACRO flattened into MACRO")
    parser.add_argument("--changes", help="file listing every flattened master and its count")
    parser.add_argument("input")
    parser.add_argument("output")
    args = parser.parse_args()

    start = time.time()
    layout = db.Layout()
    layout.read(args.input)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"prepare_copy: no cell {args.top} in {args.input}")

    vias = {VIA_PREFIX + name for name in def_vias(args.def_file)}
    missing = sorted(v for v in vias if layout.cell(v) is None)
    if missing:
        sys.exit(f"prepare_copy: DEF vias with no cell in the GDS: {', '.join(missing[:10])}")

    def chosen(name):
        return name in vias or any(fnmatch.fnmatchcase(name, pattern) for pattern in args.flatten)

    unmatched = [p for p in args.flatten if not any(fnmatch.fnmatchcase(c.name, p) for c in layout.each_cell())]
    if unmatched:
        sys.exit(f"prepare_copy: patterns naming no cell: {', '.join(unmatched)}")

    # one instance deletion at a time is quadratic in a top cell of 800,000 placements, so
    # the chosen ones are copied as shapes and the rest are placed again
    flattened = collections.Counter()
    kept = []
    for inst in top.each_inst():
        if not chosen(inst.cell.name):
            kept.append((inst.cell_inst.dup(), inst.prop_id))
            continue
        flattened[(args.top, inst.cell.name)] += inst.size()
        for trans in inst.cell_inst.each_cplx_trans():
            layout.flatten_into(inst.cell_index, top.cell_index(), trans, -1)
    top.clear_insts()
    for array, prop_id in kept:
        top.insert(array, prop_id) if prop_id else top.insert(array)

    for item in args.flatten_in:
        macro_name, cell_name = item.split(":")
        macro = layout.cell(macro_name)
        if macro is None or layout.cell(cell_name) is None:
            sys.exit(f"prepare_copy: no cell {macro_name} or {cell_name}")
        insts = [inst for inst in macro.each_inst() if inst.cell.name == cell_name]
        if not insts:
            sys.exit(f"prepare_copy: {macro_name} places no {cell_name}")
        for inst in insts:
            flattened[(macro_name, cell_name)] += inst.size()
            inst.flatten()

    left = collections.Counter(inst.cell.name for inst in top.each_inst())
    layout.write(args.output)
    lines = [f"{parent} {master} {count}" for (parent, master), count in sorted(flattened.items())]
    if args.changes:
        with open(args.changes, "w") as out:
            out.write("# parent master placements flattened into the parent\n" + "\n".join(lines) + "\n")
    kinds = collections.Counter("router via" if master in vias else master for (_, master) in flattened.elements())
    print(f"prepare_copy: {sum(flattened.values())} placements flattened "
          f"({kinds['router via']} router vias, {sum(flattened.values()) - kinds['router via']} cells), "
          f"{sum(left.values())} placements of {len(left)} masters left in {args.top}, {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
