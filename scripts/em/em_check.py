#!/usr/bin/env python3

import argparse
import collections
import csv
import math
import re
import sys

# DC limits of the kit's process specification, 11 years at 105 C
# wire: narrow width range (um), flat limit there (mA), mA per um of width elsewhere
WIRE_LIMITS = {
    "Metal1": ((0.16, 0.36), 0.36, 1.0),
    "Metal2": ((0.20, 0.30), 0.6, 2.0),
    "Metal3": ((0.20, 0.30), 0.6, 2.0),
    "Metal4": ((0.20, 0.30), 0.6, 2.0),
    "Metal5": ((0.20, 0.30), 0.6, 2.0),
    "TopMetal1": (None, None, 15.0),
    "TopMetal2": (None, None, 16.0),
}
# cut: mA per cut
CUT_LIMITS = {
    "Cont": 0.3,
    "Via1": 0.4,
    "Via2": 0.4,
    "Via3": 0.4,
    "Via4": 0.4,
    "TopVia1": 1.4,
    "TopVia2": 10.0,
}
STACK = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4",
         "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
CUT_BETWEEN = {(STACK[i - 1], STACK[i + 1]): STACK[i] for i in range(1, len(STACK) - 1, 2)}

BUCKET = 20.0
WINDOW = 100.0
VIA_TOLERANCE = 1.0


class InputError(Exception):
    pass


def wire_limit(layer, width):
    narrow, flat, per_um = WIRE_LIMITS[layer]
    if narrow and narrow[0] <= width <= narrow[1]:
        return flat
    return per_um * width


