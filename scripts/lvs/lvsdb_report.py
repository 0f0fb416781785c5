#!/usr/bin/env python3
"""Circuit pairs, counts and the unmatched objects of a KLayout LVS database (.lvsdb)."""
import os
import sys

import klayout.db as db


def count(circuit):
    if circuit is None:
        return "-"
    devices = sum(1 for _ in circuit.each_device())
    nets = sum(1 for _ in circuit.each_net())
    subcircuits = sum(1 for _ in circuit.each_subcircuit())
    return f"{devices} devices, {nets} nets, {subcircuits} subcircuits, {circuit.pin_count()} pins"


def connections(net):
    """Pins, subcircuit pins and device terminals on a net, or '-' without a net."""
    if net is None:
        return "-"
    return str(net.pin_count() + net.subcircuit_pin_count() + net.terminal_count())


def name(item):
    if item is None:
        return "(none)"
    return item.expanded_name() if hasattr(item, "expanded_name") else item.name


KEEP = []


def main(path, limit=40):
    limit = int(limit)
    lvs = db.LayoutVsSchematic()
    lvs.read(path)
    KEEP.append(lvs)
    layout_netlist, reference, xref = lvs.netlist(), lvs.reference, lvs.xref()
    if reference is None or xref is None:
        raise SystemExit(f"lvsdb_report: {path} holds no comparison")

    failed = 0
    top = next(layout_netlist.each_circuit_top_down(), None)
    top_status = "not paired"
    for pair in xref.each_circuit_pair():
        status = str(pair.status()).split(".")[-1]
        first, second = pair.first(), pair.second()
        if top is not None and first is not None and first.name == top.name:
            top_status = status
        print(f"circuit {name(first)} / {name(second)}: {status}")
        if status in ("Match", "MatchWithWarning"):
            continue
        failed += 1
        print(f"  layout    {count(first)}")
        print(f"  reference {count(second)}")
        shown = 0
        KEEP.append(pair)
        for kind, items in (("net", xref.each_net_pair(pair)), ("device", xref.each_device_pair(pair)),
                            ("subcircuit", xref.each_subcircuit_pair(pair)), ("pin", xref.each_pin_pair(pair))):
            for item in items:
                KEEP.append(item)
                item_status = str(item.status()).split(".")[-1]
                if item_status == "Match":
                    continue
                if shown < limit:
                    line = f"  {kind} {name(item.first())} / {name(item.second())}: {item_status}"
                    if kind == "net":
                        line += f" ({connections(item.first())} / {connections(item.second())} connections)"
                    print(line)
                shown += 1
        if shown > limit:
            print(f"  ... {shown - limit} more")

    if top is None:
        print("no layout circuit")
        failed += 1
    else:
        print(f"top {name(top)}: {top_status}; layout {count(top)}")
    print(f"{failed} circuit pairs not matched")
    return 1 if failed else 0


if __name__ == "__main__":
    # the klayout module can abort in its destructors at exit, so leave without them
    sys.stdout.flush()
    os._exit(main(*sys.argv[1:]))
