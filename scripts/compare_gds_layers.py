import argparse
import multiprocessing
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# layers that a metal-only change may touch, by the kit's name before the purpose
REWIRABLE = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "Via1", "Via2", "Via3", "Via4"}
FAR = 2 ** 30

parser = argparse.ArgumentParser(description="compares two GDS files layer by layer, fill included")
parser.add_argument("first")
parser.add_argument("second")
parser.add_argument("--layers", required=True, help="the kit's layer properties file (.lyp)")
parser.add_argument("--report", help="file for the table")
parser.add_argument("--threads", type=int, default=4)
arguments = parser.parse_args()


class CompareError(Exception):
    pass


def kit_layer_names(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CompareError(f"cannot read the layer table {path}: {error}")
    names = {}
    for entry in root.iter("properties"):
        match = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        if match and entry.findtext("name"):
            names[(int(match.group(1)), int(match.group(2)))] = entry.findtext("name").strip()
    if not names:
        raise CompareError(f"the layer table {path} names no layer")
    return names


def read_layout(path):
    try:
        with open(path, "rb") as file:
            header = file.read(4)
    except OSError as error:
        raise CompareError(f"cannot read {path}: {error.strerror}")
    if header != b"\x00\x06\x00\x02":
        raise CompareError(f"{path} is no GDS file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CompareError(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CompareError(f"{path} has {len(tops)} top cells, not one")
    return layout


# The workers are forked from this process, so they share the layouts and the
# region where they may differ.
layouts = []
layers = []
markers = []
reach = {}
suspect = db.Region()


def marker(number):
    # an edge whose legs differ in length, so that every cell and every orientation of
    # an instance gives another edge, and which starts at the instance's origin
    return db.Edge(0, 0, 2 * number + 2, 2 * number + 3)


def cell_number(edge):
    short, long = sorted((abs(edge.dx()), abs(edge.dy())))
    if long != short + 1 or short % 2:
        return None
    return (short - 2) // 2


def own_shape_boxes(name, layer):
    regions = []
    texts = []
    for side in (0, 1):
        index = layouts[side].find_layer(*layer)
        shapes = layouts[side].cell(name).shapes(index) if index is not None else None
        region = db.Region(shapes) if shapes is not None else db.Region()
        region.merged_semantics = False
        regions.append(region)
        texts.append({(shape.text_string, str(shape.text_trans), shape.text_trans.disp.x, shape.text_trans.disp.y)
                      for shape in shapes.each(db.Shapes.STexts)} if shapes is not None else set())
    boxes = [polygon.bbox() for only in (regions[0].not_in(regions[1]), regions[1].not_in(regions[0]))
             for polygon in only.each()]
    boxes += [db.Box(x - 1, y - 1, x + 1, y + 1) for _, _, x, y in texts[0] ^ texts[1]]
    return boxes


def instance_boxes(name, band=None):
    # Each child brings its marker, so that instances that differ in cell or placement
    # leave markers that only one side holds. Their outlines are taken at the child's
    # reach around its origin, which covers every orientation.
    collections = []
    for side in (0, 1):
        layout = layouts[side]
        if band is None:
            shapes = db.RecursiveShapeIterator(layout, layout.cell(name), markers[side])
        else:
            shapes = db.RecursiveShapeIterator(layout, layout.cell(name), markers[side], db.Box(*band))
        shapes.min_depth = 1
        shapes.max_depth = 1
        # Edges(iterator) would take every level, so the markers are inserted
        edges = db.Edges()
        edges.merged_semantics = False
        edges.insert(shapes)
        collections.append(edges)
    boxes = []
    for only in (collections[0].not_in(collections[1]), collections[1].not_in(collections[0])):
        for edge in only.each():
            number = cell_number(edge)
            if number is None or number not in reach:
                boxes.append(layouts[0].cell(name).bbox() + layouts[1].cell(name).bbox())
            else:
                boxes.append(db.Box(edge.p1, edge.p1).enlarged(reach[number], reach[number]))
    return boxes


def cell_task(task):
    kind, name, argument = task
    if kind == "instances":
        boxes = instance_boxes(name, argument)
    elif kind == "layer":
        boxes = own_shape_boxes(name, argument)
    else:
        boxes = instance_boxes(name) + [box for layer in layers for box in own_shape_boxes(name, layer)]
    return [(box.left, box.bottom, box.right, box.top) for box in boxes]


def flat_difference(layer):
    regions = []
    texts = []
    for side in (0, 1):
        layout = layouts[side]
        index = layout.find_layer(*layer)
        if index is None:
            regions.append(db.Region())
            texts.append([])
            continue
        region = db.Region()
        region.insert(db.RecursiveShapeIterator(layout, layout.top_cell(), index, suspect))
        regions.append(region & suspect)
        labels = db.Texts()
        labels.insert(db.RecursiveShapeIterator(layout, layout.top_cell(), index, suspect))
        texts.append(sorted((text.string, text.x, text.y) for text in labels.interacting(suspect).each()))
    only_first = regions[0] - regions[1]
    only_second = regions[1] - regions[0]
    changed = not only_first.is_empty() or not only_second.is_empty() or texts[0] != texts[1]
    return changed, only_first.area(), only_second.area()


def main():
    started = time.time()
    names = kit_layer_names(arguments.layers)
    for path in (arguments.first, arguments.second):
        layouts.append(read_layout(path))
    first, second = layouts
    if first.dbu != second.dbu:
        raise CompareError(f"the database units differ: {first.dbu} and {second.dbu} um")
    top_name = first.top_cell().name
    if second.top_cell().name != top_name:
        raise CompareError(f"the top cells differ: {top_name} and {second.top_cell().name}")
    layers.extend(sorted({(info.layer, info.datatype) for layout in layouts
                          for info in (layout.get_info(index) for index in layout.layer_indexes())}))
    read = time.time()
    print(f"read {arguments.first} and {arguments.second} in {read - started:.1f} s")

    # markers by cell name, the same number on both sides
    cell_names = sorted({cell.name for layout in layouts for cell in layout.each_cell()})
    numbers = {name: number for number, name in enumerate(cell_names)}
    for number, name in enumerate(cell_names):
        boxes = [layout.cell(name).bbox() for layout in layouts if layout.cell(name) is not None]
        reach[number] = max(max(abs(box.left), abs(box.bottom), abs(box.right), abs(box.top)) for box in boxes)
    for layout in layouts:
        markers.append(layout.insert_layer(db.LayerInfo("compare_marker")))
        for cell in layout.each_cell():
            cell.shapes(markers[-1]).insert(marker(numbers[cell.name]))

    # differences of each cell's own shapes and instances, a task for every cell that
    # both hold and, for the top cell, for each layer
    common = [name for name in cell_names if first.cell(name) is not None and second.cell(name) is not None]
    # The top's instances are split into bands, so that the workers share them. The
    # outer bands reach to the far end.
    top_box = first.top_cell().bbox() + second.top_cell().bbox()
    band_count = 2 * max(1, arguments.threads)
    cuts = [top_box.bottom + index * top_box.height() // band_count for index in range(1, band_count)]
    cuts = [-FAR] + cuts + [FAR]
    tasks = [("instances", top_name, (-FAR, bottom, FAR, top)) for bottom, top in zip(cuts, cuts[1:])]
    tasks += [("layer", top_name, layer) for layer in layers]
    tasks += [("cell", name, None) for name in common if name != top_name]
    workers = multiprocessing.get_context("fork")
    with workers.Pool(max(1, arguments.threads)) as pool:
        results = pool.map(cell_task, tasks, chunksize=1)

    # Each cell's own differences go on a layer of the first layout, which flattened
    # from the top gives every area where the two may differ.
    differences = first.insert_layer(db.LayerInfo("compare_difference"))
    for (_, name, _), boxes in zip(tasks, results):
        shapes = first.cell(name).shapes(differences)
        for box in boxes:
            shapes.insert(db.Box(*box))
    suspect.assign(db.Region(first.top_cell().begin_shapes_rec(differences)).merged())
    compared = time.time()
    print(f"compared the hierarchy in {compared - read:.1f} s, "
          f"{suspect.count()} areas of {suspect.area() * first.dbu ** 2:.1f} um2 may differ")

    if suspect.is_empty():
        results = [(False, 0, 0)] * len(layers)
    else:
        with workers.Pool(max(1, arguments.threads)) as pool:
            results = pool.map(flat_difference, layers)

    rows = []
    changed_rewirable = []
    misses = []
    for layer, (changed, only_first, only_second) in zip(layers, results):
        name = names.get(layer, "unknown")
        gds = f"{layer[0]}/{layer[1]}"
        rows.append(f"{gds:8} {name:24} {'changed' if changed else 'same':8} "
                    f"{only_first * first.dbu ** 2:16.3f} {only_second * first.dbu ** 2:16.3f}")
        if not changed:
            continue
        if name.split(".")[0] in REWIRABLE:
            changed_rewirable.append(f"{name} ({gds})")
        else:
            misses.append(f"{name} ({gds}) changed, which is no metal or via layer below TopMetal1")

    header = f"{'layer':8} {'name':24} {'state':8} {'only first um2':>16} {'only second um2':>16}"
    lines = [f"first  {arguments.first}", f"second {arguments.second}", header] + rows
    lines.append(f"changed metal and via layers: {', '.join(changed_rewirable) if changed_rewirable else 'none'}")
    lines += [f"miss: {miss}" for miss in misses]
    if arguments.report:
        with open(arguments.report, "w") as file:
            file.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"compared {len(layers)} layers in {time.time() - started:.1f} s")
    if misses:
        more = f" (and {len(misses) - 1} more)" if len(misses) > 1 else ""
        raise CompareError(misses[0] + more)
    print("PASS compare_gds_layers")


try:
    main()
except CompareError as error:
    print(f"FAIL compare_gds_layers: {error}")
    sys.exit(1)