class LayerMetal:
    def __init__(self):
        self.rects = []
        self.buckets = collections.defaultdict(list)

    def add(self, x0, y0, x1, y1):
        index = len(self.rects)
        self.rects.append((x0, y0, x1, y1))
        for bx in range(int(math.floor(x0 / BUCKET)), int(math.floor(x1 / BUCKET)) + 1):
            for by in range(int(math.floor(y0 / BUCKET)), int(math.floor(y1 / BUCKET)) + 1):
                self.buckets[(bx, by)].append(index)

    def near(self, x0, y0, x1, y1):
        found = set()
        for bx in range(int(math.floor(x0 / BUCKET)), int(math.floor(x1 / BUCKET)) + 1):
            for by in range(int(math.floor(y0 / BUCKET)), int(math.floor(y1 / BUCKET)) + 1):
                found.update(self.buckets.get((bx, by), ()))
        return [self.rects[i] for i in found]

    def narrowest(self):
        return min(min(r[2] - r[0], r[3] - r[1]) for r in self.rects)

    def extent(self, x, y, along_x):
        if along_x:
            candidates = self.near(x - WINDOW, y, x + WINDOW, y)
            spans = sorted((r[0], r[2]) for r in candidates if r[1] <= y <= r[3])
            position = x
        else:
            candidates = self.near(x, y - WINDOW, x, y + WINDOW)
            spans = sorted((r[1], r[3]) for r in candidates if r[0] <= x <= r[2])
            position = y
        merged = []
        for low, high in spans:
            if merged and low <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], high)
            else:
                merged.append([low, high])
        for low, high in merged:
            if low <= position <= high:
                return min(high, position + WINDOW) - max(low, position - WINDOW)
        return 0.0

    # The width of a piece of the tool's network is the narrowest cross-section of the
    # drawn metal anywhere along it, taken between every pair of shape edges it crosses.
    def width_along(self, x0, y0, x1, y1):
        candidates = self.near(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
        cuts = {0.0, 1.0}
        for r in candidates:
            for edge_x in (r[0], r[2]):
                if x1 != x0:
                    t = (edge_x - x0) / (x1 - x0)
                    if 0.0 < t < 1.0:
                        cuts.add(t)
            for edge_y in (r[1], r[3]):
                if y1 != y0:
                    t = (edge_y - y0) / (y1 - y0)
                    if 0.0 < t < 1.0:
                        cuts.add(t)
        cuts = sorted(cuts)
        samples = cuts + [(a + b) / 2.0 for a, b in zip(cuts, cuts[1:])]
        width = None
        for t in samples:
            x = x0 + t * (x1 - x0)
            y = y0 + t * (y1 - y0)
            local = min(self.extent(x, y, True), self.extent(x, y, False))
            if local <= 0.0:
                return None
            width = local if width is None else min(width, local)
        return round(width, 3)


def read_shapes(path):
    metal = collections.defaultdict(LayerMetal)
    via_boxes = collections.defaultdict(list)
    placed_vias = []
    dbu = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            try:
                if kind == "dbu":
                    dbu = float(fields[1])
                elif kind == "wire":
                    metal[fields[1]].add(*[float(v) / dbu for v in fields[2:6]])
                elif kind == "pin":
                    metal[fields[2]].add(*[float(v) / dbu for v in fields[3:7]])
                elif kind == "via":
                    placed_vias.append((fields[1], float(fields[2]) / dbu, float(fields[3]) / dbu))
                elif kind == "viabox":
                    via_boxes[fields[1]].append((fields[2], [float(v) / dbu for v in fields[3:7]]))
                elif kind == "pinvia":
                    raise InputError("%s:%d: a pin of %s holds a via (%s), which the check does not model"
                                     % (path, number, fields[1], fields[2]))
                else:
                    raise InputError("%s:%d: unknown line %r" % (path, number, line.strip()))
            except (IndexError, ValueError, TypeError) as error:
                raise InputError("%s:%d: cannot read %r (%s)" % (path, number, line.strip(), error))

    # via enclosures join the routing layers' metal, as in the tool's network
    vias = []
    for name, x, y in placed_vias:
        if name not in via_boxes:
            raise InputError("%s: via %s has no boxes" % (path, name))
        cuts = []
        for layer, (x0, y0, x1, y1) in via_boxes[name]:
            if layer in WIRE_LIMITS:
                metal[layer].add(x + x0, y + y0, x + x1, y + y1)
            elif layer in CUT_LIMITS:
                cuts.append((layer, (x + (x0 + x1) / 2.0, y + (y0 + y1) / 2.0)))
            else:
                raise InputError("%s: via %s has a box on %s" % (path, name, layer))
        layers = {layer for layer, _ in cuts}
        if len(layers) != 1:
            raise InputError("%s: via %s has cuts on %s" % (path, name, sorted(layers)))
        vias.append({"name": name, "x": x, "y": y, "cut_layer": layers.pop(),
                     "cuts": [point for _, point in cuts]})
    return metal, vias, dbu


def read_currents(path):
    rows = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        expected = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                    "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
        if header != expected:
            raise InputError("%s: unexpected header %r" % (path, header))
        for number, fields in enumerate(reader, 2):
            if len(fields) != 7:
                raise InputError("%s:%d: %d fields" % (path, number, len(fields)))
            try:
                row = (fields[0], float(fields[1]), float(fields[2]),
                       fields[3], float(fields[4]), float(fields[5]), abs(float(fields[6])) * 1e3)
            except ValueError:
                raise InputError("%s:%d: cannot read %r" % (path, number, fields))
            if row[0] not in WIRE_LIMITS or row[3] not in WIRE_LIMITS:
                raise InputError("%s:%d: layer %s or %s has no limit" % (path, number, row[0], row[3]))
            if not all(map(math.isfinite, row[1:3] + row[4:])):
                raise InputError("%s:%d: not a number in %r" % (path, number, fields))
            rows.append(row)
    if not rows:
        raise InputError("%s: no currents" % path)
    return rows


def inside_block(row, blocks):
    return any(b[0] <= row[1] <= b[2] and b[1] <= row[2] <= b[3] and b[0] <= row[4] <= b[2] and b[1] <= row[5] <= b[3]
               for b in blocks)


# Inside a macro the router joins pin shapes that no via reaches to the nearest pin metal,
# and warns of it. Such a join has no drawn metal, so it is listed and not judged.
def piece_width(net, metal, row, blocks, joins):
    width = metal[row[0]].width_along(row[1], row[2], row[4], row[5])
    if width is not None:
        return width
    if inside_block(row, blocks):
        joins[row[1:3] + row[4:6]] = row
        return None
    raise InputError("%s %s: piece %.3f,%.3f to %.3f,%.3f leaves the drawn metal"
                     % (net, row[0], row[1], row[2], row[4], row[5]))


# Pieces are measured by falling current, and a layer's search ends once even its
# narrowest shape could give neither a failure nor a worse ratio.
def judge_wires(net, metal, rows, blocks, joins):
    results = {}
    failures = []
    by_layer = collections.defaultdict(list)
    for row in rows:
        if row[0] == row[3]:
            by_layer[row[0]].append(row)
    for layer, pieces in by_layer.items():
        pieces.sort(key=lambda row: -row[6])
        floor_limit = wire_limit(layer, metal[layer].narrowest())
        worst = None
        measured = 0
        for row in pieces:
            bound = row[6] / floor_limit
            if worst and bound <= worst["ratio"] and bound <= 1.0:
                break
            if row[1] == row[4] and row[2] == row[5]:
                raise InputError("%s %s: piece of no length at %.3f,%.3f" % (net, layer, row[1], row[2]))
            width = piece_width(net, metal, row, blocks, joins)
            if width is None:
                continue
            limit = wire_limit(layer, width)
            ratio = row[6] / limit
            measured += 1
            entry = {"net": net, "layer": layer, "current_ma": row[6], "width_um": width,
                     "limit_ma": limit, "ratio": ratio,
                     "place": "%.2f,%.2f to %.2f,%.2f" % (row[1], row[2], row[4], row[5])}
            if ratio > 1.0:
                failures.append(entry)
            if worst is None or ratio > worst["ratio"]:
                worst = entry
        if worst is None:
            raise InputError("%s %s: no piece of the tool's network lies on drawn metal" % (net, layer))
        worst["pieces"] = len(pieces)
        worst["measured"] = measured
        results[layer] = worst
    return results, failures


# The tool joins the cuts of an array into a few groups, one row of its output each, and
# does not write how many cuts a row holds. Each cut is given to the nearest row of its
# own array, and the larger of a row's current per cut and the array's mean is judged.
def judge_vias(net, vias, rows):
    index = collections.defaultdict(list)
    for number, via in enumerate(vias):
        xs = [p[0] for p in via["cuts"]]
        ys = [p[1] for p in via["cuts"]]
        via["box"] = (min(xs) - VIA_TOLERANCE, min(ys) - VIA_TOLERANCE,
                      max(xs) + VIA_TOLERANCE, max(ys) + VIA_TOLERANCE)
        via["rows"] = []
        for bx in range(int(math.floor(via["box"][0] / BUCKET)), int(math.floor(via["box"][2] / BUCKET)) + 1):
            for by in range(int(math.floor(via["box"][1] / BUCKET)), int(math.floor(via["box"][3] / BUCKET)) + 1):
                index[(via["cut_layer"], bx, by)].append(number)

    for row in rows:
        if row[0] == row[3]:
            continue
        low, high = (row[0], row[3]) if STACK.index(row[0]) < STACK.index(row[3]) else (row[3], row[0])
        cut_layer = CUT_BETWEEN.get((low, high))
        if cut_layer is None:
            raise InputError("%s: a via row joins %s and %s, which are not neighbours" % (net, row[0], row[3]))
        x, y = (row[1], row[2]) if row[0] == low else (row[4], row[5])
        best = None
        for number in index.get((cut_layer, int(math.floor(x / BUCKET)), int(math.floor(y / BUCKET))), ()):
            box = vias[number]["box"]
            if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                distance = math.hypot(x - (box[0] + box[2]) / 2.0, y - (box[1] + box[3]) / 2.0)
                if best is None or distance < best[0]:
                    best = (distance, number)
        if best is None:
            raise InputError("%s: no %s via at %.3f,%.3f for a row of the tool's output" % (net, cut_layer, x, y))
        vias[best[1]]["rows"].append((x, y, row[6]))

    results = {}
    failures = []
    entries = []
    for via in vias:
        if not via["rows"]:
            raise InputError("%s: the %s via %s at %.3f,%.3f has no row in the tool's output"
                             % (net, via["cut_layer"], via["name"], via["x"], via["y"]))
        share = [0] * len(via["rows"])
        for cx, cy in via["cuts"]:
            nearest = min(range(len(via["rows"])),
                          key=lambda i: (via["rows"][i][0] - cx) ** 2 + (via["rows"][i][1] - cy) ** 2)
            share[nearest] += 1
        # a row that got no cut of its own is counted with the nearest row that did
        currents = [r[2] for r in via["rows"]]
        for i, count in enumerate(share):
            if count == 0:
                target = min((j for j in range(len(share)) if share[j]),
                             key=lambda j: (via["rows"][i][0] - via["rows"][j][0]) ** 2
                             + (via["rows"][i][1] - via["rows"][j][1]) ** 2)
                currents[target] += currents[i]
                currents[i] = 0.0
        grouped = max(currents[i] / share[i] for i in range(len(share)) if share[i])
        mean = sum(r[2] for r in via["rows"]) / len(via["cuts"])
        per_cut = max(grouped, mean)
        limit = CUT_LIMITS[via["cut_layer"]]
        ratio = per_cut / limit
        entry = {"net": net, "layer": via["cut_layer"], "current_ma": sum(r[2] for r in via["rows"]),
                 "cuts": len(via["cuts"]), "per_cut_ma": per_cut, "limit_ma": limit, "ratio": ratio,
                 "via": via["name"], "place": "%.2f,%.2f" % (via["x"], via["y"])}
        entries.append(entry)
        if ratio > 1.0:
            failures.append(entry)
        layer = via["cut_layer"]
        if layer not in results or ratio > results[layer]["ratio"]:
            results[layer] = entry
    return results, failures, entries


# places named in the report: each supply pad with its cell and its joint to the core
# ring, each macro, and the clock tree's cells of drive 8 and 16
def read_regions(em_dir, net, dbu):
    regions = []
    with open("%s/%s.vsrc" % (em_dir, net)) as handle:
        for line in handle:
            x, y = (float(v) for v in line.split(",")[:2])
            regions.append(("pad", "%s pad at %.0f,%.0f" % (net, x, y), (x - 250.0, y - 250.0, x + 250.0, y + 250.0)))
    with open("%s/places.txt" % em_dir) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                raise InputError("places.txt:%d: cannot read %r" % (number, line.strip()))
            kind, name, master = fields[:3]
            x0, y0, x1, y1 = (float(v) / dbu for v in fields[3:])
            name = name.replace("\\", "")
            if kind == "macro":
                regions.append(("macro", "macro %s" % name, (x0, y0, x1, y1)))
            elif kind == "clock" and re.search(r"_(8|16)$", master):
                regions.append(("clock", "%s %s" % (master, name), (x0 - 10.0, y0 - 10.0, x1 + 10.0, y1 + 10.0)))
    return regions


def judge_regions(net, metal, rows, via_entries, regions, blocks, joins):
    rows_index = collections.defaultdict(list)
    for row in rows:
        if row[0] == row[3]:
            key = (int(math.floor((row[1] + row[4]) / 2.0 / BUCKET)), int(math.floor((row[2] + row[5]) / 2.0 / BUCKET)))
            rows_index[key].append(row)
    vias_index = collections.defaultdict(list)
    for entry in via_entries:
        x, y = (float(v) for v in entry["place"].split(","))
        vias_index[(int(math.floor(x / BUCKET)), int(math.floor(y / BUCKET)))].append((x, y, entry))

    found = []
    for kind, label, (x0, y0, x1, y1) in regions:
        keys = [(bx, by) for bx in range(int(math.floor(x0 / BUCKET)), int(math.floor(x1 / BUCKET)) + 1)
                for by in range(int(math.floor(y0 / BUCKET)), int(math.floor(y1 / BUCKET)) + 1)]
        worst_wire = None
        for key in keys:
            for row in rows_index.get(key, ()):
                if not (x0 <= row[1] <= x1 and y0 <= row[2] <= y1 and x0 <= row[4] <= x1 and y0 <= row[5] <= y1):
                    continue
                width = piece_width(net, metal, row, blocks, joins)
                if width is None:
                    continue
                ratio = row[6] / wire_limit(row[0], width)
                if worst_wire is None or ratio > worst_wire[0]:
                    worst_wire = (ratio, row[0], row[6], width, "%.2f,%.2f" % ((row[1] + row[4]) / 2.0, (row[2] + row[5]) / 2.0))
        worst_via = None
        for key in keys:
            for x, y, entry in vias_index.get(key, ()):
                if x0 <= x <= x1 and y0 <= y <= y1 and (worst_via is None or entry["ratio"] > worst_via["ratio"]):
                    worst_via = entry
        found.append((kind, label, worst_wire, worst_via))
    return found


def read_summary(path):
    summary = {}
    with open(path) as handle:
        for line in handle:
            key, _, value = line.strip().partition(" ")
            summary[key] = value
    for key in ("core_power_w", "scale", "database", "activity", "powers"):
        if key not in summary:
            raise InputError("%s: no %s" % (path, key))
    return summary


def read_lef_vias(paths):
    cuts = {}
    for path in paths:
        name = None
        layer = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) >= 2 and fields[0].upper() == "VIA" and fields[-1] != ";":
                    name = fields[1]
                    cuts[name] = collections.Counter()
                elif name and fields[:1] == ["END"] and fields[1:2] == [name]:
                    name = None
                elif name and fields[:1] == ["LAYER"]:
                    layer = fields[1]
                elif name and fields[:1] == ["RECT"] and layer in CUT_LIMITS:
                    cuts[name][layer] += 1
    return cuts


