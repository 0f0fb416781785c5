#!/usr/bin/env python3
import argparse
import os
import re

import klayout.db as db

from layout import BOND_SIDES, CheckError, bond_order, read_text, run

parser = argparse.ArgumentParser(description="port labels of the GDS in bond order against the pad table")
parser.add_argument("gds")
parser.add_argument("table", help="document that holds the pad table")
parser.add_argument("pad_list")
arguments = parser.parse_args()

# port labels: signals on the bond pad's Metal5, supplies on its TopMetal2
LABEL_LAYERS = {(67, 25): "Metal5", (134, 25): "TopMetal2"}
SUPPLIES = {"VDD", "VSS", "IOVDD", "IOVSS"}
BOND_PAD = "bondpad_70x70"
HEADING = "Pads in bond order"
ORDER = "counter-clockwise from the south-west corner"
TOLERANCE_UM = 0.5


def um(text):
    return float(text.replace(",", ""))


def table_rows(path):
    lines = read_text(path).splitlines()
    starts = [index for index, line in enumerate(lines[:-1])
              if line.strip() == HEADING and re.fullmatch(r"-{3,}", lines[index + 1].strip())]
    if not starts:
        raise CheckError(f"{path} has no section '{HEADING}'")
    body = []
    for index in range(starts[0] + 2, len(lines)):
        if index + 1 < len(lines) and lines[index].strip() and re.fullmatch(r"[-=~]{3,}", lines[index + 1].strip()):
            break
        body.append(lines[index])
    if ORDER not in " ".join(" ".join(body).split()):
        raise CheckError(f"the pad table in {path} does not run {ORDER}")

    starts = [index for index, line in enumerate(body) if line.strip() == ".. list-table::"]
    if not starts:
        raise CheckError(f"the section '{HEADING}' in {path} has no list-table")
    rows = []
    for line in body[starts[0] + 1:]:
        stripped = line.strip()
        if stripped and not line.startswith(" "):
            break
        if stripped.startswith("* - "):
            rows.append([stripped[4:]])
        elif stripped.startswith("- ") and rows:
            rows[-1].append(stripped[2:])
        elif stripped and rows:
            rows[-1][-1] += " " + stripped
    if not rows or rows[0][0] != "Side":
        raise CheckError(f"cannot find the pad table's header row in {path}")
    return rows[1:]


def pad_names(text):
    # one pad name, or a run of bus bits such as ``dec_data[0]`` to ``[2]``
    if text in SUPPLIES:
        return [text]
    match = re.fullmatch(r"``(\w+)\[(\d+)\]`` to ``\[(\d+)\]``", text)
    if match:
        bus, first, last = match.group(1), int(match.group(2)), int(match.group(3))
        step = 1 if last >= first else -1
        return [f"{bus}[{bit}]" for bit in range(first, last + step, step)]
    match = re.fullmatch(r"``(\w+(?:\[\d+\])?)``", text)
    if match:
        return [match.group(1)]
    raise CheckError(f"cannot parse '{text}' in the pad table")


def read_table(path):
    # entries of (side, name, {axis: um}) in bond order
    entries = []
    for cells in table_rows(path):
        if len(cells) != 2:
            raise CheckError(f"cannot parse the pad table's row '{' | '.join(cells)}'")
        match = re.fullmatch(r"(South|East|North|West) \(([xy]) = ([\d,.]+)\)", cells[0])
        if not match:
            raise CheckError(f"cannot parse the pad table's side '{cells[0]}'")
        side, side_axis, side_value = match.group(1).lower(), match.group(2), um(match.group(3))
        group = []
        for part in re.split(r"(\([^)]*\))", cells[1]):
            if part.startswith("("):
                match = re.fullmatch(r"\(([xy]) = ([\d,.]+) (to|and) ([\d,.]+)\)", part)
                if not match or not group or (match.group(3) == "and" and len(group) != 2):
                    raise CheckError(f"cannot parse the positions '{part}' in the pad table")
                axis = match.group(1)
                group[0][2][axis] = um(match.group(2))
                group[-1][2][axis] = um(match.group(4))
                group = []
                continue
            for item in part.split(","):
                if item.strip():
                    for name in pad_names(item.strip()):
                        entry = (side, name, {side_axis: side_value})
                        entries.append(entry)
                        group.append(entry)
    sides = list(dict.fromkeys(side for side, name, place in entries))
    if sides != list(BOND_SIDES):
        raise CheckError(f"the pad table's sides run {', '.join(sides)}, not {', '.join(BOND_SIDES)}")
    return entries


