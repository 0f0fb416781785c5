#!/usr/bin/env python3
import argparse
import hashlib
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
LATCH = re.compile(r"sg13g2_dll\w*_\d+$")
MACRO = re.compile(r"RM_IHPSG13_\w+$")
INPUT_PAD = "sg13g2_IOPadIn"
TIE = {"sg13g2_tiehi": "1", "sg13g2_tielo": "0"}
FLOP_OUTPUTS = (("Q", False), ("Q_N", True))

# tester cycle in ns, which starts 5 ns after the previous rising edge of clk with the inputs
# changing, strobes the outputs 10 ns before the next edge and leaves clk high between pulses
PERIOD_NS = 40
CLOCK_FALL_NS = 15
STROBE_NS = 25
CLOCK_RISE_NS = 35

STATEMENT = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*(\S+(?:\s*\[\d+\])?)\s*$", re.S)
SKIPPED = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "supply0", "supply1"}
MODEL_MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
MODEL_OUTPUT = re.compile(r"^\s*output\s+(?:wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+);", re.M)


def plain(instance):
    return instance.lstrip("\\")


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
        self.drivers = None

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

    def successors(self, net, inverted=False, seen=None, latches=()):
        """Scan flops whose SCD the net reaches through pass cells, with the polarity and the latches passed."""
        seen = set() if seen is None else seen
        if not net or net in seen:
            return []
        seen.add(net)
        found = []
        for instance, pin in self.loads.get(net, []):
            master = self.masters[instance]
            if SCAN_FLOP.match(master) and pin == "SCD":
                found.append((instance, inverted, latches))
                continue
            for pattern, in_pin, out_pin, inverting in PASS_CELLS:
                if pattern.match(master) and pin == in_pin:
                    passed = latches + (instance,) if LATCH.match(master) else latches
                    found += self.successors(self.output_net(instance, out_pin), inverted ^ inverting, seen, passed)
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
        """(flop, polarity, lock-up latches before it) from scan-in on, and the polarity at the scan output."""
        start = f"u_pad_adc_data_{chain}"
        end = f"u_pad_dec_data_{chain}"
        if start not in self.pins or end not in self.pins:
            raise ValueError(f"pads of chain {chain} not found")
        elements = []
        flops = set()
        steps = self.successors(self.output_net(start, "p2c"))
        inverted = False
        while steps:
            if len(steps) > 1:
                raise ValueError(f"chain {chain} forks after {len(elements)} flops")
            flop, inverted, latches = steps[0]
            if flop in flops:
                raise ValueError(f"chain {chain} loops at {plain(flop)}")
            flops.add(flop)
            elements.append((flop, inverted, latches))
            steps = self.flop_successors(flop, inverted)
        if not elements:
            return elements, False
        last = elements[-1][0]
        for pin, inverting in FLOP_OUTPUTS:
            polarity = self.reaches_pad(self.output_net(last, pin), end, inverted ^ inverting)
            if polarity is not None:
                return elements, polarity
        raise ValueError(f"chain {chain} ends at {plain(last)}, which does not reach dec_data[{chain}]")

    def cut(self, flop):
        """Netlist text with the flop's SCD pin left unconnected."""
        start, end = self.spans[flop]
        statement = re.sub(r"\.SCD\s*\([^()]*\)", ".SCD()", self.text[start:end], count=1)
        return self.text[:start] + statement + self.text[end:]

    def rewire(self, flop, pin, net):
        """Netlist text with the flop's pin moved to another net."""
        start, end = self.spans[flop]
        statement = re.sub(r"\." + pin + r"\s*\([^()]*\)", lambda _: f".{pin}({net} )", self.text[start:end], count=1)
        return self.text[:start] + statement + self.text[end:]

    # structure in test mode

    def index_drivers(self, outputs):
        """Driver (instance, pin) of every net, from the output pins of the cell models."""
        self.drivers = {}
        missing = sorted({master for master in self.masters.values() if master not in outputs})
        if missing:
            raise ValueError(f"no cell model for {', '.join(missing[:5])}")
        for name, pins in self.pins.items():
            for pin, connection in pins.items():
                if pin not in outputs[self.masters[name]]:
                    continue
                for net in split_bus(connection):
                    self.drivers[self.net(net)] = (name, pin)

    def pad_of(self, instance):
        return self.pins[instance].get("pad") if self.masters[instance] == INPUT_PAD else None

    def through(self, net, test_mode=True):
        """Source of a net through buffers, inverters and delay cells, and with test_mode also
        through the test muxes and clock gates, with its polarity."""
        inverted = False
        for _ in range(1000):
            driver = self.drivers.get(net)
            if not driver:
                return None, None, inverted
            instance, pin = driver
            master = self.masters[instance]
            pins = self.pins[instance]
            if re.match(r"sg13g2_(buf|dlygate\w*)_\d+$", master):
                net = self.net(pins["A"])
            elif re.match(r"sg13g2_inv_\d+$", master):
                net = self.net(pins["A"])
                inverted = not inverted
            elif test_mode and re.match(r"sg13g2_mux2_\d+$", master) and self.is_test_mode(pins["S"]):
                net = self.net(pins["A1"])
            elif test_mode and re.match(r"sg13g2_slgcp_\d+$", master) and self.is_test_mode(pins["SCE"]):
                net = self.net(pins["CLK"])
            elif re.match(r"sg13g2_mux2_\d+$", master) and self.tie_of(pins["S"]):
                net = self.net(pins["A1" if self.tie_of(pins["S"]) == "1" else "A0"])
            elif re.match(r"sg13g2_(nand2|nor2)_\d+$", master) and self.gate_input(master, pins):
                net = self.gate_input(master, pins)
                inverted = not inverted
            else:
                return instance, pin, inverted
        raise ValueError(f"loop of buffers at {net}")

    def tie_of(self, net):
        driver = self.drivers.get(self.net(net))
        return TIE.get(self.masters[driver[0]]) if driver else None

    def gate_input(self, master, pins):
        """The one input of a nand2 or nor2 that works as an inverter: both inputs joined, or
        the other one tied to the gate's passing level (spare gates wired as a delay line)."""
        first, second = self.net(pins["A"]), self.net(pins["B"])
        if first == second:
            return first
        passing = "1" if master.startswith("sg13g2_nand2") else "0"
        if self.tie_of(pins["B"]) == passing:
            return first
        if self.tie_of(pins["A"]) == passing:
            return second
        return None

    def is_test_mode(self, net):
        return self.through(self.net(net), False) == ("u_pad_test_mode", "p2c", False)

    def control(self, flop, pin):
        """Pad or tie that drives a flop's control pin in test mode, as 'pad', '!pad', '1', '0' or the cell."""
        source, source_pin, inverted = self.through(self.net(self.pins[flop].get(pin, "")))
        if source is None:
            return "undriven"
        master = self.masters[source]
        if master in TIE:
            return str(int(TIE[master]) ^ inverted)
        pad = self.pad_of(source)
        if pad:
            return ("!" if inverted else "") + pad
        return f"{plain(source)}/{source_pin}"

    def cone(self, net, memo):
        """Sources of a net's combinational cone: (input pins, macros, undriven nets)."""
        stack = [net]
        active = set()
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            driver = self.drivers.get(current)
            if driver is None:
                undriven = frozenset() if re.match(r"\d*'[bh]", current) else frozenset([current])
                memo[current] = (frozenset(), frozenset(), undriven)
                stack.pop()
                continue
            instance, _ = driver
            master = self.masters[instance]
            if SCAN_FLOP.match(master) or LATCH.match(master) or master in TIE:
                memo[current] = (frozenset(), frozenset(), frozenset())
            elif MACRO.match(master):
                memo[current] = (frozenset(), frozenset([plain(instance)]), frozenset())
            elif master == INPUT_PAD:
                memo[current] = (frozenset([self.pad_of(instance)]), frozenset(), frozenset())
            else:
                inputs = [self.net(connection) for pin, connection in self.pins[instance].items()
                          if pin not in self.outputs[master] and connection]
                pending = [source for source in inputs if source not in memo]
                if pending:
                    if active.intersection(pending):
                        raise ValueError(f"combinational loop through {current}")
                    active.add(current)
                    stack.extend(pending)
                    continue
                active.discard(current)
                memo[current] = tuple(frozenset().union(*(memo[source][part] for source in inputs)) for part in range(3))
            stack.pop()
        return memo[net]


