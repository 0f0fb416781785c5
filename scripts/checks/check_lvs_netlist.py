#!/usr/bin/env python3
import argparse
import os
import re
import tomllib
from collections import defaultdict

from layout import CheckError, plain, read_def, read_lef, read_text, run

parser = argparse.ArgumentParser(description="hand-off LVS netlists against the layout database")
parser.add_argument("def_file")
parser.add_argument("--config", help="sign-off configuration whose files.def the DEF must be")
parser.add_argument("--verilog", required=True)
parser.add_argument("--cdl", required=True)
parser.add_argument("--cdl-masters", nargs="+", required=True)
parser.add_argument("--lef", nargs="+", required=True)
arguments = parser.parse_args()

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bodhBODH][0-9a-fA-FxzXZ_]+|\d+|\S")
DIRECTIONS = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}
LISTED = 8


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.instances = {}
        self.connections = {}
        self.parents = {}

    def join(self, first, second):
        first, second = self.root(first), self.root(second)
        if first != second:
            self.parents[first] = second

    def root(self, net):
        while net in self.parents:
            net = self.parents[net]
        return net

    def terminals(self):
        nets = {(instance, pin): self.root(net) for (instance, pin), net in self.connections.items()}
        for port in self.ports:
            nets[("PIN", port)] = self.root(port)
        return nets


def bus_pins(master, pin, width, where):
    if master is None or pin in master.pins:
        if width != 1:
            raise CheckError(f"{where}: {width} bits on the single pin {pin}")
        return [pin]
    indices = sorted((int(name[len(pin) + 1:-1]) for name in master.pins
                      if name.startswith(pin + "[") and name[len(pin) + 1:-1].isdigit()), reverse=True)
    if len(indices) != width:
        raise CheckError(f"{where}: {width} bits on pin {pin}, which has {len(indices)} in the LEF")
    return [f"{pin}[{index}]" for index in indices]


def read_verilog(path, masters):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", read_text(path), flags=re.S)
    tokens = TOKEN.findall(text)
    netlist = Netlist(path)
    ranges = {}
    position = 0

    def name(token):
        return token[1:] if token.startswith("\\") else token

    def expect(token):
        nonlocal position
        if tokens[position] != token:
            raise CheckError(f"{path}: '{token}' expected, found '{tokens[position]}'")
        position += 1

    def number():
        nonlocal position
        position += 1
        return int(tokens[position - 1])

    def bits():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "{":
            joined = bits()
            while tokens[position] == ",":
                position += 1
                joined += bits()
            expect("}")
            return joined
        if "'" in token:
            raise CheckError(f"{path}: a pin is tied to the constant {token}, which the layout cannot hold")
        net = name(token)
        if tokens[position] == "[":
            position += 1
            high = number()
            low = high
            if tokens[position] == ":":
                position += 1
                low = number()
            expect("]")
        elif net in ranges:
            high, low = ranges[net]
        else:
            return [net]
        step = -1 if high >= low else 1
        return [f"{net}[{index}]" for index in range(high, low + step, step)]

    def declared():
        nonlocal position
        span = None
        if tokens[position] == "[":
            position += 1
            high = number()
            expect(":")
            span = (high, number())
            expect("]")
        names = [name(tokens[position])]
        position += 1
        while tokens[position] == ",":
            names.append(name(tokens[position + 1]))
            position += 2
        expect(";")
        for net in names:
            if span:
                ranges[net] = span
        return names, span

    modules = 0
    while position < len(tokens):
        keyword = tokens[position]
        position += 1
        if keyword == "module":
            modules += 1
            if modules > 1:
                raise CheckError(f"{path} holds more than one module")
            while tokens[position] != ";":
                position += 1
            position += 1
        elif keyword == "endmodule":
            continue
        elif keyword in DIRECTIONS:
            names, span = declared()
            for port in names:
                if span:
                    high, low = span
                    step = -1 if high >= low else 1
                    for index in range(high, low + step, step):
                        netlist.ports[f"{port}[{index}]"] = DIRECTIONS[keyword]
                else:
                    netlist.ports[port] = DIRECTIONS[keyword]
        elif keyword == "wire":
            declared()
        elif keyword == "assign":
            left = bits()
            expect("=")
            right = bits()
            expect(";")
            if len(left) != len(right):
                raise CheckError(f"{path}: an assign joins {len(left)} bits to {len(right)}")
            for first, second in zip(left, right):
                netlist.join(first, second)
        else:
            master_name = name(keyword)
            instance = name(tokens[position])
            position += 1
            expect("(")
            if instance in netlist.instances:
                raise CheckError(f"{path}: instance {instance} is declared twice")
            netlist.instances[instance] = master_name
            master = masters.get(master_name)
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                expect(".")
                pin = name(tokens[position])
                position += 1
                expect("(")
                connected = [] if tokens[position] == ")" else bits()
                expect(")")
                if connected:
                    where = f"{path}: {instance}"
                    for pin_bit, net in zip(bus_pins(master, pin, len(connected), where), connected):
                        netlist.connections[(instance, pin_bit)] = net
            expect(")")
            expect(";")
    if modules != 1:
        raise CheckError(f"{path} holds no module")
    return netlist


