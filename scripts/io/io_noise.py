#!/usr/bin/env python3
"""Simultaneous switching of the decoder bus on the I/O supplies, in ngspice."""

import argparse
import hashlib
import os
import re
import subprocess
import sys
import time

DIE_EDGE_TO_CELL = 140.0
CELL_WIDTH = 80.0
HALF_PERIOD = 17.094
SETUP_BUDGET = 8.5
HOLD_BUDGET = 0.0
SETUP_UNCERTAINTY = 0.26
HOLD_UNCERTAINTY = 0.05
EARLY_DERATE = 0.95
LATE_DERATE = 1.05
LOAD_PF = 10.0
FPGA_VIL = 0.8
FPGA_VIH = 2.0

CORNERS = {
    "slow": {"mos": "mos_ss", "res": "res_wcs", "temp": 125, "vdd": 1.08, "iovdd": 3.0},
    "typ": {"mos": "mos_tt", "res": "res_typ", "temp": 25, "vdd": 1.20, "iovdd": 3.3},
    "fast": {"mos": "mos_ff", "res": "res_bcs", "temp": -40, "vdd": 1.32, "iovdd": 3.6},
}

DATA_PINS = ["dec_csi[0]", "dec_csi[1]"] + [f"dec_data[{bit}]" for bit in range(10)]
QUIET_HIGH = "dec_valid"
QUIET_LOW = "dec_sof"
OUTPUTS = ["dec_clk"] + DATA_PINS + [QUIET_HIGH, QUIET_LOW]
QUIET_INPUTS = {"adc_clk": 0, "adc_data[4]": 1}
VICTIM_PATTERNS = ("hold_rise", "hold_fall", "lone_rise", "lone_fall")
FIRST_VICTIM = "dec_csi[0]"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def node(port):
    return re.sub(r"\W", "_", port).strip("_")


def instance(port):
    return "u_pad_" + node(port)


# ring resistance from the pad cells' rails

def sheet_resistances(tech_lef):
    resistance = {}
    layer = None
    for line in open(tech_lef):
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif words[:2] == ["RESISTANCE", "RPERSQ"] and layer:
            resistance[layer] = float(words[2])
        elif words[:1] == ["END"] and len(words) == 2 and words[1] == layer:
            layer = None
    return resistance


def rail_rectangles(io_lef, macro):
    rails = {}
    inside = pin = layer = None
    for line in open(io_lef):
        words = line.split()
        if words[:2] == ["MACRO", macro]:
            inside = True
        elif inside and words[:2] == ["END", macro]:
            break
        elif inside and words[:1] == ["PIN"]:
            pin = words[1]
        elif inside and pin and words[:2] == ["END", pin]:
            pin = None
        elif inside and words[:1] == ["OBS"]:
            pin = None
        elif inside and words[:1] == ["LAYER"]:
            layer = words[1]
        elif inside and pin and words[:1] == ["RECT"]:
            x0, y0, x1, y1 = map(float, words[1:5])
            rails.setdefault(pin, []).append((layer, x0, y0, x1, y1))
    if not rails:
        sys.exit(f"io_noise: no macro {macro} in {io_lef}")
    return rails


def ring_model(tech_lef, io_lef):
    sheet = sheet_resistances(tech_lef)
    ring = {}
    for pin, rectangles in rail_rectangles(io_lef, "sg13g2_Filler2000").items():
        conductance = 0.0
        weighted = 0.0
        for layer, x0, y0, x1, y1 in rectangles:
            if "Via" in layer:
                continue
            if layer not in sheet:
                sys.exit(f"io_noise: no sheet resistance for {layer} in {tech_lef}")
            conductance += (y1 - y0) / sheet[layer]
            weighted += (y1 - y0) / sheet[layer] * (y0 + y1) / 2
        ring[pin] = {"ohm_per_um": 1.0 / conductance, "depth": weighted / conductance}
    for pin in ("vdd", "vss", "iovdd", "iovss"):
        if pin not in ring:
            sys.exit(f"io_noise: the filler has no {pin} rail")
    return ring


