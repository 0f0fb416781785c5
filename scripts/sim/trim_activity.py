#!/usr/bin/env python3
import argparse
import mmap
import os
import re
import sys

parser = argparse.ArgumentParser(description="cut a net dump to the testbench's window and give every cell pin its net")
parser.add_argument("log")
parser.add_argument("netlist")
parser.add_argument("dump")
parser.add_argument("run")
arguments = parser.parse_args()

UNIT_NS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")


def fail(message):
    print(f"FAIL activity: {message}")
    sys.exit(1)


def window():
    figures = {}
    with open(arguments.log, errors="replace") as log:
        for line in log:
            fields = line.split()
            if len(fields) == 3 and fields[0] == "FIGURE":
                figures[fields[1]] = int(fields[2])
    names = (f"{arguments.run}_from_ns", f"{arguments.run}_to_ns")
    for name in names:
        if name not in figures:
            fail(f"{arguments.log} gives no {name}")
    if figures[names[1]] <= figures[names[0]]:
        fail(f"the {arguments.run} window from {figures[names[0]]} to {figures[names[1]]} ns is empty")
    return figures[names[0]], figures[names[1]]


def cell_scopes(net_ids):
    # The dump holds the chip's nets only, because the cell models' own wires (delayed_CLK and the
    # like) would take most of its size. The power tool reads pins, so each cell gets a scope whose
    # pins share their net's identifier.
    with open(arguments.netlist) as file:
        text = file.read()
    body = text[text.find(";") + 1:]
    lines = []
    instances = 0
    for cell, name, connections in INSTANCE.findall(body):
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = []
        for pin, expression in PIN.findall(connections):
            expression = expression.strip()
            if expression.startswith("{"):
                bits = [bit.strip() for bit in expression.strip("{}").split(",")]
                for index, bit in enumerate(bits):
                    pins.append((f"{pin}[{len(bits) - 1 - index}]", bit))
            elif expression:
                pins.append((pin, expression))
        known = [(pin, net_ids[net]) for pin, net in pins if net in net_ids]
        if not known:
            continue
        instances += 1
        lines.append(f"$scope module {name.lstrip(chr(92))} $end")
        lines.extend(f"$var wire 1 {identifier} {pin} $end" for pin, identifier in known)
        lines.append("$upscope $end")
    if instances == 0:
        fail(f"no cell of {arguments.netlist} connects to a net of {arguments.dump}")
    return lines, instances


def rewrite(from_ns, to_ns):
    with open(arguments.dump, "rb") as file:
        if os.fstat(file.fileno()).st_size == 0:
            fail(f"{arguments.dump} is empty")
        dump = mmap.mmap(file.fileno(), 0, access=mmap.ACCESS_READ)
        header_end = dump.find(b"$enddefinitions")
        if header_end < 0:
            fail(f"{arguments.dump} has no complete header")
        header = dump[:header_end].decode().splitlines()
        scale = re.search(r"\$timescale\s+(\d+)\s*([munpf]?s)\s+\$end", "\n".join(header))
        if not scale:
            fail(f"{arguments.dump} has no time scale")
        ticks_per_ns = round(1.0 / (int(scale.group(1)) * UNIT_NS[scale.group(2)]))
        body_start = dump.find(b"\n", header_end) + 1

        # start within the nanosecond that the figure truncates
        first = re.compile(rb"^#\d+", re.M).search(dump, body_start)
        if not first:
            fail(f"{arguments.dump} holds no values")
        start = int(dump[first.start() + 1:dump.find(b"\n", first.start())])
        if not from_ns * ticks_per_ns <= start < (from_ns + 1) * ticks_per_ns:
            fail(f"{arguments.dump} starts at {start / ticks_per_ns:.3f} ns, the window at {from_ns} ns")

        # end at the last time step inside the window
        end_tick = to_ns * ticks_per_ns
        last = len(dump)
        while True:
            position = dump.rfind(b"\n#", body_start - 1, last)
            if position < 0:
                fail(f"{arguments.dump} has no time step inside the window")
            line_end = dump.find(b"\n", position + 1)
            tick = int(dump[position + 2:line_end if line_end >= 0 else len(dump)])
            if tick <= end_tick:
                break
            last = position + 1
        if dump.find(b"$dumpoff", body_start, last) >= 0:
            fail(f"{arguments.dump} stops before the window ends at {to_ns} ns")

        # net identifiers of the chip's scope
        net_ids = {}
        for line in header:
            fields = line.split()
            if len(fields) >= 6 and fields[0] == "$var" and fields[2] == "1":
                net_ids[fields[4]] = fields[3]
        scopes, instances = cell_scopes(net_ids)
        closing = [index for index, line in enumerate(header) if line.strip() == "$upscope $end"]
        if len(closing) < 2:
            fail(f"{arguments.dump} does not hold the chip's scope")
        header[closing[-2]:closing[-2]] = scopes

        temporary = arguments.dump + ".part"
        with open(temporary, "wb") as target:
            target.write(("\n".join(header) + "\n").encode())
            target.write(dump[header_end:body_start])
            for offset in range(body_start, last, 1 << 26):
                target.write(dump[offset:min(offset + (1 << 26), last)])
            if tick < end_tick:
                target.write(b"#%d\n" % end_tick)
            size = target.tell()
        dump.close()
    os.replace(temporary, arguments.dump)
    return size, instances


def main():
    from_ns, to_ns = window()
    size, instances = rewrite(from_ns, to_ns)
    print(f"{arguments.run} activity from {from_ns} to {to_ns} ns, {instances} cells, "
          f"{size / 1e6:.1f} MB in {arguments.dump}")


main()