def subcircuits(text):
    lines = []
    for line in text.splitlines():
        if line.startswith("+") and lines:
            lines[-1] += " " + line[1:]
        elif line.strip() and not line.startswith("*"):
            lines.append(line)
    return [line.split() for line in lines]


def bus_name(name):
    return re.sub(r"<(\d+)>", r"[\1]", plain(name))


def read_cdl(path, master_paths):
    pin_orders = {}
    for master_path in master_paths:
        for words in subcircuits(read_text(master_path)):
            if words[0].upper() == ".SUBCKT":
                pin_orders[words[1]] = [bus_name(pin) for pin in words[2:] if "=" not in pin]

    netlist = Netlist(path)
    tops = 0
    for words in subcircuits(read_text(path)):
        if words[0].upper() == ".SUBCKT":
            tops += 1
            if tops > 1:
                raise CheckError(f"{path} holds more than one subcircuit")
            for port in words[2:]:
                netlist.ports[plain(port)] = None
        elif words[0][0] in "Xx":
            instance = plain(words[0][1:])
            master = words[-1]
            nets = [plain(net) for net in words[1:-1]]
            if master not in pin_orders:
                raise CheckError(f"{path}: {instance} is a {master}, which no master netlist defines")
            if len(nets) != len(pin_orders[master]):
                raise CheckError(f"{path}: {instance} has {len(nets)} nets, its {master} has "
                                 f"{len(pin_orders[master])} pins")
            if instance in netlist.instances:
                raise CheckError(f"{path}: instance {instance} is declared twice")
            netlist.instances[instance] = master
            for pin, net in zip(pin_orders[master], nets):
                netlist.connections[(instance, pin)] = net
        elif words[0].upper() != ".ENDS":
            raise CheckError(f"{path}: cannot parse '{' '.join(words[:4])}'")
    if tops != 1:
        raise CheckError(f"{path} holds no subcircuit")
    return netlist


def layout_terminals(design):
    # A supply terminal "( * VDD )" stands for that pin of every instance that has one.
    nets = {}
    misses = []
    for net, terminals in design.nets.items():
        for instance, pin in terminals:
            if instance == "*":
                found = [(name, pin) for name, component in design.components.items()
                         if pin in component.master.pins]
            else:
                found = [(instance, pin)]
            for terminal in found:
                if nets.setdefault(terminal, net) != net:
                    misses.append(f"the DEF puts {'/'.join(terminal)} on {nets[terminal]} and {net}")
    return nets, misses


