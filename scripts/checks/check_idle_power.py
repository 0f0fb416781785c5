#!/usr/bin/env python3
import argparse
import re

from layout import CheckError, read_text, run

parser = argparse.ArgumentParser(description="idle standard-cell power against full load")
parser.add_argument("full_report")
parser.add_argument("idle_report")
parser.add_argument("--limit", type=float, default=15.0)
arguments = parser.parse_args()

CELL_GROUPS = ("Sequential", "Combinational", "Clock")
# share of the pins whose activity the run gives, as the sign-off power check asks
LEAST_ANNOTATED = 95.0
NUMBER = r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"


def cell_power(path):
    text = read_text(path)
    match = re.search(r"^parasitics: (.+)$", text, re.M)
    if not match:
        raise CheckError(f"{path} does not say which parasitics it used")
    parasitics = match.group(1)

    # activity sources of the pins, before the power table
    sources = dict((name, int(count)) for name, count in
                   re.findall(r"^(\w+)[ \t]+(\d+)$", text.split("Group")[0], re.M))
    if "vcd" not in sources:
        raise CheckError(f"{path} has no activity annotation")
    annotated = 100.0 * sources["vcd"] / sum(sources.values())
    if annotated < LEAST_ANNOTATED:
        raise CheckError(f"the activity file gives only {annotated:.1f}% of the pins in {path}")

    # group rows: internal, switching, leakage and total power in W
    groups = {}
    for name, total in re.findall(rf"^(\w+)[ \t]+{NUMBER}[ \t]+{NUMBER}[ \t]+{NUMBER}[ \t]+({NUMBER})", text, re.M):
        groups[name] = float(total)
    for name in CELL_GROUPS + ("Macro", "Pad", "Total"):
        if name not in groups:
            raise CheckError(f"{path} has no {name} row")
    return sum(groups[name] for name in CELL_GROUPS), groups, parasitics, annotated


def check():
    full, full_groups, full_parasitics, full_annotated = cell_power(arguments.full_report)
    idle, idle_groups, idle_parasitics, idle_annotated = cell_power(arguments.idle_report)
    print(f"parasitics full load {full_parasitics}")
    print(f"parasitics idle {idle_parasitics}")
    print(f"pins annotated full load {full_annotated:.1f}%, idle {idle_annotated:.1f}%")
    for name in CELL_GROUPS + ("Macro", "Pad"):
        print(f"{name.lower()} full load {1e3 * full_groups[name]:.3f} mW, idle {1e3 * idle_groups[name]:.3f} mW")
    print(f"standard cells full load {1e3 * full:.3f} mW, idle {1e3 * idle:.3f} mW")
    if full <= 0.0:
        raise CheckError("the full-load standard-cell power is not positive")
    ratio = 100.0 * idle / full
    print(f"idle ratio {ratio:.1f}%")
    if ratio > arguments.limit:
        raise CheckError(f"idle standard-cell power is {ratio:.1f}% of full load, over {arguments.limit:g}%")
    print("PASS check_idle_power")


run("check_idle_power", check)