def split_bus(connection):
    connection = connection.strip()
    if connection.startswith("{"):
        return [part.strip() for part in connection[1:-1].split(",") if part.strip()]
    return [connection] if connection else []


def read_outputs(models):
    outputs = {}
    for model in models:
        text = Path(model).read_text(errors="replace")
        starts = [(match.start(), match.group(1)) for match in MODEL_MODULE.finditer(text)]
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            names = set()
            for declaration in MODEL_OUTPUT.findall(text[start:end]):
                names.update(part.strip() for part in declaration.split(",") if part.strip())
            outputs.setdefault(name, set()).update(names)
    return outputs


def escaped(instance):
    return instance if re.match(r"^[A-Za-z_][\w$]*$", instance) else f"\\{instance} "


def analyse(netlist, traced, models):
    """Test-mode structure of every chain flop: its capture sources and control pins."""
    netlist.outputs = read_outputs(models)
    netlist.index_drivers(netlist.outputs)
    memo = {}
    report = {}
    chained = {flop for elements, _ in traced for flop, _, _ in elements}
    netlist.off_chain = [name for name, master in netlist.masters.items() if SCAN_FLOP.match(master) and name not in chained]
    netlist.off_chain_loaded = [name for name in netlist.off_chain
                                if any(netlist.loads.get(netlist.output_net(name, pin)) for pin, _ in FLOP_OUTPUTS)]
    for elements, _ in traced:
        for flop, _, _ in elements:
            pins, macros, undriven = netlist.cone(netlist.net(netlist.pins[flop].get("D", "")), memo)
            report[flop] = {
                "pins": pins,
                "macros": macros,
                "undriven": undriven,
                "clock": netlist.control(flop, "CLK"),
                "clear": netlist.control(flop, "RESET_B"),
                "enable": netlist.control(flop, "SCE"),
            }
    return report