# layers, widths and vias of every routed signal net
def read_def_routes(path, via_cuts):
    text_units = None
    default_width = {}
    rules = collections.defaultdict(dict)
    routes = {}
    specials = set()
    section = None
    net = None
    rule = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            head = fields[0]
            if head == "UNITS":
                text_units = float(fields[3])
            elif head == "VIAS":
                section = "vias"
            elif head == "NONDEFAULTRULES":
                section = "rules"
            elif head == "NETS":
                section = "nets"
            elif head == "SPECIALNETS":
                section = "special"
            elif head == "END" and len(fields) > 1 and fields[1] in ("VIAS", "NONDEFAULTRULES", "NETS", "SPECIALNETS"):
                section = None
            elif section == "special" and head == "-":
                specials.add(fields[1].replace("\\", ""))
            elif section == "vias" and head == "-":
                name = fields[1]
                match = re.search(r"\+ LAYERS (\S+) (\S+) (\S+).*\+ ROWCOL (\d+) (\d+)", line)
                if match:
                    via_cuts[name] = collections.Counter({match.group(2): int(match.group(4)) * int(match.group(5))})
                else:
                    raise InputError("%s: via %s is not an array that the check reads" % (path, name))
            elif section == "rules":
                if head == "-":
                    rule = fields[1]
                elif head == "+" and fields[1] == "LAYER":
                    rules[rule][fields[2]] = float(fields[4]) / text_units
            elif section == "nets":
                if head == "-":
                    net = {"name": fields[1].replace("\\", ""), "rule": None, "wires": set(), "vias": set()}
                    routes[net["name"]] = net
                if "NONDEFAULTRULE" in fields:
                    net["rule"] = fields[fields.index("NONDEFAULTRULE") + 1]
                layer = None
                i = 0
                while i < len(fields):
                    token = fields[i]
                    if token in ("ROUTED", "NEW", "FIXED", "COVER") and i + 1 < len(fields):
                        layer = fields[i + 1]
                        i += 2
                        if i < len(fields) and fields[i].isdigit():
                            net["wires"].add((layer, float(fields[i]) / text_units))
                            i += 1
                        else:
                            net["wires"].add((layer, None))
                        continue
                    if token == "RECT" and layer:
                        net["wires"].add((layer, "rect"))
                        i += 5
                        continue
                    if token in via_cuts:
                        net["vias"].add(token)
                    i += 1
    if text_units is None:
        raise InputError("%s: no UNITS line" % path)
    return routes, rules, specials


