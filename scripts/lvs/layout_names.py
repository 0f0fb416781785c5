#!/usr/bin/env python3
"""Gives the joined CDL the SRAM macros' cell names of the chip's GDS.

The stream merge reads the four macro GDS files one after another, and every cell that a
later file shares with an earlier one is renamed NAME$1, NAME$2 and so on, while the CDL
files define each shared cell once (their definitions are the same). The deck pairs circuits
by name and flattens a circuit without a partner on its own side only, so a macro whose
cells were renamed would be compared flat against a hierarchical schematic. Every renamed
cell therefore gets a copy of its CDL subcircuit under the GDS name, and every subcircuit
whose cell places renamed cells calls them by those names.

The macros' CDL files also put the macro's size into the names of its blocks
(RM_IHPSG13_256x16_c2_1P_CTRL), which the GDS names without it (RM_IHPSG13_1P_CTRL). Left
unpaired, the blocks are flattened on both sides and the bit array is compared as one flat
circuit, which did not end in 41 minutes on the smallest macro. Those blocks take their GDS
names too. No device is added, removed or changed."""
import argparse
import re
import sys

import klayout.db as db


def cards(path):
    card = []
    for line in open(path, errors="replace").read().splitlines():
        if line.startswith("+") and card:
            card.append(line)
            continue
        if card:
            yield card
        card = [line]
    if card:
        yield card


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="pnie_chip")
    parser.add_argument("gds")
    parser.add_argument("cdl")
    parser.add_argument("output")
    args = parser.parse_args()

    # subcircuits of the joined CDL, as lists of cards
    order, blocks, current = [], {}, None
    preamble = []
    for card in cards(args.cdl):
        head = card[0].split()
        if head and head[0].upper() == ".SUBCKT":
            current = head[1].upper()
            order.append(current)
            blocks[current] = [card]
        elif current is not None:
            blocks[current].append(card)
            if head and head[0].upper() == ".ENDS":
                current = None
        else:
            preamble.append(card)

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"layout_names: no cell {args.top} in {args.gds}")

    def base(name):
        return name.split("$", 1)[0]

    def rewritten(key, name, variants):
        out = []
        for card in blocks[key]:
            words = card[0].split()
            if words and words[0].upper() == ".SUBCKT":
                card = [" ".join([words[0], name] + words[2:])] + card[1:]
            elif words and words[0][:1].upper() == "X":
                text = " ".join(line.lstrip("+") for line in card).split()
                master = [i for i, word in enumerate(text) if "=" not in word][-1]
                if text[master].upper() in variants:
                    text[master] = variants[text[master].upper()]
                    card = [" ".join(text)]
            out.append(card)
        return out

    def masters(key):
        for card in blocks[key]:
            words = card[0].split()
            if words and words[0][:1].upper() == "X":
                text = " ".join(line.lstrip("+") for line in card).split()
                yield [word for word in text if "=" not in word][-1].upper()

    # each placed cell whose tree holds renamed cells: its CDL tree calls them by those names
    result, copies = {}, 0
    macro_top = re.match(r"RM_IHPSG13_1P_\d+x\d+_c2_bm_bist$", top.name)
    for cell_index in ([top.cell_index()] if macro_top else []) + list(top.each_child_cell()):
        cell = layout.cell(cell_index)
        if cell.name.upper() not in blocks:
            continue
        size = re.match(r"RM_IHPSG13_1P_(\d+x\d+)_c2_bm_bist$", cell.name)
        variants = {}
        for below in cell.called_cells():
            name = layout.cell(below).name
            keys = [base(name).upper()] if "$" in name else []
            if size and base(name).startswith("RM_IHPSG13_1P_"):
                sized = f"RM_IHPSG13_{size.group(1)}_c2_1P_" + base(name)[len("RM_IHPSG13_1P_"):]
                if sized.upper() in blocks:
                    keys.append(sized.upper())
            for key in keys:
                if variants.get(key, name) != name:
                    sys.exit(f"layout_names: {cell.name} holds both {variants[key]} and {name}")
                variants[key] = name
        if not variants:
            continue
        pending, reached = [cell.name.upper()], set()
        while pending:
            key = pending.pop()
            if key in reached or key not in blocks:
                continue
            reached.add(key)
            name = variants.get(key, blocks[key][0][0].split()[1])
            block = rewritten(key, name, variants)
            if result.get(name.upper(), block) != block:
                sys.exit(f"layout_names: {name} is called from two macros with different cell names below it")
            if name.upper() not in result and name.upper() != key:
                copies += 1
            result[name.upper()] = block
            pending.extend(masters(key))

    with open(args.output, "w") as stream:
        stream.write(f"* generated by scripts/lvs/layout_names.py from {args.cdl}\n")
        for card in preamble:
            stream.write("\n".join(card) + "\n")
        for key in order:
            for card in result.pop(key, blocks[key]):
                stream.write("\n".join(card) + "\n")
        for key in sorted(result):
            for card in result[key]:
                stream.write("\n".join(card) + "\n")
    print(f"layout_names: {copies} subcircuits copied under the GDS's names, in {args.output}")


if __name__ == "__main__":
    main()
