#!/usr/bin/env python3
"""Draw the static IR drop of one rail from the sign-off command's NET.voltage.csv as a PNG."""

import argparse
import csv
import os
import struct
import sys
import zlib

import numpy
import klayout.db as db
import klayout.lay as lay

COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
SIZE = 400
BINS = 160
MAP_LEFT = 40
MAP_TOP = 38
BIN_PIXELS = 2
BAR_TOP = MAP_TOP + BINS * BIN_PIXELS + 8
BAR_HEIGHT = 10
# viridis at five points, from no drop to the worst
RAMP = numpy.array([[68, 1, 84], [59, 82, 139], [33, 145, 140], [94, 201, 98], [253, 231, 37]], float)
EMPTY = (210, 210, 210)
INK = (0, 0, 0)


class MapError(Exception):
    pass


def read_voltages(path):
    try:
        with open(path, newline="") as stream:
            rows = list(csv.reader(stream))
    except OSError as error:
        raise MapError(f"cannot read {path}: {error.strerror}")
    if not rows:
        raise MapError(f"{path} is empty")
    if [name.strip() for name in rows[0]] != COLUMNS:
        raise MapError(f"{path} does not start with the header {','.join(COLUMNS)}")
    if len(rows) < 2:
        raise MapError(f"{path} holds no voltage")
    points = numpy.empty((len(rows) - 1, 3))
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(COLUMNS):
            raise MapError(f"{path} line {number} has {len(row)} fields, not {len(COLUMNS)}")
        try:
            points[number - 2] = [float(field) for field in row[3:]]
        except ValueError:
            raise MapError(f"{path} line {number} has a location or voltage that is not a number")
    if not numpy.isfinite(points).all():
        raise MapError(f"{path} holds a value that is not finite")
    return points


def drops(voltages, supply):
    # The rail is told by its level: a supply rail sags below the supply and a
    # ground rail rises above zero.
    if voltages.mean() > supply / 2:
        drop = supply - voltages
    else:
        drop = voltages
    if drop.min() < -0.1 * supply or drop.max() > 0.5 * supply:
        raise MapError(f"voltages of {voltages.min():.4f} to {voltages.max():.4f} V do not fit a {supply} V rail")
    return numpy.clip(drop, 0.0, None)


def colour(share):
    position = numpy.clip(share, 0.0, 1.0) * (len(RAMP) - 1)
    lower = numpy.minimum(position.astype(int), len(RAMP) - 2)
    fraction = (position - lower)[..., None]
    return RAMP[lower] * (1.0 - fraction) + RAMP[lower + 1] * fraction


def text_cover(texts):
    # KLayout's view draws the labels in its own bitmap font, and the darkness of
    # each pixel is taken as the ink's coverage
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.set_config("text-color", "#000000")
    index = view.create_layout(True)
    layout = view.cellview(index).layout()
    cell = layout.create_cell("labels")
    shapes = cell.shapes(layout.layer(1, 0))
    for text, left, top, align in texts:
        label = db.DText(text, left, SIZE - top)
        label.halign = align
        label.valign = db.VAlign.VAlignTop
        shapes.insert(label)
    view.select_cell(cell.cell_index(), index)
    view.add_missing_layers()
    view.max_hier()
    layer = view.begin_layers()
    properties = layer.current().dup()
    # the origin mark of each text is drawn in the frame colour, which the background hides
    properties.frame_color = 0xFFFFFF
    view.set_layer_properties(layer, properties)
    view.zoom_box(db.DBox(0, 0, SIZE, SIZE))
    pixels = view.get_pixels_with_options(SIZE, SIZE)
    values = numpy.array([[pixels.pixel(x, y) for x in range(SIZE)] for y in range(SIZE)], dtype=numpy.uint32)
    green = (values >> 8) & 0xFF
    return 1.0 - green / 255.0