def sync_first_stage(flop):
    return re.search(r"_sync\w*/stage1\b", plain(flop)) is not None


def write_chain_file(path, netlist_path, digest, traced, report):
    lines = [
        f"# generated by scripts/sim/scan_chains.py from {netlist_path} (sha256 {digest})",
        "# chain <index> <scan-in port> <scan-out port> <flops> <lock-up latches> <output polarity>",
        "# flop <chain> <position> <instance> <polarity> <capture>",
        "# lockup <chain> <instance>",
        "# Position 1 is next to the scan input. A polarity of 1 means the flop holds the complement",
        "# of the bit shifted in. Capture is 'macro' where the flop's D depends on an SRAM output in",
        "# the same cycle, which an ATPG tool must mask, and 'logic' elsewhere. A lock-up latch holds",
        "# no bit and stands between the flops on the lines around it.",
    ]
    for chain, (elements, inverted) in enumerate(traced):
        latches = sum(len(passed) for _, _, passed in elements)
        lines.append(f"chain {chain} adc_data[{chain}] dec_data[{chain}] {len(elements)} {latches} {int(inverted)}")
        for position, (flop, polarity, passed) in enumerate(elements, 1):
            for latch in passed:
                lines.append(f"lockup {chain} {plain(latch)}")
            capture = "macro" if report[flop]["macros"] else "logic"
            lines.append(f"flop {chain} {position} {plain(flop)} {int(polarity)} {capture}")
    Path(path).write_text("\n".join(lines) + "\n")


def read_chain_file(path):
    """Chains from a chain file: per chain its ports, length, output polarity and (flop, polarity, masked)."""
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain" and len(words) == 7:
            chains[int(words[1])] = {"in": words[2], "out": words[3], "length": int(words[4]),
                                     "inverted": int(words[6]), "flops": []}
        elif words[0] == "flop" and len(words) == 6 and int(words[1]) in chains and words[5] in ("macro", "logic"):
            if int(words[2]) != len(chains[int(words[1])]["flops"]) + 1:
                raise ValueError(f"{path} line {number}: flop {words[2]} out of order")
            chains[int(words[1])]["flops"].append((words[3], int(words[4]), words[5] == "macro"))
        elif words[0] == "lockup" and len(words) == 3:
            continue
        else:
            raise ValueError(f"{path} line {number}: not a chain file line")
    for chain, data in chains.items():
        if len(data["flops"]) != data["length"]:
            raise ValueError(f"{path}: chain {chain} lists {len(data['flops'])} flops, not {data['length']}")
    if sorted(chains) != list(range(CHAINS)):
        raise ValueError(f"{path}: chains {sorted(chains)} instead of 0 to {CHAINS - 1}")
    return chains


