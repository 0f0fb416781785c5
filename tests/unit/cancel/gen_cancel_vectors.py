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

# body starts that put the head, the tail or the next header across the ring's
# end, and every alignment of the body head to a word
STARTS = [0, 1, 2, RING - 1, RING - 2, RING - 3, RING - BODY, RING - BODY - 1, RING - BODY + 5,
          RING - 256, RING - 257, RING - BODY - 200]


def busy_cycles(lanes, final):
    """Busy cycles of one run, from the cycle after start to done."""
    reads = (lanes + 2) // 3
    groups = (258 + lanes - 1) // lanes
    slots = PATHS + (2 if final else 1)
    drain = max(lanes, 3) if final else lanes
    return groups * slots * reads + drain + 30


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


def expected(ring, body_start, entries, pn_inv, pn945, final):
    mode = model.PN945 if pn945 else model.PN420
    body = [ring[(body_start + n) % RING] for n in range(BODY)]
    header = [ring[(body_start + BODY + n) % RING] for n in range(LAGS)]
    body_i = [signed(word, 10) for word in body]
    body_q = [signed(word >> 10, 10) for word in body]
    header_i = [signed(word, 10) for word in header]
    header_q = [signed(word >> 10, 10) for word in header]

    paths = path_list(entries)
    gains = model.body_gains(paths, pn_inv)
    tail_i, tail_q, header_tail_i, header_tail_q = model.tails(paths, gains, body_i, body_q, mode)
    clean_i, clean_q = model.clean_header(header_i, header_q, (tail_i, tail_q))
    workspace = [((q & 0xFFFF) << 16) | (i & 0xFFFF) for i, q in zip(clean_i, clean_q)]

    corrected = list(ring)
    if final:
        head_i, head_q = model.correct_body_head(body_i, body_q, (tail_i, tail_q),
                                                 (header_tail_i, header_tail_q))
        for n in range(LAGS):
            address = (body_start + n) % RING
            corrected[address] = pack_sample(head_i[n], head_q[n], ring[address] >> 20)
    return workspace, corrected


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
        pn_inv = int(keys["pn_inv"])
        entries = []
        for word in read_hex(folder / f"{tag}_list.hex"):
            entries.append(((word >> 40) & 1, (word >> 32) & 0xFF, signed(word, 16), signed(word >> 16, 16)))

        body_start = STARTS[len(cases) % len(STARTS)]
        ring = filler_ring(rng)
        for n, word in enumerate(read_hex(folder / f"{tag}_body.hex")):
            ring[(body_start + n) % RING] = (ring[(body_start + n) % RING] & (1 << 20)) | word
        for n, word in enumerate(read_hex(folder / f"{tag}_header.hex")):
            ring[(body_start + BODY + n) % RING] = (ring[(body_start + BODY + n) % RING] & (1 << 20)) | word

        workspace, corrected = expected(ring, body_start, entries, pn_inv, pn945, final)
        if workspace != read_hex(folder / f"{tag}_z.hex"):
            sys.exit(f"{tag}: z from the model functions differs from the model's file")
        if final:
            head = [corrected[(body_start + n) % RING] & 0xFFFFF for n in range(LAGS)]
            if head != read_hex(folder / f"{tag}_head.hex"):
                sys.exit(f"{tag}: body head from the model functions differs from the model's file")
        cases.append((tag, body_start, pn945, final, pn_inv, ring, entries, workspace, corrected))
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

        lags = rng.sample(range(256), PATHS)
        lags[0], lags[1], lags[2] = 255, 0, 1
        entries = [(1 if rng.random() < 0.8 else 0, lag, random_gain(rng, style), random_gain(rng, style))
                   for lag in lags]
        pn_inv = rng.choice([0x8000, 0xFFFF, 0x0001, rng.randrange(65536), rng.randrange(1024)])

        # full-scale samples and gains drive z into saturation
        if index in (4, 5):
            level = 511 if index == 4 else -512
            ring = [pack_sample(level, level, word >> 20) for word in ring]
            gain = (32767, 0) if index == 4 else (0, 32767)
            entries = [(1, 232 + slot) + gain for slot in range(PATHS)]
            pn_inv = 0xFFFF

        workspace, corrected = expected(ring, body_start, entries, pn_inv, pn945, final)
        cases.append(("random%02d" % index, body_start, pn945, final, pn_inv, ring, entries, workspace,
                      corrected))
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
    parser.add_argument("--lanes", type=int, default=3)
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one expected workspace bit, so that the testbench must fail")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    cases = model_cases(args.model, rng) if args.model else []
    cases += random_cases(args.random, rng)
    for index, (tag, body_start, pn945, final, pn_inv, ring, entries, workspace, corrected) in enumerate(cases):
        if args.corrupt and index == 0:
            workspace[17] ^= 1 << 3
        folder = os.path.join(args.out, "case%02d_%s" % (index, tag))
        os.makedirs(folder, exist_ok=True)
        params = [body_start, int(pn945), int(final), pn_inv, busy_cycles(args.lanes, final)]
        for active, lag, gain_i, gain_q in entries:
            params.append((active << 40) | (lag << 32) | ((gain_i & 0xFFFF) << 16) | (gain_q & 0xFFFF))
        write_lines(os.path.join(folder, "params.hex"), params, 11)
        write_lines(os.path.join(folder, "ring.hex"), ring, 6)
        write_lines(os.path.join(folder, "expect_ring.hex"), corrected, 6)
        write_lines(os.path.join(folder, "expect_ws.hex"), workspace, 8)


if __name__ == "__main__":
    main()