def judge_signals(em_dir, def_path, lef_paths, core_volts, io_volts, clock_hz):
    via_cuts = read_lef_vias(lef_paths)
    routes, rules, specials = read_def_routes(def_path, via_cuts)
    layer_width = {}
    for path in lef_paths:
        layer = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if fields[:1] == ["LAYER"] and len(fields) == 2:
                    layer = fields[1]
                elif fields[:1] == ["WIDTH"] and layer in WIRE_LIMITS and layer not in layer_width:
                    layer_width[layer] = float(fields[1])
                elif fields[:1] == ["END"]:
                    layer = None

    results = []
    unrouted = []
    undriven = 0
    with open("%s/signals.txt" % em_dir) as handle:
        for number, line in enumerate(handle, 1):
            try:
                name, kind, driver, farads, density, origin = line.rstrip("\n").split("\t")
                farads = float(farads)
                density = float(density)
            except ValueError:
                raise InputError("signals.txt:%d: cannot read %r" % (number, line.strip()))
            name = name.replace("\\", "")
            if driver == "-":
                undriven += 1
                continue

            # one charge a cycle, every clock net at least at the core clock
            pad = driver.endswith("/pad")
            volts = io_volts if pad else core_volts
            rate = density / 2.0
            if kind == "CLOCK":
                rate = max(rate, clock_hz)
            current = farads * volts * rate * 1e3
            entry = {"net": name, "kind": kind, "driver": driver, "cap_ff": farads * 1e15,
                     "rate_mhz": rate / 1e6, "volts": volts, "current_ma": current}

            route = routes.get(name)
            if route is None and name in specials:
                unrouted.append(entry)
                continue
            if route is None:
                raise InputError("signals.txt:%d: net %s is not in %s" % (number, name, def_path))
            limits = []
            for layer, width in route["wires"]:
                if layer not in WIRE_LIMITS:
                    raise InputError("net %s: wire on %s" % (name, layer))
                if width is None or width == "rect":
                    width = rules[route["rule"]].get(layer) if route["rule"] else None
                    width = width or layer_width[layer]
                limits.append((wire_limit(layer, width), "%s %.2f um" % (layer, width)))
            for via in route["vias"]:
                for cut_layer, count in via_cuts[via].items():
                    limits.append((CUT_LIMITS[cut_layer] * count,
                                   "%s %d cut%s" % (cut_layer, count, "s" if count > 1 else "")))
            if not limits:
                unrouted.append(entry)
                continue
            limit, what = min(limits)
            entry.update({"limit_ma": limit, "narrowest": what, "ratio": current / limit,
                          "bound": farads * volts * clock_hz * 1e3 / limit})
            results.append(entry)
    return results, unrouted, undriven


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("em_dir")
    parser.add_argument("--def", dest="def_path", help="routed DEF, for the signal nets")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF, for the vias of the signal nets")
    parser.add_argument("--volts", type=float, default=1.2, help="core supply")
    parser.add_argument("--io-volts", type=float, default=3.3, help="I/O supply, for the nets driven by pad cells")
    parser.add_argument("--clock-mhz", type=float, default=117.0)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = []
    failed = False
    try:
        summary = read_summary("%s/summary.txt" % args.em_dir)
        lines.append("database %s" % summary["database"])
        lines.append("activity %s" % summary["activity"])
        lines.append("instance powers %s" % summary["powers"])
        lines.append("core power %.3f mW at typical, judged at %s times its current, limits at 105 C"
                     % (float(summary["core_power_w"]) * 1e3, summary["scale"]))
        lines.append("")
        lines.append("%-5s %-10s %10s %14s %10s %8s  %s" % ("net", "layer", "current", "width or cuts",
                                                         "limit", "ratio", "place"))
        all_failures = []
        places = []
        for net in ("VDD", "VSS"):
            metal, vias, dbu = read_shapes("%s/%s.shapes.txt" % (args.em_dir, net))
            rows = read_currents("%s/%s.em.csv" % (args.em_dir, net))
            regions = read_regions(args.em_dir, net, dbu)
            blocks = [box for kind, _, box in regions if kind == "macro"]
            joins = {}
            wires, wire_failures = judge_wires(net, metal, rows, blocks, joins)
            cuts, via_failures, via_entries = judge_vias(net, vias, rows)
            for layer in STACK:
                if layer in wires:
                    entry = wires[layer]
                    lines.append("%-5s %-10s %7.4f mA %11.2f um %7.3f mA %8.4f  %s (%d pieces, %d measured)"
                                 % (net, layer, entry["current_ma"], entry["width_um"], entry["limit_ma"],
                                    entry["ratio"], entry["place"], entry["pieces"], entry["measured"]))
                elif layer in cuts:
                    entry = cuts[layer]
                    lines.append("%-5s %-10s %7.4f mA %9d cut%s %7.3f mA %8.4f  %s %s, %.4f mA a cut"
                                 % (net, layer, entry["current_ma"], entry["cuts"], "s" if entry["cuts"] > 1 else " ",
                                    entry["limit_ma"], entry["ratio"], entry["via"], entry["place"],
                                    entry["per_cut_ma"]))
            all_failures += wire_failures + via_failures
            found = judge_regions(net, metal, rows, via_entries, regions, blocks, joins)
            places += [(net,) + place for place in found]
            if joins:
                lines.append("%-5s %d pieces inside macros join pin shapes without drawn metal (the tool's own joins), "
                             "up to %.4f mA, not judged" % (net, len(joins), max(r[6] for r in joins.values())))
        lines.append("")
        lines.append("%-5s %-52s %-34s %s" % ("net", "place", "worst wire", "worst via"))
        shown_clock = collections.Counter()
        for net, kind, label, wire, via in sorted(places, key=lambda p: (p[0], p[1] != "pad", p[1] != "macro",
                                                                          -(p[4]["ratio"] if p[4] else 0.0))):
            if kind == "clock":
                shown_clock[net] += 1
                if shown_clock[net] > 3:
                    continue
            wire_text = "%s %.4f (%.3f mA, %.2f um, at %s)" % (wire[1], wire[0], wire[2], wire[3], wire[4]) if wire else "-"
            via_text = "%s %.4f (%.4f mA a cut, %d cuts, at %s)" % (via["layer"], via["ratio"], via["per_cut_ma"],
                                                                  via["cuts"], via["place"]) if via else "-"
            lines.append("%-5s %-52s %-34s %s" % (net, label[:52], wire_text, via_text))
        lines.append("")
        for entry in sorted(all_failures, key=lambda e: -e["ratio"]):
            lines.append("FAIL %s %s ratio %.3f at %s (%.4f mA against %.4f mA)"
                         % (entry["net"], entry["layer"], entry["ratio"], entry["place"],
                            entry.get("per_cut_ma", entry["current_ma"]), entry["limit_ma"]))
        failed = bool(all_failures)

        if args.def_path:
            signals, unrouted, undriven = judge_signals(args.em_dir, args.def_path, args.lef, args.volts,
                                                        args.io_volts, args.clock_mhz * 1e6)
            signals.sort(key=lambda e: -e["ratio"])
            lines.append("")
            lines.append("signal nets %d with wires of their own, %d of them clock nets; %d without a driver"
                         % (len(signals), sum(1 for e in signals if e["kind"] == "CLOCK"), undriven))
            lines.append("%-6s %-36s %9s %9s %10s %10s %8s  %s" % ("kind", "net", "cap", "rate", "current",
                                                                  "limit", "ratio", "narrowest"))
            for entry in signals[:12]:
                lines.append("%-6s %-36s %6.1f fF %5.1f MHz %7.4f mA %7.3f mA %8.4f  %s (driver %s)"
                             % (entry["kind"], entry["net"][:36], entry["cap_ff"], entry["rate_mhz"],
                                entry["current_ma"], entry["limit_ma"], entry["ratio"], entry["narrowest"],
                                entry["driver"]))
            if signals:
                bound = max(signals, key=lambda e: e["bound"])
                lines.append("every net at %.0f MHz: worst ratio %.4f on %s (%.1f fF, %s)"
                             % (args.clock_mhz, bound["bound"], bound["net"], bound["cap_ff"], bound["narrowest"]))
            if unrouted:
                largest = max(unrouted, key=lambda e: e["current_ma"])
                lines.append("nets with no wire of their own (port to pad cell and pad cell to bond pad, in the "
                             "kit's cells): %d, the largest %s with %.1f fF at %.2f MHz and %.1f V, %.4f mA"
                             % (len(unrouted), largest["net"], largest["cap_ff"], largest["rate_mhz"],
                                largest["volts"], largest["current_ma"]))
            for entry in signals:
                if entry["ratio"] > 1.0:
                    lines.append("FAIL signal %s ratio %.3f (%.4f mA against %.4f mA, %s)"
                                 % (entry["net"], entry["ratio"], entry["current_ma"], entry["limit_ma"],
                                    entry["narrowest"]))
                    failed = True
    except (InputError, OSError) as error:
        lines.append("ERROR %s" % error)
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print("\n".join(lines))
        return 2

    lines.append("")
    lines.append("em: %s" % ("FAIL" if failed else "PASS"))
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
