#!/usr/bin/env python3
"""Ring images and expected results for the cancellation unit testbench."""

import argparse
import os
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import pnie_model as model  # noqa: E402

RING = 9216
BODY = model.BODY
LAGS = model.LAGS
PATHS = model.PATHS
HEAD = 258

# body starts that put the head, the next header or its end across the ring's end,
# and every alignment of the body head to a word
STARTS = [0, 1, 2, RING - 1, RING - 2, RING - 3, RING - BODY, RING - BODY - 1, RING - BODY + 5,
          RING - 256, RING - 257, RING - BODY - 200, RING - BODY - 700, RING - BODY - 944]


def busy_cycles(lanes, pn945, final, echo_depth):
    """Busy cycles of one run, from the cycle after start to done."""
    if final:
        groups = (HEAD + lanes - 1) // lanes
        return 16 + 24 * groups + 9 + max(lanes, 3)
    if pn945:
        return 2
    first = 165 - echo_depth if echo_depth >= 2 else 164
    groups = (LAGS - first + lanes - 1) // lanes
    return 24 * groups + 9 + lanes


def signed(value, width):
    return model.to_signed(value, width)


def pack_sample(i, q, flag):
    return (flag << 20) | ((q & 0x3FF) << 10) | (i & 0x3FF)


def read_hex(path):
    return [int(line, 16) for line in open(path) if line.strip() and not line.startswith("//")]


def path_list(entries):
    paths = model.PathList()
    for active, lag, gain_i, gain_q in entries:
        paths.active.append(bool(active))
        paths.lags.append(lag)
        paths.gain_i.append(gain_i)
        paths.gain_q.append(gain_q)
        paths.magnitude.append(0)
    return paths


def expected(ring, body_start, entries, boundary, pn945, final):
    """Workspace, written addresses and ring after one run, from the model's functions."""
    mode = model.PN945 if pn945 else model.PN420
    body = [ring[(body_start + n) % RING] for n in range(BODY)]
    header = [ring[(body_start + BODY + n) % RING] for n in range(mode.header)]
    body_i = [signed(word, 10) for word in body]
    body_q = [signed(word >> 10, 10) for word in body]
    header_i = [signed(word, 10) for word in header]
    header_q = [signed(word >> 10, 10) for word in header]

    paths = path_list(entries)
    late_max, echo_depth = model.path_bounds(paths, mode, boundary)
    workspace = [0] * LAGS
    written = [0] * LAGS
    corrected = list(ring)
    if final:
        head = model.final_head(paths, mode, boundary, header_i, header_q, body_i, body_q)
        for n in range(HEAD):
            address = (body_start + n) % RING
            corrected[address] = pack_sample(head[0][n], head[1][n], ring[address] >> 20)
        ws_i, ws_q = model.residual_input(header_i, header_q, mode)
        workspace = [((q & 0xFFFF) << 16) | (i & 0xFFFF) for i, q in zip(ws_i, ws_q)]
        written = [1] * LAGS
    elif not pn945:
        restored = model.restore_addresses(mode, echo_depth)
        rebuilt_i, rebuilt_q = model.rebuild_header(paths, [position for position, _ in restored], mode)
        for (_, address), value_i, value_q in zip(restored, rebuilt_i, rebuilt_q):
            workspace[address] = ((value_q & 0xFFFF) << 16) | (value_i & 0xFFFF)
            written[address] = 1
    return late_max, echo_depth, workspace, written, corrected


def filler_ring(rng):
    return [pack_sample(rng.randint(-512, 511), rng.randint(-512, 511), 1 if rng.random() < 0.1 else 0)
            for _ in range(RING)]


def model_cases(folder, rng):
    folder = pathlib.Path(folder)
    cases = []
    for line in (folder / "manifest.txt").read_text().splitlines():
        words = line.split()
        if not words or words[0] != "cancel":
            continue
        tag = words[1]
        keys = dict(word.split("=") for word in words[2:])
        pn945 = keys["pn945"] == "1"
        final = keys["final"] == "1"
        boundary = int(keys["echo_boundary"])
        entries = []
        for word in read_hex(folder / f"{tag}_list.hex"):
            entries.append(((word >> 40) & 1, (word >> 32) & 0xFF, signed(word, 16), signed(word >> 16, 16)))

        body_start = STARTS[len(cases) % len(STARTS)]
        ring = filler_ring(rng)
        for n, word in enumerate(read_hex(folder / f"{tag}_body.hex")):
            ring[(body_start + n) % RING] = (ring[(body_start + n) % RING] & (1 << 20)) | word
        for n, word in enumerate(read_hex(folder / f"{tag}_header.hex")):
            ring[(body_start + BODY + n) % RING] = (ring[(body_start + BODY + n) % RING] & (1 << 20)) | word

        late_max, echo_depth, workspace, written, corrected = expected(ring, body_start, entries, boundary,
                                                                       pn945, final)
        if (late_max, echo_depth) != (int(keys["late_max"]), int(keys["echo_depth"])):
            sys.exit(f"{tag}: path bounds from the model functions differ from the model's manifest")
        if workspace != read_hex(folder / f"{tag}_z.hex") or written != read_hex(folder / f"{tag}_written.hex"):
            sys.exit(f"{tag}: workspace from the model functions differs from the model's files")
        if final:
            head = [corrected[(body_start + n) % RING] & 0xFFFFF for n in range(HEAD)]
            if head != read_hex(folder / f"{tag}_head.hex"):
                sys.exit(f"{tag}: body head from the model functions differs from the model's file")
        cases.append((tag, body_start, pn945, final, boundary, ring, entries))
    if not cases:
        sys.exit(f"no cancel tests in {folder}")
    return cases