def read_labels(path):
    if not os.path.isfile(path):
        raise CheckError(f"cannot read {path}")
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError(f"{path} has {len(tops)} top cells")
    top = tops[0]
    die = top.dbbox()

    bonds = []
    for instance in top.each_inst():
        if instance.cell.name == BOND_PAD:
            if instance.is_regular_array():
                raise CheckError(f"{path} places its bond pads as an array")
            bonds.append({"box": instance.dbbox(), "labels": []})
    if not bonds:
        raise CheckError(f"{path} has no {BOND_PAD} in {top.name}")

    misses = []
    count = 0
    for (layer, datatype), metal in LABEL_LAYERS.items():
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        for shape in top.shapes(index).each(db.Shapes.STexts):
            count += 1
            text = shape.dtext
            name = text.string
            if (name in SUPPLIES) != (metal == "TopMetal2"):
                misses.append(f"{name} is labelled on {metal}")
            owners = [bond for bond in bonds if bond["box"].contains(db.DPoint(text.x, text.y))]
            if not owners:
                misses.append(f"the label {name} at ({text.x:.1f}, {text.y:.1f}) is on no bond pad")
            for bond in owners:
                bond["labels"].append(name)

    pads = []
    for bond in bonds:
        centre = bond["box"].center()
        if not bond["labels"]:
            misses.append(f"the bond pad at ({centre.x:.1f}, {centre.y:.1f}) has no label")
        elif len(bond["labels"]) > 1:
            misses.append(f"the bond pad at ({centre.x:.1f}, {centre.y:.1f}) has the labels "
                          f"{', '.join(bond['labels'])}")
        name = bond["labels"][0] if len(bond["labels"]) == 1 else "-"
        pads.append((centre.x, centre.y, (name, centre.x, centre.y)))
    print(f"{path}: {len(bonds)} bond pads, {count} port labels")
    return bond_order(pads, (die.left, die.bottom, die.right, die.top)), misses


def check():
    table = read_table(arguments.table)
    sides, misses = read_labels(arguments.gds)

    found = [(side, name, x, y) for side in BOND_SIDES for name, x, y in sides[side]]
    os.makedirs(os.path.dirname(arguments.pad_list) or ".", exist_ok=True)
    with open(arguments.pad_list, "w") as file:
        file.write(f"# generated by scripts/checks/check_pad_labels.py from the labels of {arguments.gds}\n")
        file.write("# bond order from the south-west corner, counter-clockwise\n")
        file.write("# number side port bond_x_um bond_y_um\n")
        for index, (side, name, x, y) in enumerate(found, 1):
            file.write(f"{index} {side} {name} {x:.1f} {y:.1f}\n")

    if len(found) != len(table):
        misses.append(f"the GDS has {len(found)} bond pads, the table {len(table)}")
    for position, ((side, name, x, y), (want_side, want_name, place)) in enumerate(zip(found, table), 1):
        if name == "-":
            misses.append(f"pad {position} on the {side} side has no label, the table has {want_name}")
        elif (side, name) != (want_side, want_name):
            misses.append(f"pad {position} is {name} on the {side} side, the table has {want_name} "
                          f"on the {want_side} side")
        for axis, value in place.items():
            at = x if axis == "x" else y
            if abs(at - value) > TOLERANCE_UM:
                misses.append(f"pad {position} ({name}) lies at {axis} = {at:.1f}, the table has {value:g}")
    for side in BOND_SIDES:
        print(f"{side}: {len(sides[side])} pads")
    print(f"pads {len(found)}, table {len(table)}")
    print(f"pad list {arguments.pad_list}")

    if misses:
        for miss in misses:
            print(f"miss: {miss}")
        more = f" (and {len(misses) - 1} more)" if len(misses) > 1 else ""
        raise CheckError(misses[0] + more)
    print("PASS check_pad_labels")


run("check_pad_labels", check)
