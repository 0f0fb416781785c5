#!/usr/bin/env python3
"""Write the acquisition-edge probe's cases: which frame the chip processes first.

Each stream is valid from its first sample S, in PN420 and PN945, with the first header at
S + L - 1, S + L or S + L + 1, so that the next header begins at S + Nf + L - 1, S + Nf + L
or S + Nf + L + 1, one sample either side of the end of the first search's Nf + L samples.
The reference model writes each case's expected output, so the chip bench's body and ready
checks show whether the chip processes the same frame first as the model's k0.

Usage: edge_probe.py OUT  (writes OUT/NAME/ for every case and prints each case's k0)
"""
import math
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent.parent / "model"))
from gen_cases import AMPLITUDE, Case, write_case  # noqa: E402
from pnie_model import PN420, PN945  # noqa: E402
from pnie_signal import Channel, receive, transmit  # noqa: E402

CHANNEL = [(0, 0.9), (37, 0.3), (90, 0.1)]
NOISE = 0.8
FRAMES_OUT = 3
SHIFTS = {"early": -1, "at": 0, "late": 1}


def main():
    if len(sys.argv) != 2:
        print(__doc__)
        return 2
    root = pathlib.Path(sys.argv[1])
    root.mkdir(parents=True, exist_ok=True)
    for mode in (PN420, PN945):
        for label, shift in SHIFTS.items():
            lead = mode.search + shift
            name = f"edge{mode.name[2:]}_{label}"
            rng = np.random.default_rng(1000 + shift + 7 * int(mode is PN945))
            case = Case(name, f"{mode.name.upper()}, the second header at S + Nf + L "
                              f"{shift:+d}", [(0x01, int(mode is PN945))])
            length = lead + (FRAMES_OUT + 2) * mode.frame + mode.header
            frames = math.ceil(length / mode.frame) + 1
            symbols, starts = transmit(rng, mode, AMPLITUDE, [("data", lead), ("frames", frames)])
            sample_i, sample_q = receive(rng, symbols, Channel(CHANNEL, noise=NOISE))
            case.samples(sample_i[:length], sample_q[:length])
            case.record(0, mode, symbols, starts)
            case.chip = case.run()
            write_case(case, root)
            locks = [acquisition for acquisition in case.chip.acquisitions if acquisition.locked]
            if len(locks) != 1:
                print(f"{name}: {len(locks)} locks in the model, expected 1")
                return 1
            first = locks[0].first_frame
            print(f"{name}: second header at line {lead + mode.frame} = S + Nf + L {shift:+d}, "
                  f"model k0 {first}, first header processed at line {lead + first * mode.frame}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
