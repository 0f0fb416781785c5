#!/usr/bin/env python3
"""Nets whose connections or wires differ between two DEF files of one design."""

import argparse
import re
import sys


def read_nets(path):
    """Connections, wires and layers of every net in the NETS section."""
    nets = {}
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"compare_def_routes: cannot read {path}: {error}")
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if not section:
        sys.exit(f"compare_def_routes: {path} has no NETS section")
    for entry in section.group(1).split(";\n"):
        entry = entry.strip()
        if not entry.startswith("- "):
            continue
        head, _, routing = entry.partition("+ ROUTED")
        name = head.split()[1]
        pins = sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
        wires = sorted(segment.strip() for segment in re.split(r"\bNEW\b", routing) if segment.strip())
        layers = {segment.split()[0] for segment in wires}
        vias = set()
        for segment in wires:
            vias.update(re.findall(r"\)\s+(\S+)\s*$", segment))
            vias.update(re.findall(r"\)\s+([A-Za-z]\S*)\s+", segment))
        nets[name] = (pins, wires, layers, {via for via in vias if not via.startswith("(")})
    return nets


def via_layers(via):
    match = re.match(r"(?i)via(\d)|topvia(\d)", via)
    if not match:
        return via
    return f"Via{match.group(1)}" if match.group(1) else f"TopVia{match.group(2)}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--touched", help="file of nets the change reroutes, one a line")
    arguments = parser.parse_args()

    before = read_nets(arguments.before)
    after = read_nets(arguments.after)
    touched = set()
    if arguments.touched:
        touched = {line.strip() for line in open(arguments.touched) if line.strip()}

    rerouted = []
    for name in sorted(set(before) | set(after)):
        old = before.get(name, ([], [], set(), set()))
        new = after.get(name, ([], [], set(), set()))
        if old[:2] == new[:2]:
            continue
        removed = sorted(set(old[1]) - set(new[1]))
        added = sorted(set(new[1]) - set(old[1]))
        layers = {segment.split()[0] for segment in removed + added}
        for segment in removed + added:
            layers.update(via_layers(via) for via in re.findall(r"\s(via\S*|Via\S*|TopVia\S*)", segment))
        rerouted.append((name, old[0] != new[0], sorted(layers), len(removed), len(added)))

    print(f"{'net':48} {'pins':6} {'segments out':>12} {'in':>5}  layers")
    for name, pins_changed, layers, removed, added in rerouted:
        print(f"{name:48} {'new' if pins_changed else 'same':6} {removed:12d} {added:5d}  {' '.join(layers)}")
    untouched = [entry for entry in rerouted if entry[0] not in touched]
    all_layers = sorted({layer for entry in rerouted for layer in entry[2]})
    print(f"nets rerouted {len(rerouted)}, of them outside the change {len(untouched) if touched else 'not given'}")
    print(f"layers with changed wires or vias: {' '.join(all_layers) if all_layers else 'none'}")
    if touched and untouched:
        print("nets outside the change: " + " ".join(entry[0] for entry in untouched))
        sys.exit(1)


if __name__ == "__main__":
    main()
