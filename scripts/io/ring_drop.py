#!/usr/bin/env python3
"""Static drop of the IOVDD and IOVSS rings at the workload's output currents."""

import argparse
import os
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from io_noise import DIE_EDGE_TO_CELL, pad_cells, perimeter, ring_model, sha256


def output_currents(power_path, iovdd):
    currents = {}
    with open(power_path) as file:
        header = file.readline().rstrip("\n").split("\t")
        for line in file:
            fields = dict(zip(header, line.rstrip("\n").split("\t")))
            if fields.get("cell") == "sg13g2_IOPadOut16mA":
                currents[fields["instance"]] = float(fields["total_w"]) / iovdd
    if not currents:
        sys.exit(f"ring_drop: no sg13g2_IOPadOut16mA in {power_path}")
    return currents


def solve(rail, ring, die, cells, currents, package_resistance):
    depth = ring[rail]["depth"]
    side = die - 2 * (DIE_EDGE_TO_CELL + depth)
    length = 4 * side
    supply_master = "sg13g2_IOPadIOVdd" if rail == "iovdd" else "sg13g2_IOPadIOVss"
    supplies = [name for name, cell in cells.items() if cell[0] == supply_master]
    members = sorted(set(supplies) | set(currents), key=lambda name: perimeter(die, *cells[name][1:], depth))
    index = {name: position for position, name in enumerate(members)}
    size = len(members)
    conductance = numpy.zeros((size, size))
    injected = numpy.zeros(size)
    for position, name in enumerate(members):
        following = members[(position + 1) % size]
        span = (perimeter(die, *cells[following][1:], depth) - perimeter(die, *cells[name][1:], depth)) % length
        value = 1.0 / (span * ring[rail]["ohm_per_um"])
        a, b = position, index[following]
        conductance[a, a] += value
        conductance[b, b] += value
        conductance[a, b] -= value
        conductance[b, a] -= value
    for name in supplies:
        conductance[index[name], index[name]] += 1.0 / package_resistance
    for name, current in currents.items():
        injected[index[name]] -= current
    drop = -numpy.linalg.solve(conductance, injected)
    worst = max(currents, key=lambda name: drop[index[name]])
    ring_only = max(drop[index[name]] - min(drop[index[supply]] for supply in supplies) for name in currents)
    return drop[index[worst]], worst, ring_only, sum(currents.values())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--io-lef", required=True)
    parser.add_argument("--power", required=True, help="instance power table of the workload")
    parser.add_argument("--iovdd", type=float, default=3.3)
    parser.add_argument("--package-resistance", type=float, default=0.2)
    parser.add_argument("--limit-pct", type=float, default=None)
    args = parser.parse_args()

    ring = ring_model(args.tech_lef, args.io_lef)
    die, cells = pad_cells(args.def_path)
    currents = output_currents(args.power, args.iovdd)
    missing = [name for name in currents if name not in cells]
    if missing:
        sys.exit(f"ring_drop: {', '.join(missing)} not in {args.def_path}")
    print(f"def {args.def_path} sha256 {sha256(args.def_path)}")
    print(f"power {args.power} sha256 {sha256(args.power)}")
    failed = False
    for rail in ("iovdd", "iovss"):
        drop, worst, ring_only, total = solve(rail, ring, die, cells, currents, args.package_resistance)
        percent = 100 * drop / args.iovdd
        print(f"{rail}: {len(currents)} outputs, {total * 1000:.3f} mA in all, worst {drop * 1000:.3f} mV "
              f"({percent:.4f}%) at {worst}, {ring_only * 1000:.3f} mV of it in the ring")
        if args.limit_pct is not None and percent > args.limit_pct:
            print(f"FAIL ring_drop: {rail} {percent:.4f}% above {args.limit_pct}%")
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
