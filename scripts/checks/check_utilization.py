#!/usr/bin/env python3
import argparse

from layout import CheckError, read_def, read_lef, run

parser = argparse.ArgumentParser(description="core utilization of a placed or routed DEF")
parser.add_argument("def_file")
parser.add_argument("lef_files", nargs="+")
# The outline is fixed for each release at 52% of its frozen design, and the final layout
# must land between 51% and 52%.
parser.add_argument("--limit", type=float, default=52.0)
parser.add_argument("--floor", type=float, default=51.0)
arguments = parser.parse_args()


def check():
    masters, sites = read_lef(arguments.lef_files)
    design = read_def(arguments.def_file, masters, sites)

    cell_count = 0
    cell_area = 0.0
    macro_area = 0.0
    filler_area = 0.0
    for component in design.components.values():
        master = component.master
        if master.is_standard_cell():
            cell_count += 1
            cell_area += master.area()
        elif master.is_macro():
            macro_area += master.area()
        elif master.is_filler():
            filler_area += master.area()
    if cell_count == 0:
        raise CheckError("the DEF holds no standard cells")

    left, bottom, right, top = design.core()
    core_area = (right - left) * (top - bottom)
    utilization = 100.0 * (cell_area + macro_area) / core_area
    print(f"core {right - left:.2f} x {top - bottom:.2f} um, {core_area:.0f} um2")
    print(f"standard cells {cell_count}, {cell_area:.0f} um2")
    print(f"macros {macro_area:.0f} um2")
    print(f"fill and decap (not counted) {filler_area:.0f} um2")
    print(f"utilization {utilization:.2f}%, between {arguments.floor:g}% and {arguments.limit:g}%")

    if utilization > arguments.limit:
        raise CheckError(f"utilization {utilization:.2f}% is over {arguments.limit:g}%")
    if utilization < arguments.floor:
        raise CheckError(f"utilization {utilization:.2f}% is under {arguments.floor:g}%")
    print("PASS check_utilization")


run("check_utilization", check)