def write_bench(path, chains, source):
    """Testbench include with a hierarchical reference to every chain flop's pins."""
    longest = max(data["length"] for data in chains.values())
    lines = [
        f"// generated by scripts/sim/scan_chains.py from {source}",
        f"localparam real PERIOD_NS = {PERIOD_NS}.0;",
        f"localparam real CLOCK_FALL_NS = {CLOCK_FALL_NS}.0;",
        f"localparam real STROBE_NS = {STROBE_NS}.0;",
        f"localparam real CLOCK_RISE_NS = {CLOCK_RISE_NS}.0;",
        f"localparam int LONGEST = {longest};",
        "localparam int LENGTH [CHAINS] = '{" + ", ".join(str(chains[c]["length"]) for c in range(CHAINS)) + "};",
        "localparam bit OUT_INVERTED [CHAINS] = '{" + ", ".join(str(chains[c]["inverted"]) for c in range(CHAINS)) + "};",
        "wire [LONGEST-1:0] flop_d [CHAINS];",
        "wire [LONGEST-1:0] flop_q [CHAINS];",
        "wire [LONGEST-1:0] flop_clear [CHAINS];",
        "wire [LONGEST-1:0] flop_enable [CHAINS];",
        "wire [LONGEST-1:0] flop_inverted [CHAINS];",
        "wire [LONGEST-1:0] flop_macro [CHAINS];",
        "string flop_name [CHAINS][LONGEST];",
    ]
    for chain in range(CHAINS):
        flops = chains[chain]["flops"]
        polarity = "".join(str(polarity) for _, polarity, _ in reversed(flops))
        macro = "".join(str(int(macro)) for _, _, macro in reversed(flops))
        lines.append(f"assign flop_inverted[{chain}] = {longest}'b{polarity.rjust(longest, '0')};")
        lines.append(f"assign flop_macro[{chain}] = {longest}'b{macro.rjust(longest, '0')};")
        for index, (flop, _, _) in enumerate(flops):
            reference = f"dut.{escaped(flop)}"
            for array, pin in (("flop_d", "D"), ("flop_q", "Q"), ("flop_clear", "RESET_B"), ("flop_enable", "SCE")):
                lines.append(f"assign {array}[{chain}][{index}] = {reference}.{pin};")
    lines.append("initial begin")
    for chain in range(CHAINS):
        for index, (flop, _, _) in enumerate(chains[chain]["flops"]):
            lines.append(f'  flop_name[{chain}][{index}] = "{flop}";')
    lines.append("end")
    Path(path).write_text("\n".join(lines) + "\n")


def stil_name(name):
    return f'"{name}"'