def counted(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


def listed(items):
    items = sorted(items)
    more = f" and {len(items) - LISTED} more" if len(items) > LISTED else ""
    return ", ".join(items[:LISTED]) + more


def compare(netlist, design, layout_nets):
    misses = []

    # instances and masters
    masters = {name: component.master.name for name, component in design.components.items()}
    missing = set(masters) - set(netlist.instances)
    extra = set(netlist.instances) - set(masters)
    changed = [f"{name} ({netlist.instances[name]}, the DEF has {masters[name]})"
               for name in set(masters) & set(netlist.instances) if masters[name] != netlist.instances[name]]
    if missing:
        misses.append(f"{counted(len(missing), 'instance')} of the DEF missing: {listed(missing)}")
    if extra:
        misses.append(f"{counted(len(extra), 'instance')} not in the DEF: {listed(extra)}")
    if changed:
        misses.append(f"{counted(len(changed), 'instance')} with another master: {listed(changed)}")

    # ports
    ports = set(netlist.ports)
    if ports != set(design.ports):
        misses.append(f"ports differ: {listed(ports ^ set(design.ports))}")
    # The DEF gives its supply ports as inputs and the netlist as inouts, so only signal
    # ports are held to their direction.
    turned = [f"{port} ({direction.lower()}, the DEF has {design.ports[port].lower()})"
              for port, direction in netlist.ports.items()
              if direction and design.ports.get(port) and port not in design.supplies
              and direction != design.ports[port]]
    if turned:
        misses.append(f"{counted(len(turned), 'port')} with another direction: {listed(turned)}")

    # connectivity, as groups of instance pins and ports
    netlist_nets = netlist.terminals()
    groups = defaultdict(set)
    for terminal, net in netlist_nets.items():
        groups[net].add(terminal)
    layout_groups = defaultdict(set)
    for terminal, net in layout_nets.items():
        layout_groups[net].add(terminal)

    # A net that reaches one pin alone stands for a pin left open, on either side.
    split = []
    merged = []
    for net, terminals in layout_groups.items():
        images = {netlist_nets.get(terminal) for terminal in terminals}
        if len(terminals) == 1 and images == {None}:
            continue
        if len(images) != 1 or None in images:
            loose = sorted(terminal for terminal in terminals if netlist_nets.get(terminal) is None)
            example = f"{'/'.join(loose[0])} is on no net" if loose else f"{len(images)} nets"
            split.append(f"{net} ({example})")
        elif len(groups[images.pop()]) != len(terminals):
            merged.append(net)
    unplaced = [f"{'/'.join(terminal)} on {net}" for terminal, net in netlist_nets.items()
                if terminal not in layout_nets and terminal[0] in masters and len(groups[net]) > 1]
    if split:
        misses.append(f"{counted(len(split), 'net')} of the DEF split or cut in the netlist: {listed(split)}")
    if merged:
        misses.append(f"{counted(len(merged), 'net')} of the DEF joined to other pins in the netlist: "
                      f"{listed(merged)}")
    if unplaced:
        misses.append(f"{counted(len(unplaced), 'pin')} connected in the netlist and on no net of the DEF: "
                      f"{listed(unplaced)}")
    return misses, len(groups)


def check():
    misses = []
    if arguments.config:
        try:
            files = tomllib.loads(read_text(arguments.config)).get("files", {})
        except tomllib.TOMLDecodeError as error:
            raise CheckError(f"cannot parse {arguments.config}: {error}")
        if "odb" in files:
            misses.append(f"the sign-off reads the database {files['odb']}, and this check reads only a DEF")
        if os.path.normpath(files.get("def", "")) != os.path.normpath(arguments.def_file):
            misses.append(f"the sign-off compares the layout with {files.get('def')}, not {arguments.def_file}")

    masters, sites = read_lef(arguments.lef)
    design = read_def(arguments.def_file, masters, sites, with_nets=True)
    layout_nets, layout_misses = layout_terminals(design)
    misses += layout_misses
    print(f"{arguments.def_file}: {len(design.components)} instances, {len(set(layout_nets.values()))} nets, "
          f"{len(design.ports)} ports")

    for netlist in (read_verilog(arguments.verilog, masters), read_cdl(arguments.cdl, arguments.cdl_masters)):
        found, nets = compare(netlist, design, layout_nets)
        print(f"{netlist.path}: {len(netlist.instances)} instances, {nets} nets, {len(netlist.ports)} ports, "
              f"{len(found)} differences")
        misses += [f"{netlist.path}: {miss}" for miss in found]

    if misses:
        for miss in misses:
            print(f"miss: {miss}")
        more = f" (and {len(misses) - 1} more)" if len(misses) > 1 else ""
        raise CheckError(misses[0] + more)
    print("PASS check_lvs_netlist")


run("check_lvs_netlist", check)
