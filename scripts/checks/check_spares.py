#!/usr/bin/env python3
import argparse
import re

from layout import CheckError, read_def, read_lef, read_text, run

parser = argparse.ArgumentParser(description="spare-cell groups of a placed or routed DEF")
parser.add_argument("def_file")
parser.add_argument("lef_files", nargs="+")
parser.add_argument("--used", metavar="FILE", help="spare cells that an ECO has rewired, one instance name a line")
arguments = parser.parse_args()

SHARE = 1.5
SHARE_TOLERANCE = 0.2
SCAN_FLOPS = 2
REACH = 150.0

# spare cells are named spare_<column>_<row>_<member>, one group per column and row
SPARE = re.compile(r"spare_")
GROUP = re.compile(r"(spare_\d+_\d+)_\w+")


def read_used(path):
    names = [line.strip() for line in read_text(path).splitlines()]
    return [name for name in names if name]


def check():
    masters, sites = read_lef(arguments.lef_files)
    design = read_def(arguments.def_file, masters, sites, with_nets=True)
    used = read_used(arguments.used) if arguments.used else []

    cells = [component for component in design.components.values() if component.master.is_standard_cell()]
    spares = [component for component in cells if SPARE.match(component.name)]
    if not spares:
        raise CheckError("no spare cells")

    misses = []
    groups = {}
    for component in spares:
        match = GROUP.fullmatch(component.name)
        if not match:
            misses.append(f"{component.name} does not follow spare_<column>_<row>_<member>")
            continue
        groups.setdefault(match.group(1), []).append(component)

    # spares that the ECO has rewired
    spare_names = {component.name for component in spares}
    for name in sorted({name for name in used if used.count(name) > 1}):
        misses.append(f"{name} is listed as used more than once")
    for name in sorted(set(used) - spare_names):
        misses.append(f"{name} is listed as used but is no spare cell of the DEF")
    used = set(used) & spare_names
    free = [component for component in spares if component.name not in used]

    share = 100.0 * len(free) / len(cells)
    print(f"spare cells {len(spares)} of {len(cells)} standard cells, {100.0 * len(spares) / len(cells):.2f}%")
    if arguments.used:
        print(f"used spare cells {len(used)}, listed in {arguments.used}")
        print(f"free spare cells {len(free)}, {share:.2f}%")
    print(f"spare groups {len(groups)}")
    if abs(share - SHARE) > SHARE_TOLERANCE:
        kind = "free spare cells" if arguments.used else "spare cells"
        misses.append(f"{kind} are {share:.2f}% of the instances, not {SHARE}% +-{SHARE_TOLERANCE}")

    # scan flops per group
    # A used flop keeps its name and place in the group, so the count takes every member.
    for name, members in sorted(groups.items()):
        flops = sum(1 for member in members if member.master.is_scan_flop())
        if flops != SCAN_FLOPS:
            plural = "" if flops == 1 else "s"
            misses.append(f"{name} holds {flops} scan flop{plural}, not {SCAN_FLOPS}")

    # free spares tied off, used ones rewired
    pin_nets = {}
    drivers = {}
    for net, terminals in design.nets.items():
        for inst, pin in terminals:
            pin_nets[(inst, pin)] = net
            component = design.components.get(inst)
            if component and pin in component.master.outputs:
                drivers.setdefault(net, []).append(component)
    loose = 0
    for component in spares:
        tied = 0
        for pin in component.master.inputs:
            net = pin_nets.get((component.name, pin))
            sources = drivers.get(net, [])
            if net in design.supplies or (sources and all(source.master.is_tie() for source in sources)):
                tied += 1
            elif component.name not in used:
                loose += 1
                if loose == 1:
                    misses.append(f"{component.name}/{pin} is not tied off and not listed as used")
        if component.name in used and component.master.inputs and tied == len(component.master.inputs):
            misses.append(f"{component.name} is listed as used but every input is tied off")
    print(f"free spare inputs not tied off {loose}")

    # distance along x plus y from every cell, used spares included, to the nearest
    # centre of a group's free members
    centres = []
    for members in groups.values():
        points = [member.centre() for member in members if member.name not in used]
        if points:
            centres.append((sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points)))
    if not centres:
        raise CheckError("no spare group has a free cell")
    worst = 0.0
    worst_cell = None
    for component in cells:
        if component.name in spare_names and component.name not in used:
            continue
        x, y = component.centre()
        distance = min(abs(x - centre_x) + abs(y - centre_y) for centre_x, centre_y in centres)
        if distance > worst:
            worst = distance
            worst_cell = component
    if worst_cell:
        x, y = worst_cell.centre()
        print(f"worst distance {worst:.1f} um, {worst_cell.name} at ({x:.1f}, {y:.1f})")
    if worst > REACH:
        misses.append(f"{worst_cell.name} lies {worst:.1f} um from the nearest spare group, over {REACH:g} um")

    if misses:
        for miss in misses:
            print(f"miss: {miss}")
        more = f" (and {len(misses) - 1} more)" if len(misses) > 1 else ""
        raise CheckError(misses[0] + more)
    print("PASS check_spares")


run("check_spares", check)
