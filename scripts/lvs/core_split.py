#!/usr/bin/env python3
"""The chip's GDS and CDL without the pad ring: every instance of a pad, corner, pad filler,
bond pad and the seal ring is taken out of the top cell of both, so the kit's LVS script can
be run on the core alone."""
import argparse
import re

import klayout.db as db

RING = re.compile(r"^(sg13g2_IOPad\w*|sg13g2_Corner|sg13g2_Filler\d+|bondpad_\w+|sealring)$")


def split_layout(source, target, top):
    layout = db.Layout()
    layout.read(source)
    cell = layout.cell(top)
    removed = 0
    for instance in list(cell.each_inst()):
        if RING.match(instance.cell.name):
            instance.delete()
            removed += 1
    layout.cleanup()
    layout.write(target)
    return removed


def split_netlist(source, target):
    removed, kept = 0, []
    with open(source) as stream:
        card = []
        for line in stream.read().splitlines() + [""]:
            if line.startswith("+") and card:
                card.append(line)
                continue
            if card:
                words = " ".join(card).split()
                if card[0].startswith("X") and RING.match(words[-1]):
                    removed += 1
                else:
                    kept.extend(card)
            card = [line]
    with open(target, "w") as stream:
        stream.write("\n".join(kept) + "\n")
    return removed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="pnie_chip")
    parser.add_argument("gds")
    parser.add_argument("cdl")
    parser.add_argument("core_gds")
    parser.add_argument("core_cdl")
    args = parser.parse_args()
    cells = split_layout(args.gds, args.core_gds, args.top)
    cards = split_netlist(args.cdl, args.core_cdl)
    print(f"core_split: {cells} ring instances taken from the GDS, {cards} from the CDL")


if __name__ == "__main__":
    main()
