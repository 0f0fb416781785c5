#!/usr/bin/env python3
"""Schematic netlist for the kit's LVS deck: the hand-off CDL joined to the kit's CDL views of
the standard cells, pads and SRAM macros.

Only the CDL views fit the hand-off CDL, which is written against them: the kit's SPICE
netlist of the pads has another pin order, and its X cards for transistors name no
subcircuit, so the deck's reader makes empty subcircuits of them that the comparison
flattens away with the devices. Every call must therefore resolve to a subcircuit here.
Every subcircuit is kept at its first definition, because the macros' CDL files each define
the same shared cells."""
import argparse
import fnmatch
import re
import sys

TAP_MODELS = {"ptap1", "ntap1"}
POLY_RESISTORS = {"res_rppd": "rppd", "res_rsil": "rsil", "res_rhigh": "rhigh"}

# metal net breakers of the SRAM macros, by subcircuit and card. The CDL calls every one
# lvsres with no layer, while the deck extracts res_metal1 to res_metal7 from the MetalN
# resistor marker (datatype 29), so each layer is taken from the macro GDS's lvsres_db_* cells.
NET_BREAKERS = {
    "RSC_IHPSG13_CDLYX1_DUMMY": {"R0": "res_metal1"},
    "RSC_IHPSG13_MET2RES": {"R0": "res_metal2"},
    "RSC_IHPSG13_MET3RES": {"R0": "res_metal3"},
    "RM_IHPSG13_*_1P_BITKIT_CELL": {"R0": "res_metal2", "R1": "res_metal2", "R2": "res_metal3"},
}


def cards(path):
    with open(path, errors="replace") as stream:
        lines = stream.read().splitlines()
    card = []
    for line in lines:
        if line.startswith("+") and card:
            card.append(line)
            continue
        if card:
            yield card
        card = [line]
    if card:
        yield card


def fields(card):
    text = " ".join([card[0]] + [line[1:] for line in card[1:]])
    return text.replace(" / ", " ").split()


def net_breaker(subcircuit, name):
    for pattern, models in NET_BREAKERS.items():
        if fnmatch.fnmatchcase(subcircuit, pattern):
            return models.get(name.upper())
    return None


def rewrite(card, counts, subcircuit, unmapped):
    text = fields(card)
    if not text:
        return card
    name = text[0]

    # global nets: a CDL directive hidden in a comment, which the SPICE reader skips
    if name.upper() == "*.GLOBAL":
        counts["global"] = counts.get("global", 0) + 1
        return [" ".join([".GLOBAL"] + text[1:])]

    # poly resistors: the reader strips $[...] but knows the bare model names only
    if name[:1].upper() == "R":
        for tag, model in POLY_RESISTORS.items():
            if any(f"$[{tag}]" in line for line in card):
                counts["poly resistor"] = counts.get("poly resistor", 0) + 1
                return [line.replace(f"$[{tag}]", model) for line in card]
        if len(text) > 3 and text[3].lower() == "lvsres":
            model = net_breaker(subcircuit, name)
            if model is None:
                unmapped.setdefault(subcircuit, []).append(name)
                return card
            counts["net breaker"] = counts.get("net breaker", 0) + 1
            return [" ".join(text[:3] + [model] + text[4:])]
        return card

    # taps: written as subcircuit calls in the kit's I/O CDL, extracted as devices
    if name[:1].upper() == "X":
        params = [item for item in text if "=" in item]
        positional = [item for item in text[1:] if "=" not in item]
        model = positional[-1] if positional else ""
        if model.lower() in TAP_MODELS:
            counts["tap"] = counts.get("tap", 0) + 1
            return [" ".join(["R" + name[1:]] + positional + params)]
    return card


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="pnie_chip", help="subcircuit that must be among the inputs")
    parser.add_argument("output")
    parser.add_argument("inputs", nargs="+")
    args = parser.parse_args()
    output, inputs = args.output, args.inputs

    seen, defined_ports, lines, counts = set(), {}, [], {}
    calls, unmapped = [], {}
    for path in inputs:
        keep = True
        subcircuit = ""
        for card in cards(path):
            head = card[0]
            if re.match(r"\s*\.INCLUDE\b", head, re.I):
                raise SystemExit(f"kit_lvs_netlist: {path} includes another file; give it on the command line")
            found = re.match(r"\s*\.SUBCKT\s+(\S+)", head, re.I)
            if found:
                subcircuit = found.group(1).upper()
                keep = subcircuit not in seen
                seen.add(subcircuit)
                if keep:
                    defined_ports[subcircuit] = len(fields(card)) - 2
            if keep:
                card = rewrite(card, counts, subcircuit, unmapped)
                if card[0][:1].upper() == "X":
                    calls.append((path, subcircuit, fields(card)))
                lines.extend(card)
            if re.match(r"\s*\.ENDS\b", head, re.I):
                keep = True
    if args.top.upper() not in seen:
        raise SystemExit(f"kit_lvs_netlist: no subcircuit {args.top} among the inputs")

    # every call must name a subcircuit of the joined netlist, with its pin count
    faults, masters = {}, {}
    for path, parent, call in calls:
        positional = [item for item in call[1:] if "=" not in item]
        master = positional[-1].upper() if positional else ""
        masters.setdefault(parent, set()).add(master)
        if master not in defined_ports:
            faults.setdefault(f"{path}: no subcircuit {master.lower()}", call[0])
        elif len(positional) - 1 != defined_ports[master]:
            faults.setdefault(f"{path}: {master.lower()} called with {len(positional) - 1} pins, defined with "
                              f"{defined_ports[master]}", call[0])
    if faults:
        for fault, example in sorted(faults.items()):
            print(f"kit_lvs_netlist: {fault} (first at {example})", file=sys.stderr)
        raise SystemExit(f"kit_lvs_netlist: {len(faults)} kinds of unresolved calls")

    # an lvsres card left as it is can match no extracted device, so none may be below the top
    reached, pending = set(), [args.top.upper()]
    while pending:
        subcircuit = pending.pop()
        if subcircuit not in reached:
            reached.add(subcircuit)
            pending.extend(masters.get(subcircuit, ()))
    left = sorted(subcircuit for subcircuit in unmapped if subcircuit in reached)
    if left:
        for subcircuit in left:
            print(f"kit_lvs_netlist: lvsres {', '.join(unmapped[subcircuit])} in {subcircuit.lower()} has no metal layer",
                  file=sys.stderr)
        raise SystemExit(f"kit_lvs_netlist: {len(left)} subcircuits below {args.top} with unmapped lvsres cards")

    with open(output, "w") as stream:
        stream.write(f"* generated by scripts/kit_lvs_netlist.py from {len(inputs)} netlists\n")
        stream.write("\n".join(lines) + "\n")
    rewritten = ", ".join(f"{count} {kind} cards" for kind, count in sorted(counts.items())) or "no cards"
    print(f"kit_lvs_netlist: {len(seen)} subcircuits, {len(calls)} calls, {rewritten} rewritten, in {output}")


if __name__ == "__main__":
    main()
