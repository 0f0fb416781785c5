#!/usr/bin/env python3
"""Holds the LVS copy of a GDS to the GDS it was made from.

Geometry: a tiled XOR of the two top cells on every layer that either file holds (each of
them is in the kit's layer table, or the check fails), which must be empty, and the texts of
every layer, which must be equal as sets of string and position.

Structure: every cell other than the top cell keeps its name, its placements and its shapes,
unless it is named by --flatten-in; the copy adds no cell; the top cell keeps each placement
whose master is neither a DEF via nor matched by --flatten, and loses every one that is."""
import argparse
import collections
import fnmatch
import hashlib
import os
import re
import subprocess
import sys
import tempfile
import time

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.realpath(__file__)))
from prepare_copy import VIA_PREFIX, def_vias  # noqa: E402


def kit_layers(lyp):
    text = open(lyp).read()
    pairs = set()
    for source in re.findall(r"<source>\s*(\d+)/(\d+)", text):
        pairs.add((int(source[0]), int(source[1])))
    if not pairs:
        sys.exit(f"check_copy: no layer in {lyp}")
    return pairs


def layers_of(layout):
    return {(info.layer, info.datatype): index
            for index, info in ((i, layout.get_info(i)) for i in layout.layer_indexes())}


def xor(first, second, top, threads, tile, work):
    output = os.path.join(work, "xor.gds")
    command = ["strmxor", "-l", "-n", str(threads), "-p", str(tile), "-ta", top, "-tb", top, first, second, output]
    result = subprocess.run(command, capture_output=True, text=True)
    report = result.stdout + result.stderr
    if result.returncode == 0 and "No differences found" in report:
        return {}
    counts = {}
    for layer, datatype, count in re.findall(r"^\s*(\d+)/(\d+)\s+\S+\s+(\d+)\s*$", report, re.M):
        counts[(int(layer), int(datatype))] = int(count)
    if result.returncode != 1 or not counts:
        sys.exit(f"check_copy: strmxor gave status {result.returncode} and no verdict:\n{report[-2000:]}")
    return counts


def texts(layout, top, index):
    found = collections.Counter()
    iterator = top.begin_shapes_rec(index)
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        found[(text.string, text.x, text.y)] += 1
        iterator.next()
    return found


def digest(cell, layout):
    """A digest of a cell's own shapes by layer, and its placements."""
    shapes = hashlib.sha256()
    for index in sorted(layout.layer_indexes(), key=lambda i: (layout.get_info(i).layer, layout.get_info(i).datatype)):
        own = cell.shapes(index)
        if own.is_empty():
            continue
        info = layout.get_info(index)
        shapes.update(f"L{info.layer}/{info.datatype}".encode())
        for line in sorted(str(shape) for shape in own.each()):
            shapes.update(line.encode())
    placements = collections.Counter()
    for inst in cell.each_inst():
        array = inst.cell_inst
        placements[(inst.cell.name, str(array.cplx_trans), str(array.a), str(array.b), array.na, array.nb,
                    inst.prop_id != 0)] += 1
    return shapes.hexdigest(), placements


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="pnie_chip")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--flatten", nargs="*", default=[])
    parser.add_argument("--flatten-in", nargs="*", default=[], metavar="MACRO:CELL")
    parser.add_argument("--layer-table", required=True, help="the kit's layer properties file")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=400.0, help="um")
    parser.add_argument("original")
    parser.add_argument("copy")
    args = parser.parse_args()

    start = time.time()
    faults = []
    table = kit_layers(args.layer_table)
    original, copy = db.Layout(), db.Layout()
    original.read(args.original)
    copy.read(args.copy)
    for layout, name in ((original, args.original), (copy, args.copy)):
        if layout.cell(args.top) is None:
            sys.exit(f"check_copy: no cell {args.top} in {name}")

    # geometry
    layers = set(layers_of(original)) | set(layers_of(copy))
    outside = sorted(layers - table)
    if outside:
        faults.append("layers not in the kit's layer table: " + ", ".join(f"{l}/{d}" for l, d in outside))
    with tempfile.TemporaryDirectory() as work:
        counts = xor(args.original, args.copy, args.top, args.threads, args.tile, work)
    for (layer, datatype), count in sorted(counts.items()):
        faults.append(f"XOR {layer}/{datatype}: {count} shapes")
    print(f"check_copy: XOR of {len(layers)} layers ({len(table)} in the kit's table), "
          f"{sum(counts.values())} shapes differ, {time.time() - start:.0f} s")

    text_layers = 0
    first_layers, second_layers = layers_of(original), layers_of(copy)
    for pair in sorted(layers):
        first = texts(original, original.cell(args.top), first_layers[pair]) if pair in first_layers else collections.Counter()
        second = texts(copy, copy.cell(args.top), second_layers[pair]) if pair in second_layers else collections.Counter()
        if first or second:
            text_layers += 1
        if first != second:
            lost, added = first - second, second - first
            faults.append(f"texts on {pair[0]}/{pair[1]}: {sum(lost.values())} lost, {sum(added.values())} added")
    print(f"check_copy: texts on {text_layers} layers compared, {time.time() - start:.0f} s")

    # structure
    vias = {VIA_PREFIX + name for name in def_vias(args.def_file)}
    changed = collections.defaultdict(set)
    for item in args.flatten_in:
        macro, cell = item.split(":")
        changed[macro].add(cell)

    def chosen(name):
        return name in vias or any(fnmatch.fnmatchcase(name, pattern) for pattern in args.flatten)

    cells = 0
    for cell in original.each_cell():
        name = cell.name
        other = copy.cell(name)
        if other is None:
            faults.append(f"cell {name} missing in the copy")
            continue
        first_shapes, first_placements = digest(cell, original)
        second_shapes, second_placements = digest(other, copy)
        if name == args.top or name in changed:
            allowed = chosen if name == args.top else (lambda master, own=changed[name]: master in own)
            kept = collections.Counter({key: count for key, count in first_placements.items() if not allowed(key[0])})
            if second_placements != kept:
                lost, added = kept - second_placements, second_placements - kept
                faults.append(f"cell {name}: {sum(lost.values())} placements lost, {sum(added.values())} added, "
                              f"beside the flattened masters")
            continue
        cells += 1
        if first_shapes != second_shapes:
            faults.append(f"cell {name}: shapes changed")
        if first_placements != second_placements:
            faults.append(f"cell {name}: placements changed")
    extra = sorted(c.name for c in copy.each_cell() if original.cell(c.name) is None)
    if extra:
        faults.append("cells added in the copy: " + ", ".join(extra[:10]))
    print(f"check_copy: {cells} cells unchanged, {len(changed)} macros with flattened cells, {time.time() - start:.0f} s")

    for fault in faults[:40]:
        print(f"check_copy: FAIL {fault}")
    if faults:
        print(f"check_copy: FAIL, {len(faults)} faults")
        sys.exit(1)
    print("check_copy: PASS")


if __name__ == "__main__":
    main()
