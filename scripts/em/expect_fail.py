#!/usr/bin/env python3

import re
import sys

TOLERANCE = 0.5


def main():
    if len(sys.argv) != 4:
        print("usage: expect_fail.py STATUS REPORT CHANGED")
        return 2
    status, report_path, changed_path = sys.argv[1:]
    with open(changed_path) as handle:
        net, layer, *box = handle.read().split()
    x0, y0, x1, y1 = (float(v) for v in box)
    with open(report_path) as handle:
        report = handle.read().splitlines()

    # the check must end on a ratio above 1, not on an input it could not read
    if status != "1" or any(line.startswith("ERROR") for line in report):
        print("em selftest: the check ended with status %s, not with a failed ratio" % status)
        return 1

    hits = []
    for line in report:
        match = re.match(r"FAIL (\S+) (\S+) ratio (\S+) at ([\d.]+),([\d.]+)(?: to ([\d.]+),([\d.]+))?", line)
        if not match or match.group(1) != net or match.group(2) != layer:
            continue
        xs = [float(match.group(4)), float(match.group(6) or match.group(4))]
        ys = [float(match.group(5)), float(match.group(7) or match.group(5))]
        if (min(xs) <= x1 + TOLERANCE and max(xs) >= x0 - TOLERANCE
                and min(ys) <= y1 + TOLERANCE and max(ys) >= y0 - TOLERANCE):
            hits.append(line)
    if not hits:
        print("em selftest: no failure on %s %s at %.3f,%.3f %.3f,%.3f, where the input was changed"
              % (net, layer, x0, y0, x1, y1))
        return 1
    for line in hits:
        print("em selftest: %s" % line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