def random_gain(rng, style):
    if style == "full":
        return rng.randint(-32768, 32767)
    if style == "edge":
        return rng.choice([-32768, 32767, -1, 0, 1])
    return rng.randint(-3000, 3000)


def random_cases(count, rng):
    cases = []
    for index in range(count):
        pn945 = index % 2 == 1
        final = (index // 2) % 2 == 1
        body_start = STARTS[index] if index < len(STARTS) else rng.randrange(RING)
        style = rng.choice(["full", "moderate", "moderate", "edge"])
        ring = filler_ring(rng)
        boundary = rng.choice([165, 166, 200, 252, 254, 255, rng.randint(165, 255)])

        lags = rng.sample(range(256), PATHS)
        lags[0], lags[1], lags[2], lags[3] = 255, 0, 1, boundary
        entries = [(1 if rng.random() < 0.8 else 0, lag, random_gain(rng, style), random_gain(rng, style))
                   for lag in lags]

        # every path's chip at one restored address matched by its gain's sign, so that
        # the rebuilt header saturates there, positive in I and negative in Q
        if index in (4, 8):
            boundary = 165
            sequence = model.chips(model.PN420)
            target = 200 if index == 4 else 100
            entries = []
            for slot in range(PATHS):
                lag = 140 + 5 * slot
                chip = int(sequence[(target - lag - model.PN420.prefix) % model.PN420.sequence])
                entries.append((1, lag, 32767 * chip, -32768 if chip > 0 else 32767))

        # full-scale samples and gains drive the body head into saturation
        if index in (6, 7):
            level = 511 if index == 6 else -512
            ring = [pack_sample(level, level, word >> 20) for word in ring]
            gain = (32767, 0) if index == 6 else (0, -32768)
            entries = [(1, 140 + 5 * slot) + gain for slot in range(PATHS)]

        cases.append(("random%02d" % index, body_start, pn945, final, boundary, ring, entries))
    return cases


def write_lines(path, values, digits):
    with open(path, "w") as handle:
        handle.write("// generated by tests/unit/cancel/gen_cancel_vectors.py\n")
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--model", help="folder written by model/unit_vectors.py")
    parser.add_argument("--random", type=int, default=8, help="random cases besides the model's")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--lanes", type=int, default=2)
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one expected workspace bit, so that the testbench must fail")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    cases = model_cases(args.model, rng) if args.model else []
    cases += random_cases(args.random, rng)
    corrupted = False
    for index, (tag, body_start, pn945, final, boundary, ring, entries) in enumerate(cases):
        late_max, echo_depth, workspace, written, corrected = expected(ring, body_start, entries, boundary,
                                                                       pn945, final)
        if args.corrupt and not corrupted and any(written):
            workspace[written.index(1)] ^= 1 << 3
            corrupted = True
        folder = os.path.join(args.out, "case%02d_%s" % (index, tag))
        os.makedirs(folder, exist_ok=True)
        params = [body_start, int(pn945), int(final), late_max, echo_depth, boundary,
                  busy_cycles(args.lanes, pn945, final, echo_depth)]
        for active, lag, gain_i, gain_q in entries:
            params.append((active << 40) | (lag << 32) | ((gain_i & 0xFFFF) << 16) | (gain_q & 0xFFFF))
        write_lines(os.path.join(folder, "params.hex"), params, 11)
        write_lines(os.path.join(folder, "ring.hex"), ring, 6)
        write_lines(os.path.join(folder, "expect_ring.hex"), corrected, 6)
        write_lines(os.path.join(folder, "expect_ws.hex"), workspace, 8)
        write_lines(os.path.join(folder, "expect_written.hex"), written, 1)


if __name__ == "__main__":
    main()