def write_png(path, image, notes):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    height, width = image.shape[:2]
    pixels = numpy.clip(numpy.rint(image), 0, 255).astype(numpy.uint8)
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))
    content = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    for key, value in notes:
        content += chunk(b"tEXt", key.encode("latin-1") + b"\x00" + value.encode("latin-1"))
    content += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    temporary = path + ".part"
    with open(temporary, "wb") as stream:
        stream.write(content)
    os.replace(temporary, path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("voltages", help="NET.voltage.csv of the sign-off command's IR check")
    parser.add_argument("output", help="PNG to write")
    parser.add_argument("--supply", type=float, default=1.2, help="nominal supply in V")
    parser.add_argument("--net", help="rail name for the title, by default the file's first word")
    arguments = parser.parse_args()
    net = arguments.net or os.path.basename(arguments.voltages).split(".")[0]

    try:
        points = read_voltages(arguments.voltages)
        drop = drops(points[:, 2], arguments.supply)
    except MapError as error:
        sys.exit(f"ir_map: {error}")
    worst = drop.max()
    at = points[drop.argmax(), :2]

    # worst drop of each bin over the extent of the points
    low = points[:, :2].min(axis=0)
    span = max((points[:, :2].max(axis=0) - low).max(), 1e-9)
    index = numpy.minimum(((points[:, :2] - low) / span * BINS).astype(int), BINS - 1)
    binned = numpy.full((BINS, BINS), -1.0)
    numpy.maximum.at(binned, (BINS - 1 - index[:, 1], index[:, 0]), drop)

    image = numpy.full((SIZE, SIZE, 3), 255.0)
    scale = binned / worst if worst > 0 else numpy.zeros_like(binned)
    tiles = numpy.where((binned < 0)[..., None], numpy.array(EMPTY, float), colour(scale))
    tiles = tiles.repeat(BIN_PIXELS, axis=0).repeat(BIN_PIXELS, axis=1)
    size = BINS * BIN_PIXELS
    image[MAP_TOP:MAP_TOP + size, MAP_LEFT:MAP_LEFT + size] = tiles

    # square round the worst point
    worst_row = MAP_TOP + (BINS - 1 - index[drop.argmax(), 1]) * BIN_PIXELS
    worst_column = MAP_LEFT + index[drop.argmax(), 0] * BIN_PIXELS
    for offset in range(-5, 7):
        for row, column in ((worst_row - 5, worst_column + offset), (worst_row + 6, worst_column + offset),
                            (worst_row + offset, worst_column - 5), (worst_row + offset, worst_column + 6)):
            image[row, column] = INK

    # colour bar from no drop to the worst
    bar = colour(numpy.linspace(0.0, 1.0, size))[None, :, :].repeat(BAR_HEIGHT, axis=0)
    image[BAR_TOP:BAR_TOP + BAR_HEIGHT, MAP_LEFT:MAP_LEFT + size] = bar

    millivolts = worst * 1000.0
    share = 100.0 * worst / arguments.supply
    label_top = BAR_TOP + BAR_HEIGHT + 3
    cover = text_cover([
        (f"{net} static IR drop", MAP_LEFT, 4, db.HAlign.HAlignLeft),
        (f"worst {millivolts:.2f} mV ({share:.2f}% of {arguments.supply:g} V) in the square", MAP_LEFT, 19,
         db.HAlign.HAlignLeft),
        ("0 mV", MAP_LEFT, label_top, db.HAlign.HAlignLeft),
        ("grey: no cell pin", MAP_LEFT + size // 2, label_top, db.HAlign.HAlignCenter),
        (f"{millivolts:.2f} mV", MAP_LEFT + size, label_top, db.HAlign.HAlignRight)])[..., None]
    image = image * (1.0 - cover) + numpy.array(INK, float) * cover

    notes = [("Software", "scripts/ir_map.py"), ("Source", arguments.voltages),
             ("Description", f"{net} static IR drop, worst {millivolts:.3f} mV ({share:.3f}%)")]
    write_png(arguments.output, image, notes)
    print(f"{net}: {len(drop)} points, worst drop {millivolts:.3f} mV ({share:.3f}% of {arguments.supply:g} V) "
          f"at ({at[0]:.1f}, {at[1]:.1f}) um, {arguments.output}")


if __name__ == "__main__":
    main()