# pad positions along the ring

def pad_cells(def_path):
    cells = {}
    die = None
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(sg13g2_IOPad\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(def_path) as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[2] / units
            elif "sg13g2_IOPad" in line:
                match = pattern.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    cells[name] = (master, float(x) / units, float(y) / units, orient)
            elif line.startswith("END COMPONENTS"):
                break
    if die is None or not cells:
        sys.exit(f"io_noise: no die area or pad cells in {def_path}")
    return die, cells


def perimeter(die, x, y, orient, depth):
    # counter-clockwise from the south-west corner, on the rail at this depth
    inset = DIE_EDGE_TO_CELL + depth
    side = die - 2 * inset
    centre = CELL_WIDTH / 2
    if orient == "N":
        return x + centre - inset
    if orient == "W":
        return side + (y + centre - inset)
    if orient == "FS":
        return 2 * side + (die - inset - (x + centre))
    if orient == "FW":
        return 3 * side + (die - inset - (y + centre))
    sys.exit(f"io_noise: pad orientation {orient} is not handled")


# core-side arrivals from the timer

def read_arrivals(path):
    rows = {}
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        for line in file:
            fields = dict(zip(header, line.rstrip("\n").split("\t")))
            key = (fields["port"], fields["check"], fields["launch"], fields["direction"])
            rows[key] = {name: float(fields[name]) for name in header[4:]}
    for port in OUTPUTS:
        for check in ("min", "max"):
            for edge in ("rise", "fall"):
                directions = [edge] if port == "dec_clk" else ["rise", "fall"]
                for direction in directions:
                    if (port, check, edge, direction) not in rows:
                        sys.exit(f"io_noise: {path} has no row {port} {check} {edge} {direction}")
    return rows


def c2p_time(rows, port, check, edge, direction, shifts=None):
    row = rows[(port, check, edge, direction)]
    arrival = row["data_c2p_ns"] + (shifts or {}).get(port, 0.0)
    if edge == "fall" and port != "dec_clk":
        arrival -= HALF_PERIOD
    return arrival, row["data_c2p_slew_ns"]


# patterns

def pattern_list(names, victims):
    patterns = []
    for name in names:
        if name in VICTIM_PATTERNS:
            for victim in victims:
                label = f"{name}_{node(victim)}"
                # The lone decks of dec_csi[0] keep their bare names, which the run
                # records quote.
                if name.startswith("lone") and victim == FIRST_VICTIM:
                    label = name
                patterns.append((label, name, victim))
        else:
            patterns.append((name, name, None))
    return patterns


def transitions(kind, victim):
    """Return the edge of dec_clk and each output's state at edge A."""
    edge = "fall" if kind.endswith("fall") else "rise"
    same = "r" if edge == "rise" else "f"
    other = "f" if edge == "rise" else "r"
    states = {"dec_clk": same}
    for port in DATA_PINS:
        states[port] = same
    states[QUIET_HIGH] = "1"
    states[QUIET_LOW] = "0"
    if kind in ("hold_rise", "hold_fall"):
        states[victim] = other
    elif kind in ("lone_rise", "lone_fall"):
        for port in DATA_PINS:
            states[port] = "1" if edge == "fall" else "0"
        states[victim] = other
    elif kind in ("all_rise", "all_fall", "setup_rise", "setup_fall"):
        states[QUIET_HIGH] = same
        states[QUIET_LOW] = same
    else:
        sys.exit(f"io_noise: unknown pattern {kind}")
    return edge, states


# deck

def pwl(start_level, end_level, t50, ramp, later=None):
    points = [(0.0, start_level), (t50 - ramp / 2, start_level), (t50 + ramp / 2, end_level)]
    if later:
        t50_b, ramp_b = later
        points += [(t50_b - ramp_b / 2, end_level), (t50_b + ramp_b / 2, start_level)]
    return "pwl(" + " ".join(f"{t:.4f}n {v:.4f}" for t, v in points) + ")"


def build_deck(args, corner, kind, victim, rows, ring, die, cells, diode_lib):
    setting = CORNERS[corner]
    vdd = setting["vdd"]
    iovdd = setting["iovdd"]
    start = 1.0
    edge, states = transitions(kind, victim)
    setup = kind.startswith("setup")
    check = "max" if setup else "min"
    other_edge = "fall" if edge == "rise" else "rise"
    stop = start + (HALF_PERIOD if setup else 0.0) + 14.0

    modeled = {}
    for port in OUTPUTS + list(QUIET_INPUTS):
        name = instance(port)
        if name not in cells:
            sys.exit(f"io_noise: {name} is not in the DEF")
        modeled[name] = port
    supplies = [name for name, cell in cells.items()
                if cell[0] in ("sg13g2_IOPadIOVdd", "sg13g2_IOPadIOVss", "sg13g2_IOPadVdd", "sg13g2_IOPadVss")]
    counts = {master: sum(1 for cell in cells.values() if cell[0] == master)
              for master in ("sg13g2_IOPadIOVdd", "sg13g2_IOPadIOVss", "sg13g2_IOPadVdd", "sg13g2_IOPadVss")}
    if counts != {"sg13g2_IOPadIOVdd": 4, "sg13g2_IOPadIOVss": 4, "sg13g2_IOPadVdd": 6, "sg13g2_IOPadVss": 6}:
        sys.exit(f"io_noise: supply pads in the DEF are {counts}")
    members = sorted(set(modeled) | set(supplies))

    lines = [f"* decoder bus switching, {corner} corner, pattern {kind}"
             + (f", lone edge {victim}" if victim else "")]
    # Every node gets 1 fF to ground (cshunt), without which the transient stops at its
    # first step beside the VDD pads' clamps.
    lines += [f".lib cornerMOSlv.lib {setting['mos']}", f".lib cornerMOShv.lib {setting['mos']}",
              f".lib cornerRES.lib {setting['res']}", f".include {diode_lib}",
              ".include sg13g2_io.spi", ".global sub!", f".temp {setting['temp']}",
              ".option method=gear reltol=1e-3 cshunt=1e-15", "vsub sub! 0 0",
              f"vboard_iovdd board_iovdd 0 {iovdd}", f"vboard_vdd board_vdd 0 {vdd}"]

    # pad ring
    for rail in ("iovdd", "iovss", "vdd", "vss"):
        placed = sorted(members, key=lambda name: perimeter(die, *cells[name][1:], ring[rail]["depth"]))
        side = die - 2 * (DIE_EDGE_TO_CELL + ring[rail]["depth"])
        length = 4 * side
        for index, name in enumerate(placed):
            following = placed[(index + 1) % len(placed)]
            here = perimeter(die, *cells[name][1:], ring[rail]["depth"])
            there = perimeter(die, *cells[following][1:], ring[rail]["depth"])
            span = (there - here) % length
            lines.append(f"r{rail}_{name} {rail}_{name} {rail}_{following} {max(span, 1.0) * ring[rail]['ohm_per_um']:.6g}")

    # package and supply pads
    package = f"{args.package_resistance}"
    inductance = f"{args.package_inductance}n"
    for name in supplies:
        master = cells[name][0]
        lines.append(f"x{name} vss_{name} vdd_{name} iovss_{name} iovdd_{name} {master}")
        rail, board = {"sg13g2_IOPadIOVdd": ("iovdd", "board_iovdd"), "sg13g2_IOPadIOVss": ("iovss", "0"),
                       "sg13g2_IOPadVdd": ("vdd", "board_vdd"), "sg13g2_IOPadVss": ("vss", "0")}[master]
        lines.append(f"rpkg_{name} {rail}_{name} lead_{name} {package}")
        lines.append(f"lpkg_{name} lead_{name} {board} {inductance}")

    # core grid, decap and average current
    for name in supplies:
        master = cells[name][0]
        if master == "sg13g2_IOPadVdd":
            lines.append(f"rgrid_{name} vdd_{name} vdd_core {args.grid_resistance}")
        if master == "sg13g2_IOPadVss":
            lines.append(f"rgrid_{name} vss_{name} vss_core {args.grid_resistance}")
    lines += [f"cdecap vdd_core decap_esr {args.decap}n", "rdecap decap_esr vss_core 0.05",
              f"icore vdd_core vss_core {args.core_current}m"]

    # outputs
    times = {}
    for port in OUTPUTS:
        name = instance(port)
        state = states[port]
        lines.append(f"x{name} vss_{name} vdd_{name} iovss_{name} iovdd_{name} c2p_{name} pad_{name} sg13g2_IOPadOut16mA")
        lines.append(f"rpkg_{name} pad_{name} lead_{name} {package}")
        lines.append(f"lpkg_{name} lead_{name} pin_{name} {inductance}")
        lines.append(f"cload_{name} pin_{name} 0 {LOAD_PF}p")
        if state in ("0", "1"):
            lines.append(f"v{name} c2p_{name} vss_core {vdd if state == '1' else 0.0}")
            continue
        direction = "rise" if state == "r" else "fall"
        port_check = ("min" if check == "max" else "max") if port == "dec_clk" else check
        arrival, slew = c2p_time(rows, port, port_check, edge, direction, args.shift)
        ramp = max(slew / 0.6, 0.02)
        low, high = (0.0, vdd) if state == "r" else (vdd, 0.0)
        later = None
        if setup and port == "dec_clk":
            arrival_b, slew_b = c2p_time(rows, port, "min", other_edge, other_edge, args.shift)
            later = (start + HALF_PERIOD + arrival_b, max(slew_b / 0.6, 0.02))
            times[("c2p_b", port)] = start + HALF_PERIOD + arrival_b
        lines.append(f"v{name} c2p_{name} vss_core {pwl(low, high, start + arrival, ramp, later)}")
        times[("c2p", port)] = start + arrival
        times[("state", port)] = state

    # quiet inputs, driven from the board
    for port, level in QUIET_INPUTS.items():
        name = instance(port)
        lines.append(f"x{name} vss_{name} vdd_{name} iovss_{name} iovdd_{name} p2c_{name} pad_{name} sg13g2_IOPadIn")
        lines.append(f"cin_{name} p2c_{name} vss_{name} 5f")
        lines.append(f"rpkg_{name} pad_{name} lead_{name} {package}")
        lines.append(f"lpkg_{name} lead_{name} pin_{name} {inductance}")
        lines.append(f"cboard_{name} pin_{name} 0 5p")
        lines.append(f"rdrive_{name} pin_{name} drive_{name} 25")
        lines.append(f"vdrive_{name} drive_{name} 0 {iovdd if level else 0.0}")

    # measurements
    threshold = iovdd / 2
    measures = []
    window = f"from={start}n to={stop}n"
    for port in OUTPUTS:
        name = instance(port)
        state = states[port]
        if state in ("r", "f"):
            sense = "rise" if state == "r" else "fall"
            measures.append(f"meas tran t_{node(port)} when v(pin_{name})={threshold} {sense}=1 td={start}n")
        if setup and port == "dec_clk":
            sense = "fall" if state == "r" else "rise"
            measures.append(f"meas tran tb_dec_clk when v(pin_{name})={threshold} {sense}=1 td={start + HALF_PERIOD}n")
        measures.append(f"meas tran iovss_{node(port)} max v(iovss_{name}) {window}")
        measures.append(f"meas tran iovdd_{node(port)} min v(iovdd_{name}) {window}")
        lines.append(f"erail_{name} rail_{name} 0 iovdd_{name} iovss_{name} 1")
        measures.append(f"meas tran rail_{node(port)} min v(rail_{name}) {window}")
    for name in supplies:
        master = cells[name][0]
        if master == "sg13g2_IOPadIOVss":
            measures.append(f"meas tran padvss_{name} max v(iovss_{name}) {window}")
        if master == "sg13g2_IOPadIOVdd":
            measures.append(f"meas tran padvdd_{name} min v(iovdd_{name}) {window}")
    measures.append(f"meas tran quiet_low max v(pin_{instance(QUIET_LOW)}) {window}")
    measures.append(f"meas tran quiet_high min v(pin_{instance(QUIET_HIGH)}) {window}")
    if states[QUIET_LOW] != "0" or states[QUIET_HIGH] != "1":
        measures = [line for line in measures if " quiet_" not in line]
    for port, level in QUIET_INPUTS.items():
        name = instance(port)
        function = "max" if level == 0 else "min"
        lines.append(f"einput_{name} input_{name} 0 pad_{name} vss_{name} 1")
        lines.append(f"eoutput_{name} output_{name} 0 p2c_{name} vss_{name} 1")
        measures.append(f"meas tran input_{node(port)} {function} v(input_{name}) {window}")
        measures.append(f"meas tran output_{node(port)} {function} v(output_{name}) {window}")
        measures.append(f"meas tran vss_{node(port)} max v(vss_{name}) {window}")

    lines += [".control", "set num_threads=1", f"tran 20p {stop}n"] + measures + [".endc", ".end"]
    return "\n".join(lines) + "\n", times, states


def run_deck(deck_path, timeout, reuse=False):
    log_path = deck_path[:-4] + ".log"
    began = time.time()
    if reuse and os.path.exists(log_path) and os.path.getmtime(log_path) >= os.path.getmtime(deck_path):
        with open(log_path) as log:
            output = log.read()
        returncode = 0 if "Simulation executed" in output or "No. of Data Rows" in output else 1
    else:
        environment = dict(os.environ, PDK="ihp-sg13g2")
        try:
            result = subprocess.run(["ngspice", "-b", os.path.basename(deck_path)], cwd=os.path.dirname(deck_path),
                                    env=environment, capture_output=True, text=True, timeout=timeout)
        except subprocess.TimeoutExpired:
            return None, f"ngspice timed out after {timeout} s", time.time() - began
        output = result.stdout + result.stderr
        returncode = result.returncode
        with open(log_path, "w") as log:
            log.write(output)
    values = {}
    for line in output.replace("\r", "\n").splitlines():
        match = re.match(r"^(\w+)\s*=\s*([-+0-9.eE]+)", line)
        if match:
            value = float(match.group(2))
            if match.group(1).startswith(("t_", "tb_")):
                value *= 1e9
            values[match.group(1)] = value
    problems = []
    if returncode != 0:
        problems.append(f"ngspice exit {returncode}")
    if "aborted" in output or "Timestep too small" in output:
        problems.append("transient aborted")
    for line in output.splitlines():
        if "failed!" in line:
            problems.append(line.strip())
    return values, "; ".join(problems), time.time() - began


def judge(values, times, states, kind):
    """Return rows of timing results and the list of misses."""
    rows = []
    misses = []
    if "t_dec_clk" not in values:
        return rows, ["no dec_clk crossing"]
    clock_pin = values["t_dec_clk"]
    clock_pad = clock_pin - times[("c2p", "dec_clk")]
    clock_c2p = times[("c2p", "dec_clk")]
    for port in DATA_PINS + [QUIET_HIGH, QUIET_LOW]:
        if states[port] not in ("r", "f"):
            continue
        key = f"t_{node(port)}"
        if key not in values:
            misses.append(f"no crossing at {port}")
            continue
        data_pin = values[key]
        data_c2p = times[("c2p", port)]
        data_pad = data_pin - data_c2p
        skew = data_pin - clock_pin
        if kind.startswith("setup"):
            if "tb_dec_clk" not in values:
                misses.append("no second dec_clk crossing")
                continue
            clock_b = values["tb_dec_clk"]
            clock_b_c2p = times[("c2p_b", "dec_clk")]
            capture = clock_b_c2p + EARLY_DERATE * (clock_b - clock_b_c2p)
            arrival = data_c2p + LATE_DERATE * data_pad
            slack = capture - SETUP_BUDGET - SETUP_UNCERTAINTY - arrival
            check = "setup"
        else:
            arrival = data_c2p + EARLY_DERATE * data_pad
            capture = clock_c2p + LATE_DERATE * clock_pad
            slack = arrival - capture - HOLD_BUDGET - HOLD_UNCERTAINTY
            check = "hold"
        capture_pad = values["tb_dec_clk"] - times[("c2p_b", "dec_clk")] if check == "setup" else clock_pad
        rows.append({"port": port, "check": check, "data": states[port], "skew": skew,
                     "data_pad": data_pad, "clock_pad": capture_pad, "slack": slack})
        if slack < 0:
            misses.append(f"{check} slack {slack:+.3f} ns at {port}")
    return rows, misses


def noise(values, setting, states):
    misses = []
    summary = {}
    iovss = [value for key, value in values.items() if key.startswith("iovss_")]
    iovdd = [value for key, value in values.items() if key.startswith("iovdd_")]
    rail = [value for key, value in values.items() if key.startswith("rail_")]
    pad_vss = [value for key, value in values.items() if key.startswith("padvss_")]
    pad_vdd = [value for key, value in values.items() if key.startswith("padvdd_")]
    if not (iovss and iovdd and rail and pad_vss and pad_vdd):
        return summary, ["supply measurements missing"]
    summary["bounce_pad"] = max(pad_vss)
    summary["bounce_cell"] = max(iovss)
    summary["droop_pad"] = setting["iovdd"] - min(pad_vdd)
    summary["droop_cell"] = setting["iovdd"] - min(iovdd)
    summary["rail_min"] = min(rail)
    if states[QUIET_LOW] == "0":
        for key in ("quiet_low", "quiet_high"):
            if key not in values:
                misses.append(f"no {key}")
        if "quiet_low" in values:
            summary["quiet_low"] = values["quiet_low"]
            if values["quiet_low"] > FPGA_VIL:
                misses.append(f"quiet low output at {values['quiet_low']:.3f} V, above {FPGA_VIL} V")
        if "quiet_high" in values:
            summary["quiet_high"] = values["quiet_high"]
            if values["quiet_high"] < FPGA_VIH:
                misses.append(f"quiet high output at {values['quiet_high']:.3f} V, below {FPGA_VIH} V")
    for port, level in QUIET_INPUTS.items():
        for prefix in ("input", "output", "vss"):
            if f"{prefix}_{node(port)}" not in values:
                misses.append(f"no {prefix} noise at {port}")
        if f"output_{node(port)}" in values:
            value = values[f"output_{node(port)}"]
            summary[f"p2c_{node(port)}"] = value
            if (level == 0 and value > setting["vdd"] / 2) or (level == 1 and value < setting["vdd"] / 2):
                misses.append(f"quiet input {port} switched its core output ({value:.3f} V)")
        if f"input_{node(port)}" in values:
            summary[f"in_{node(port)}"] = values[f"input_{node(port)}"]
    return summary, misses


def receiver_threshold(args, corner, diode_lib):
    """Trip point of sg13g2_IOPadIn at the corner, from a DC sweep of its pad."""
    setting = CORNERS[corner]
    deck = "\n".join([
        f"* input cell trip point, {corner} corner",
        f".lib cornerMOSlv.lib {setting['mos']}", f".lib cornerMOShv.lib {setting['mos']}",
        f".lib cornerRES.lib {setting['res']}", f".include {diode_lib}", ".include sg13g2_io.spi",
        ".global sub!", f".temp {setting['temp']}", "vsub sub! 0 0",
        f"vvdd vdd 0 {setting['vdd']}", f"viovdd iovdd 0 {setting['iovdd']}", "vpad pad 0 0",
        "x1 0 vdd 0 iovdd p2c pad sg13g2_IOPadIn",
        ".control", f"dc vpad 0 {setting['iovdd']} 0.002",
        f"meas dc trip when v(p2c)={setting['vdd'] / 2} rise=1", ".endc", ".end"]) + "\n"
    path = os.path.join(args.out, corner, "receiver.cir")
    with open(path, "w") as file:
        file.write(deck)
    values, problem, _ = run_deck(path, 300)
    if values is None or problem or "trip" not in values:
        sys.exit(f"io_noise: no trip point of sg13g2_IOPadIn at {corner}: {problem}")
    return values["trip"]


def prepare_models(args):
    # ngspice 45 stalls ("timestep too small" at the internal node of the output
    # clamp's gate diode) on the kit's antenna diodes with their 0.7 us transit time,
    # so the deck takes them with tt removed, which drops only their stored charge.
    source = os.path.join(args.pdk_root, "ihp-sg13g2/libs.tech/ngspice/models/diodes.lib")
    target = os.path.join(args.out, "diodes_no_tt.lib")
    # Runs of several corners share this copy, so it is written aside and renamed to
    # avoid one run truncating it under another's simulator.
    partial = f"{target}.{os.getpid()}"
    with open(source) as file, open(partial, "w") as out:
        out.write(f"* written by scripts/io/io_noise.py from {source}, tt removed from darea and dperim\n")
        for line in file:
            if re.match(r"\.MODEL\s+(darea|dperim)\b", line, re.I):
                line = re.sub(r"\btt=\S+", "", line)
            out.write(line)
    os.replace(partial, target)
    spiceinit = os.path.join(args.pdk_root, "ihp-sg13g2/libs.tech/ngspice/.spiceinit")
    for corner in args.corners:
        os.makedirs(os.path.join(args.out, corner), exist_ok=True)
        with open(spiceinit) as file, open(os.path.join(args.out, corner, ".spiceinit"), "w") as out:
            out.write(file.read())
    return target


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--io-lef", required=True)
    parser.add_argument("--arrivals", required=True, help="folder with arrivals_CORNER.tsv")
    parser.add_argument("--out", required=True)
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", ""))
    parser.add_argument("--corners", nargs="+", default=["fast", "typ", "slow"], choices=sorted(CORNERS))
    parser.add_argument("--patterns", nargs="+",
                        default=["hold_rise", "hold_fall", "all_rise", "all_fall", "setup_rise", "setup_fall",
                                 "lone_rise", "lone_fall"])
    parser.add_argument("--victims", nargs="+", default=[FIRST_VICTIM])
    parser.add_argument("--package-inductance", type=float, default=5.0, help="nH per pin")
    parser.add_argument("--package-resistance", type=float, default=0.2, help="ohm per pin")
    parser.add_argument("--grid-resistance", type=float, default=0.55, help="ohm from each core supply pad to the grid")
    parser.add_argument("--decap", type=float, default=4.56, help="nF")
    parser.add_argument("--core-current", type=float, default=21.5, help="mA")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--results", default=None)
    parser.add_argument("--shift", nargs="*", default=[], metavar="PORT=NS",
                        help="move a port's pad-input arrivals, to see the check fail")
    parser.add_argument("--reuse", action="store_true", help="judge the logs of unchanged decks again")
    args = parser.parse_args()

    shifts = {}
    for item in args.shift:
        port, _, value = item.partition("=")
        if port not in OUTPUTS or not value:
            sys.exit(f"io_noise: --shift {item} names no decoder output")
        shifts[port] = float(value)
    args.shift = shifts
    if not args.pdk_root:
        sys.exit("io_noise: PDK_ROOT is not set")
    for victim in args.victims:
        if victim not in DATA_PINS:
            sys.exit(f"io_noise: {victim} is not a data pin of the decoder bus")
    os.makedirs(args.out, exist_ok=True)
    ring = ring_model(args.tech_lef, args.io_lef)
    die, cells = pad_cells(args.def_path)
    diode_lib = prepare_models(args)

    report = []
    failures = []
    report.append(f"def {args.def_path} sha256 {sha256(args.def_path)}")
    for rail in ("iovdd", "iovss", "vdd", "vss"):
        side = die - 2 * (DIE_EDGE_TO_CELL + ring[rail]["depth"])
        report.append(f"ring {rail}: {ring[rail]['ohm_per_um'] * 1000:.4f} mohm/um, {ring[rail]['ohm_per_um'] * 90 * 1000:.2f} mohm per 90 um pitch, "
                      f"{ring[rail]['ohm_per_um'] * 4 * side:.3f} ohm round the ring")
    report.append(f"package {args.package_inductance} nH, {args.package_resistance} ohm per pin")
    for port, value in args.shift.items():
        report.append(f"pad input of {port} moved by {value:+.3f} ns")

    for corner in args.corners:
        arrivals = os.path.join(args.arrivals, f"arrivals_{corner}.tsv")
        rows = read_arrivals(arrivals)
        report.append(f"arrivals {arrivals} sha256 {sha256(arrivals)}")
        trip = receiver_threshold(args, corner, diode_lib)
        report.append(f"{corner}: sg13g2_IOPadIn trip point {trip:.3f} V at the pad")
        for label, kind, victim in pattern_list(args.patterns, args.victims):
            deck, times, states = build_deck(args, corner, kind, victim, rows, ring, die, cells, diode_lib)
            path = os.path.join(args.out, corner, f"{label}.cir")
            unchanged = os.path.exists(path) and open(path).read() == deck
            if not unchanged:
                with open(path, "w") as file:
                    file.write(deck)
            values, problem, seconds = run_deck(path, args.timeout, args.reuse and unchanged)
            header = f"{corner} {label}"
            if values is None or problem:
                failures.append(f"{header}: {problem}")
                report.append(f"{header}: FAIL {problem} ({seconds:.0f} s)")
                continue
            timing, misses = judge(values, times, states, kind)
            summary, noise_misses = noise(values, CORNERS[corner], states)
            misses += noise_misses
            for key in ("in_adc_clk", "in_adc_data_4"):
                if key in summary:
                    level = QUIET_INPUTS["adc_clk" if key == "in_adc_clk" else "adc_data[4]"]
                    margin = trip - summary[key] if level == 0 else summary[key] - trip
                    summary[key.replace("in_", "margin_")] = margin
                    if margin < 0:
                        misses.append(f"quiet input {key[3:]} crosses the trip point by {-margin:.3f} V")
            worst = min(timing, key=lambda row: row["slack"]) if timing else None
            report.append(f"{header}: {'PASS' if not misses else 'FAIL'} in {seconds:.0f} s; "
                          + " ".join(f"{key} {value:.3f}" for key, value in summary.items()))
            for row in timing:
                report.append(f"  {row['check']} {row['port']:12s} data {row['data']} skew {row['skew']:+.3f} "
                              f"pad {row['data_pad']:.3f} capture clock pad {row['clock_pad']:.3f} slack {row['slack']:+.3f}")
            if worst:
                report.append(f"  worst {worst['check']} slack {worst['slack']:+.3f} ns at {worst['port']}")
            for miss in misses:
                failures.append(f"{header}: {miss}")

    text = "\n".join(report) + "\n"
    sys.stdout.write(text)
    if args.results:
        with open(args.results, "w") as file:
            file.write(text)
    if failures:
        for failure in failures:
            print(f"FAIL io_noise: {failure}")
        return 1
    print(f"PASS io_noise: {len(args.corners)} corners, package {args.package_inductance} nH per pin")
    return 0


if __name__ == "__main__":
    sys.exit(main())
