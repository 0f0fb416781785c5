#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

CHAINS = 8

# cells that pass the scan path on, by master pattern: (input, output, inverting)
PASS_CELLS = [
    (re.compile(r"sg13g2_(buf|dlygate\w*)_\d+$"), "A", "X", False),
    (re.compile(r"sg13g2_inv_\d+$"), "A", "Y", True),
    (re.compile(r"sg13g2_dllr\w*_\d+$"), "D", "Q", False),
    (re.compile(r"sg13g2_mux2_\d+$"), "A1", "X", False),
]
SCAN_FLOP = re.compile(r"sg13g2_sdf\w*_\d+$")
FLOP_OUTPUTS = (("Q", False), ("Q_N", True))

STATEMENT = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*(\S+(?:\s*\[\d+\])?)\s*$", re.S)
SKIPPED = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "supply0", "supply1"}


class Netlist:
    def __init__(self, text):
        self.text = text
        self.masters = {}
        self.pins = {}
        self.spans = {}
        self.loads = {}
        self.alias = {}
        position = 0
        for statement in text.split(";"):
            start = position
            position += len(statement) + 1
            body = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", "", statement, flags=re.S)
            assign = ASSIGN.match(body)
            if assign:
                self.join(assign.group(1), assign.group(2))
                continue
            match = STATEMENT.match(body)
            if not match or match.group(1) in SKIPPED:
                continue
            master, name, connections = match.groups()
            self.masters[name] = master
            self.pins[name] = {pin: net.strip() for pin, net in PIN.findall(connections)}
            self.spans[name] = (start, position - 1)
        for name, pins in self.pins.items():
            for pin, net in pins.items():
                self.loads.setdefault(self.net(net), []).append((name, pin))

    def join(self, first, second):
        first = self.net(first)
        second = self.net(second)
        if first != second:
            self.alias[first] = second

    def net(self, name):
        name = re.sub(r"\s+", "", name)
        while name in self.alias:
            name = self.alias[name]
        return name

    def output_net(self, instance, pin):
        net = self.pins[instance].get(pin, "")
        return self.net(net) if net else ""

    def successors(self, net, inverted=False, seen=None):
        """Scan flops whose SCD the net reaches through pass cells, with the polarity."""
        seen = set() if seen is None else seen
        if not net or net in seen:
            return []
        seen.add(net)
        found = []
        for instance, pin in self.loads.get(net, []):
            master = self.masters[instance]
            if SCAN_FLOP.match(master) and pin == "SCD":
                found.append((instance, inverted))
                continue
            for pattern, in_pin, out_pin, inverting in PASS_CELLS:
                if pattern.match(master) and pin == in_pin:
                    found += self.successors(self.output_net(instance, out_pin), inverted ^ inverting, seen)
        return found

    def reaches_pad(self, net, pad, inverted=False, seen=None):
        """Polarity with which the net reaches the pad's c2p pin, or None."""
        seen = set() if seen is None else seen
        if not net or net in seen:
            return None
        seen.add(net)
        for instance, pin in self.loads.get(net, []):
            if instance == pad and pin == "c2p":
                return inverted
            master = self.masters[instance]
            for pattern, in_pin, out_pin, inverting in PASS_CELLS:
                if pattern.match(master) and pin == in_pin:
                    polarity = self.reaches_pad(self.output_net(instance, out_pin), pad, inverted ^ inverting, seen)
                    if polarity is not None:
                        return polarity
        return None

    def flop_successors(self, flop, inverted):
        found = []
        for pin, inverting in FLOP_OUTPUTS:
            found += self.successors(self.output_net(flop, pin), inverted ^ inverting)
        return found

    def trace(self, chain):
        """Flops of one chain in shift order and the polarity at its scan output."""
        start = f"u_pad_adc_data_{chain}"
        end = f"u_pad_dec_data_{chain}"
        if start not in self.pins or end not in self.pins:
            raise ValueError(f"pads of chain {chain} not found")
        flops = []
        steps = self.successors(self.output_net(start, "p2c"))
        inverted = False
        while steps:
            if len(steps) > 1:
                raise ValueError(f"chain {chain} forks after {len(flops)} flops")
            flop, inverted = steps[0]
            if flop in flops:
                raise ValueError(f"chain {chain} loops at {flop}")
            flops.append(flop)
            steps = self.flop_successors(flop, inverted)
        if not flops:
            return flops, False
        last = flops[-1]
        for pin, inverting in FLOP_OUTPUTS:
            polarity = self.reaches_pad(self.output_net(last, pin), end, inverted ^ inverting)
            if polarity is not None:
                return flops, polarity
        raise ValueError(f"chain {chain} ends at {last.lstrip(chr(92))}, which does not reach dec_data[{chain}]")

    def cut(self, flop):
        """Netlist text with the flop's SCD pin left unconnected."""
        start, end = self.spans[flop]
        statement = re.sub(r"\.SCD\s*\([^()]*\)", ".SCD()", self.text[start:end], count=1)
        return self.text[:start] + statement + self.text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("plusargs", help="file for the testbench's chain lengths")
    parser.add_argument("--cut", help="file for a copy with one scan connection cut")
    args = parser.parse_args()

    netlist = Netlist(Path(args.netlist).read_text())
    try:
        traced = [netlist.trace(chain) for chain in range(CHAINS)]
    except ValueError as error:
        print(error)
        return 1

    lengths = [len(flops) for flops, _ in traced]
    if not any(lengths):
        print("no scan chains")
        return 1
    if not all(lengths):
        print("no scan chain from adc_data[%s]" % ", ".join(str(chain) for chain in range(CHAINS) if not lengths[chain]))
        return 1
    scan_flops = sum(1 for master in netlist.masters.values() if SCAN_FLOP.match(master))
    print(f"{CHAINS} chains of {' '.join(str(length) for length in lengths)} flops")
    print(f"{scan_flops - sum(lengths)} scan flops on no chain")

    plusargs = []
    for chain, (flops, inverted) in enumerate(traced):
        plusargs += [f"+chain{chain}={len(flops)}", f"+inverted{chain}={int(inverted)}"]
    Path(args.plusargs).write_text("\n".join(plusargs) + "\n")

    # the middle flop of the middle chain loses its scan input
    if args.cut:
        chain = CHAINS // 2
        flops = traced[chain][0]
        flop = flops[len(flops) // 2]
        Path(args.cut).write_text(netlist.cut(flop))
        print(f"cut: scan input of {flop.lstrip(chr(92))}, flop {len(flops) // 2 + 1} of chain {chain}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