def write_protocol(path, netlist_path, digest, traced):
    inputs = ["clk", "test_mode", "scan_en", "rst_n", "adc_clk", "spi_sclk", "spi_cs_n", "bist_start",
              "adc_valid", "spi_mosi"] + [f"adc_data[{bit}]" for bit in range(10)]
    outputs = ["dec_clk", "dec_valid", "dec_sof", "spi_miso", "irq", "bist_done", "bist_fail"] + \
        [f"dec_csi[{bit}]" for bit in range(2)] + [f"dec_data[{bit}]" for bit in range(10)]
    held = {"adc_clk": 0, "spi_sclk": 0, "spi_cs_n": 1, "bist_start": 0}
    scan_in = [f"adc_data[{chain}]" for chain in range(CHAINS)]
    scan_out = [f"dec_data[{chain}]" for chain in range(CHAINS)]
    free = ["adc_valid", "spi_mosi", "adc_data[8]", "adc_data[9]"]
    capture_inputs = free + scan_in
    side_outputs = [name for name in outputs if name not in scan_out]
    fixed = " ".join(f"{stil_name(name)}={value};" for name, value in held.items())

    def group(names):
        return "'" + " + ".join(stil_name(name) for name in names) + "'"

    lines = [
        "STIL 1.0;",
        "",
        "Header {",
        '  Title "pnie_chip scan test protocol";',
        f'  Source "{netlist_path}";',
        f"  Ann {{* generated by scripts/sim/scan_chains.py from the netlist with sha256 {digest} *}}",
        "}",
        "",
        "Signals {",
    ]
    lines += [f"  {stil_name(name)} In;" for name in inputs]
    lines += [f"  {stil_name(name)} Out;" for name in outputs]
    lines += [
        "}",
        "",
        "SignalGroups {",
        f'  "_pi" = {group(inputs)};',
        f'  "_po" = {group(outputs)};',
        f'  "_si" = {group(scan_in)} {{ ScanIn; }}',
        f'  "_so" = {group(scan_out)} {{ ScanOut; }}',
        f'  "free_inputs" = {group(free)};',
        f'  "capture_inputs" = {group(capture_inputs)};',
        f'  "side_outputs" = {group(side_outputs)};',
        "}",
        "",
        "ScanStructures {",
    ]
    for chain, (elements, inverted) in enumerate(traced):
        lines += [
            f'  ScanChain "chain{chain}" {{',
            f"    ScanLength {len(elements)};",
            f'    ScanIn "adc_data[{chain}]";',
            f'    ScanOut "dec_data[{chain}]";',
            f"    ScanInversion {int(inverted)};",
            '    ScanMasterClock "clk";',
            "    ScanCells",
        ]
        previous = False
        for flop, polarity, _ in elements:
            lines.append(f"      {'! ' if polarity != previous else ''}{stil_name(plain(flop))}")
            previous = polarity
        lines += ["    ;", "  }"]
    lines += [
        "}",
        "",
        "Timing {",
        '  WaveformTable "tester" {',
        f"    Period '{PERIOD_NS}ns';",
        "    Waveforms {",
        "      \"_pi\" { 01 { '0ns' D/U; } }",
        f"      \"clk\" {{ P {{ '0ns' U; '{CLOCK_FALL_NS}ns' D; '{CLOCK_RISE_NS}ns' U; }} }}",
        f"      \"_po\" {{ LHX {{ '0ns' X; '{STROBE_NS}ns' L/H/X; }} }}",
        "    }",
        "  }",
        "}",
        "",
        "Procedures {",
        '  "load_unload" {',
        '    W "tester";',
        f'    C {{ "clk"=1; "test_mode"=1; "scan_en"=1; "rst_n"=1; {fixed} "free_inputs"=0000; "side_outputs"=\\r{len(side_outputs)} X; }}',
        f'    Shift {{ V {{ "_si"=\\r{CHAINS} #; "_so"=\\r{CHAINS} #; "clk"=P; }} }}',
        "  }",
        '  "capture" {',
        '    W "tester";',
        f'    F {{ "test_mode"=1; "scan_en"=0; "rst_n"=1; {fixed} }}',
        f'    V {{ "capture_inputs"=\\r{len(capture_inputs)} #; "_po"=\\r{len(outputs)} #; "clk"=P; }}',
        "  }",
        "}",
        "",
        "MacroDefs {",
        '  "test_setup" {',
        '    W "tester";',
        f'    V {{ "clk"=0; "test_mode"=1; "scan_en"=0; "rst_n"=0; {fixed} "free_inputs"=0000; "_si"=\\r{CHAINS} 0; "_po"=\\r{len(outputs)} X; }}',
        '    V { "clk"=1; }',
        '    V { "rst_n"=1; }',
        "  }",
        "}",
    ]
    Path(path).write_text("\n".join(lines) + "\n")


