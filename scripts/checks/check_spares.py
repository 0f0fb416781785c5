#!/usr/bin/env python3
import argparse
import re

from layout import CheckError, read_def, read_lef, run

parser = argparse.ArgumentParser(description="spare-cell groups of a placed or routed DEF")
parser.add_argument("def_file")
parser.add_argument("lef_files", nargs="+")
arguments = parser.parse_args()

SHARE = 1.5
SHARE_TOLERANCE = 0.2
SCAN_FLOPS = 2
REACH = 150.0

# spare cells are named spare_<column>_<row>_<member>, one group per column and row
SPARE = re.compile(r"spare_")
GROUP = re.compile(r"(spare_\d+_\d+)_\w+")


def check():
    masters, sites = read_lef(arguments.lef_files)
    design = read_def(arguments.def_file, masters, sites, with_nets=True)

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

    share = 100.0 * len(spares) / len(cells)
    print(f"spare cells {len(spares)} of {len(cells)} standard cells, {share:.2f}%")
    print(f"spare groups {len(groups)}")
    if abs(share - SHARE) > SHARE_TOLERANCE:
        misses.append(f"spare cells are {share:.2f}% of the instances, not {SHARE}% +-{SHARE_TOLERANCE}")

    # scan flops per group
    for name, members in sorted(groups.items()):
        flops = sum(1 for member in members if member.master.is_scan_flop())
        if flops != SCAN_FLOPS:
            plural = "" if flops == 1 else "s"
            misses.append(f"{name} holds {flops} scan flop{plural}, not {SCAN_FLOPS}")

    # every spare input on a tie cell or a supply net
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
        for pin in component.master.inputs:
            net = pin_nets.get((component.name, pin))
            if net in design.supplies:
                continue
            sources = drivers.get(net, [])
            if net is None or not sources or any(not source.master.is_tie() for source in sources):
                loose += 1
                if loose == 1:
                    misses.append(f"{component.name}/{pin} is not tied off")
    print(f"spare inputs not tied off {loose}")

    # distance along x plus y from every cell to the nearest group centre
    centres = []
    for members in groups.values():
        points = [member.centre() for member in members]
        centres.append((sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points)))
    worst = 0.0
    worst_cell = None
    spare_names = {component.name for component in spares}
    for component in cells:
        if component.name in spare_names or not centres:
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
