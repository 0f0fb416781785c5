#!/usr/bin/env python3
import argparse
import math
import re

from layout import CheckError, read_def, read_lef, read_text, run

parser = argparse.ArgumentParser(description="decap and fill in the free row sites of a routed DEF")
parser.add_argument("def_file")
parser.add_argument("capacitance_file", help="ngspice output that prints each decap cell's capacitance in farads")
parser.add_argument("lef_files", nargs="+")
parser.add_argument("--decap", nargs="+", default=["sg13g2_decap_8", "sg13g2_decap_4"])
arguments = parser.parse_args()


def read_capacitance():
    values = {}
    for name, value in re.findall(r"^(\S+)\s*=\s*([-+0-9.eE]+)\s*$", read_text(arguments.capacitance_file), re.M):
        values[name] = float(value)
    for name in arguments.decap:
        if name not in values:
            raise CheckError(f"{arguments.capacitance_file} gives no capacitance of {name}")
        if not 0.0 < values[name] < 1e-12:
            raise CheckError(f"{name} has a capacitance of {values[name]:g} F")
    return values


def placement_blockages():
    text = read_text(arguments.def_file)
    units = float(re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M).group(1))
    match = re.search(r"^\s*BLOCKAGES\s+\d+\s*;(.*?)^\s*END\s+BLOCKAGES", text, re.S | re.M)
    rectangles = []
    for statement in match.group(1).split(";") if match else []:
        if "PLACEMENT" in statement and "+ PARTIAL" not in statement and "+ SOFT" not in statement:
            numbers = [int(value) / units for value in re.findall(r"-?\d+", statement.split("RECT", 1)[1])]
            rectangles.append(tuple(numbers[:4]))
    return rectangles


def check():
    capacitance = read_capacitance()
    masters, sites = read_lef(arguments.lef_files)
    design = read_def(arguments.def_file, masters, sites)
    site_width = min(width for width, height in sites.values())
    blockages = placement_blockages()

    # every row is covered by the cells and macros that stand on it
    covered = {}
    fill_runs = {}
    counts = {}
    for component in design.components.values():
        master = component.master
        if not (master.is_standard_cell() or master.is_filler() or master.is_macro()):
            continue
        width, height = component.size()
        for row in design.rows:
            left, bottom, right, top = row
            start, end = max(component.x, left), min(component.x + width, right)
            if component.y < top - 1e-3 and component.y + height > bottom + 1e-3 and end > start:
                covered.setdefault(row, []).append((start, end))
                if master.is_filler() and master.name not in arguments.decap:
                    fill_runs.setdefault(row, []).append((start, end))
        if master.is_filler():
            counts[master.name] = counts.get(master.name, 0) + 1

    # sites under a placement blockage (the macro halos) are not free
    for left, bottom, right, top in blockages:
        for row in design.rows:
            if bottom < row[3] - 1e-3 and top > row[1] + 1e-3:
                start, end = max(left, row[0]), min(right, row[2])
                if end > start:
                    covered.setdefault(row, []).append((start, end))

    gaps = []
    for row in design.rows:
        left, bottom, right, top = row
        position = left
        for start, end in sorted(covered.get(row, [])) + [(right, right)]:
            # whole sites on the row's grid between the cells; a sliver at a
            # blockage edge takes no cell
            first = left + math.ceil((position - left) / site_width - 1e-3) * site_width
            count = math.floor((start - first) / site_width + 1e-3)
            if count > 0:
                gaps.append((first, bottom, count))
            position = max(position, end)
    if not design.rows:
        raise CheckError("the DEF has no rows")

    decap_sites = 0
    fill_sites = 0
    total_capacitance = 0.0
    for name, count in sorted(counts.items()):
        cell_sites = round(masters[name].width / site_width)
        if name in arguments.decap:
            decap_sites += count * cell_sites
            total_capacitance += count * capacitance[name]
            print(f"{name:18s} {count:8d}  {capacitance[name] * 1e15:6.2f} fF each")
        else:
            fill_sites += count * cell_sites
            print(f"{name:18s} {count:8d}")
    free_sites = decap_sites + fill_sites
    if not free_sites:
        raise CheckError("the DEF holds no decap or fill cells")
    print(f"free sites {free_sites}, decap in {decap_sites} ({100.0 * decap_sites / free_sites:.2f}%), "
          f"fill in {fill_sites}")
    print(f"decap capacitance {total_capacitance * 1e9:.3f} nF")

    # a run of fill cells wide enough for the smallest decap cell
    smallest = min(round(masters[name].width / site_width) for name in arguments.decap)
    wide_runs = []
    for row, cells in fill_runs.items():
        start, end = None, None
        for cell_start, cell_end in sorted(cells) + [(math.inf, math.inf)]:
            if end is not None and abs(cell_start - end) < 1e-3:
                end = cell_end
                continue
            if end is not None and round((end - start) / site_width) >= smallest:
                wide_runs.append((start, row[1], round((end - start) / site_width)))
            start, end = cell_start, cell_end

    failures = []
    if gaps:
        x, y, count = gaps[0]
        failures.append(f"{len(gaps)} gaps in the rows hold neither a cell nor fill, the first "
                        f"{count} sites at ({x:.2f}, {y:.2f}) um")
    if wide_runs:
        x, y, count = sorted(wide_runs)[0]
        failures.append(f"{len(wide_runs)} runs of fill cells would take a decap cell, the first "
                        f"{count} sites at ({x:.2f}, {y:.2f}) um")
    if failures:
        raise CheckError(", and ".join(failures))
    print("PASS check_fill")


run("check_fill", check)