def summarise(netlist, traced, report):
    """Counts by capture class and the control pins that are not the expected pads."""
    flops = [flop for elements, _ in traced for flop, _, _ in elements]
    lines = []
    loaded = netlist.off_chain_loaded
    lines.append(f"{len(netlist.off_chain)} scan flops on no chain, {len(loaded)} of them drive a load"
                 + (f", e.g. {plain(loaded[0])} UNEXPECTED" if loaded else ""))
    macro = [flop for flop in flops if report[flop]["macros"]]
    undriven = [flop for flop in flops if report[flop]["undriven"]]
    sync = [flop for flop in flops if sync_first_stage(flop)]
    lines.append(f"{len(flops)} chain flops, {len(macro)} capture an SRAM output, {len(undriven)} an undriven net, "
                 f"{len(sync)} are synchronizer first stages")
    if undriven:
        lines.append(f"undriven net {sorted(report[undriven[0]]['undriven'])[0]} reaches D of {plain(undriven[0])} UNEXPECTED")
    macros = {}
    for flop in macro:
        for name in report[flop]["macros"]:
            macros[name] = macros.get(name, 0) + 1
    for name in sorted(macros):
        lines.append(f"SRAM {name} feeds D of {macros[name]} flops")
    pins = {}
    for flop in flops:
        for pin in report[flop]["pins"]:
            pins.setdefault(pin, []).append(flop)
    for pin in sorted(pins):
        lines.append(f"input {pin} reaches D of {len(pins[pin])} flops, e.g. {plain(pins[pin][0])}")
    for name, expected in (("clock", "clk"), ("clear", "rst_n"), ("enable", "scan_en")):
        counts = {}
        for flop in flops:
            counts.setdefault(report[flop][name], []).append(flop)
        for source in sorted(counts):
            state = "" if source in (expected, "1") else " UNEXPECTED"
            lines.append(f"{name} from {source}: {len(counts[source])} flops, e.g. {plain(counts[source][0])}{state}")
    for flop in sync:
        lines.append(f"synchronizer first stage {plain(flop)}: D from {', '.join(sorted(report[flop]['pins'])) or 'flops and ties'}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?")
    parser.add_argument("plusargs", nargs="?", help="file for the testbench's chain lengths")
    parser.add_argument("--cut", help="file for a copy with one scan connection cut")
    parser.add_argument("--models", nargs="+", default=[], help="cell models, for the capture analysis")
    parser.add_argument("--chains", help="chain file to write")
    parser.add_argument("--protocol", help="STIL protocol to write")
    parser.add_argument("--structure", help="report of the capture sources and control pins")
    parser.add_argument("--rewire", help="file for a copy with one flop's clear on another flop's output")
    parser.add_argument("--bench", nargs=2, metavar=("CHAINS", "INCLUDE"),
                        help="testbench include from a chain file, instead of tracing a netlist")
    args = parser.parse_args()

    if args.bench:
        try:
            chains = read_chain_file(args.bench[0])
        except (ValueError, OSError) as error:
            print(error)
            return 1
        write_bench(args.bench[1], chains, args.bench[0])
        print(f"{sum(data['length'] for data in chains.values())} flops in {len(chains)} chains")
        return 0
    if not args.netlist or not args.plusargs:
        parser.error("a netlist and a plusargs file are needed")

    netlist_text = Path(args.netlist).read_text()
    netlist = Netlist(netlist_text)
    try:
        traced = [netlist.trace(chain) for chain in range(CHAINS)]
    except ValueError as error:
        print(error)
        return 1

    lengths = [len(elements) for elements, _ in traced]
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
    for chain, (elements, inverted) in enumerate(traced):
        plusargs += [f"+chain{chain}={len(elements)}", f"+inverted{chain}={int(inverted)}"]
    Path(args.plusargs).write_text("\n".join(plusargs) + "\n")

    if args.chains or args.protocol or args.structure:
        if not args.models:
            print("the capture analysis needs the cell models")
            return 1
        digest = hashlib.sha256(netlist_text.encode()).hexdigest()
        try:
            report = analyse(netlist, traced, args.models)
        except (ValueError, KeyError) as error:
            print(f"capture analysis: {error}")
            return 1
        latches = sum(len(passed) for elements, _ in traced for _, _, passed in elements)
        print(f"{latches} lock-up latches")
        if args.chains:
            write_chain_file(args.chains, args.netlist, digest, traced, report)
        if args.protocol:
            write_protocol(args.protocol, args.netlist, digest, traced)
        if args.structure:
            Path(args.structure).write_text("\n".join(summarise(netlist, traced, report)) + "\n")

    # the middle flop of chain 2 takes its clear from the flop before it
    if args.rewire:
        elements = traced[2][0]
        flop = elements[len(elements) // 2][0]
        source = elements[len(elements) // 2 - 1][0]
        Path(args.rewire).write_text(netlist.rewire(flop, "RESET_B", netlist.pins[source]["Q"]))
        print(f"rewired: clear of {plain(flop)} from {plain(source)}/Q")

    # the middle flop of the middle chain loses its scan input
    if args.cut:
        chain = CHAINS // 2
        elements = traced[chain][0]
        flop = elements[len(elements) // 2][0]
        Path(args.cut).write_text(netlist.cut(flop))
        print(f"cut: scan input of {plain(flop)}, flop {len(elements) // 2 + 1} of chain {chain}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
