#!/usr/bin/env python3
import argparse
import math
import pathlib
import sys
from collections import namedtuple

import numpy as np

Mode = namedtuple(
    "Mode",
    "name header prefix sequence postfix frame search delays start shift",
)

# header bit b[n] is the xor of b[n - d] over the delays, from the start bits
PN420 = Mode("pn420", 420, 82, 255, 83, 4200, 128, (8, 6, 5, 1), (1, 0, 1, 1, 0, 0, 0, 0), 4)
PN945 = Mode("pn945", 945, 217, 511, 217, 4725, 256, (9, 8, 7, 2), (1, 1, 1, 1, 1, 0, 1, 1, 1), 5)
MODES = (PN420, PN945)

BODY = 3780
LAGS = 256
PATHS = 24

CLK_HZ = 117.0e6
ADC_HZ = 7.56e6
CYCLES_PER_LINE = CLK_HZ / ADC_HZ

EVENT_DATAPATH_RESET = 0x01
EVENT_SAMPLE_RESET = 0x02
EVENT_RST_N = 0x03
EVENT_BIST = 0x04
EVENT_MODE_TOGGLE = 0x05

REGISTER_RESET = {
    0x01: 0x0000,
    0x02: 0x0023,
    0x03: 0x8000,
    0x04: 0x0040,
    0x05: 0x0100,
    0x06: 0x0004,
    0x07: 0x8422,
    0x08: 0x0000,
    0x0E: 0x0000,
    0x10: 0x0000,
    0x14: 0x00FC,
}

REVISIONS = ("1.0", "1.1")

# first header position of the estimate window, and the lowest PN420 pre-echo boundary
WINDOW_START = {"pn420": 164, "pn945": 255}
BOUNDARY_MIN = 165


class AmbiguousTiming(Exception):
    """An event lands where the outcome depends on the exact processing schedule."""


# integer helpers

def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def bit_reverse8(value):
    return int(f"{value:08b}"[::-1], 2)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# pn sequences

def header_bits(mode):
    bits = list(mode.start)
    while len(bits) < mode.header:
        feedback = 0
        for delay in mode.delays:
            feedback ^= bits[-delay]
        bits.append(feedback)
    return bits


def msequence_bits(mode):
    return header_bits(mode)[mode.prefix:mode.prefix + mode.sequence]


def chips(mode):
    return np.array([1 - 2 * bit for bit in msequence_bits(mode)], dtype=np.int64)


def header_chips(mode):
    return np.array([1 - 2 * bit for bit in header_bits(mode)], dtype=np.int64)


_TABLES = {}


def _tables(mode):
    if mode.name not in _TABLES:
        sequence = chips(mode)
        columns = np.arange(mode.sequence)
        circulant = np.array(
            [sequence[(columns - lag) % mode.sequence] for lag in range(LAGS)],
            dtype=np.int64,
        )
        _TABLES[mode.name] = (sequence, header_chips(mode), circulant)
    return _TABLES[mode.name]


def twiddles():
    real = [round(16384 * math.cos(2 * math.pi * t / 256)) for t in range(128)]
    imaginary = [round(-16384 * math.sin(2 * math.pi * t / 256)) for t in range(128)]
    return real, imaginary


TWIDDLE_REAL, TWIDDLE_IMAGINARY = twiddles()


# registers

class Config:
    """Register fields as the datapath sees them."""

    def __init__(self, registers, revision="1.1"):
        if revision not in REVISIONS:
            raise ValueError(f"unknown revision {revision}")
        self.registers = dict(registers)
        self.revision = revision

    @property
    def mode(self):
        return PN945 if self.registers[0x01] & 1 else PN420

    @property
    def passes(self):
        field = self.registers[0x02]
        return (field >> 4) & 3 if self.mode is PN945 else field & 3

    @property
    def pn_inv(self):
        return self.registers[0x03]

    @property
    def acq_threshold(self):
        return self.registers[0x04]

    @property
    def lock_threshold(self):
        return self.registers[0x05]

    @property
    def path_threshold(self):
        return self.registers[0x06]

    @property
    def echo_boundary(self):
        return max(self.registers[0x14] & 0xFF, BOUNDARY_MIN)

    @property
    def smooth_shift(self):
        return self.registers[0x07] & 3

    @property
    def avg_shift(self):
        return (self.registers[0x07] >> 4) & 3

    @property
    def csi_shift(self):
        return (self.registers[0x07] >> 8) & 15

    @property
    def csi_default(self):
        return (self.registers[0x07] >> 12) & 15


def registers_after(writes):
    registers = dict(REGISTER_RESET)
    for address, data in writes:
        if address in registers:
            registers[address] = data & 0xFFFF
    return registers


# acquisition search

def acquisition_search(span_i, span_q, mode):
    """Return o_pk, mag(o_pk) and mag(o) for every offset of the span."""
    sequence = _tables(mode)[0][: mode.search]
    span_i = np.asarray(span_i, dtype=np.int64)
    span_q = np.asarray(span_q, dtype=np.int64)
    windows_i = np.lib.stride_tricks.sliding_window_view(span_i, mode.search)[: mode.frame]
    windows_q = np.lib.stride_tricks.sliding_window_view(span_q, mode.search)[: mode.frame]
    correlation_i = windows_i @ sequence
    correlation_q = windows_q @ sequence
    magnitudes = (correlation_i >> 4) ** 2 + (correlation_q >> 4) ** 2
    offset = int(np.argmax(magnitudes))
    return offset, int(magnitudes[offset]), magnitudes


# estimate (correlator)

def window_start(mode, revision):
    return mode.prefix if revision == "1.0" else WINDOW_START[mode.name]


def restore_addresses(mode, echo_depth):
    """Window positions that a PN420 re-estimate reads from the workspace, with addresses."""
    if mode is PN945:
        return []
    positions = [(position, position) for position in range(WINDOW_START["pn420"], LAGS)]
    if echo_depth >= 2:
        positions += [(position, position - (LAGS - 1))
                      for position in range(mode.header - echo_depth, mode.header - 1)]
    return positions


def estimate_window(header_i, header_q, workspace_i, workspace_q, use_workspace, mode,
                    revision="1.0", echo_depth=0):
    start = window_start(mode, revision)
    window_i = [int(value) for value in header_i[start:start + mode.sequence]]
    window_q = [int(value) for value in header_q[start:start + mode.sequence]]
    if not use_workspace:
        return window_i, window_q
    if revision == "1.0":
        sources = [(position, position) for position in range(start, LAGS)]
    else:
        sources = restore_addresses(mode, echo_depth)
    for position, address in sources:
        window_i[position - start] = workspace_i[address]
        window_q[position - start] = workspace_q[address]
    return window_i, window_q


def correlate(window_i, window_q, mode, revision="1.0"):
    """Return g_i, g_q for lags 0..255, counted from the header start."""
    circulant = _tables(mode)[2]
    phase = window_start(mode, revision) - mode.prefix
    circulant = np.roll(circulant, -phase, axis=1) if phase else circulant
    sum_i = circulant @ np.asarray(window_i, dtype=np.int64)
    sum_q = circulant @ np.asarray(window_q, dtype=np.int64)
    gain_i = [saturate(round_shift(int(value), mode.shift), 16) for value in sum_i]
    gain_q = [saturate(round_shift(int(value), mode.shift), 16) for value in sum_q]
    return gain_i, gain_q


# path selection

class PathList:
    def __init__(self):
        self.lags = []
        self.gain_i = []
        self.gain_q = []
        self.active = []
        self.magnitude = []
        self.peak = 0
        self.smooth_i = []
        self.smooth_q = []

    @property
    def active_count(self):
        return sum(self.active)

    def active_paths(self):
        for index in range(PATHS):
            if self.active[index]:
                yield self.lags[index], self.gain_i[index], self.gain_q[index]


def select_paths(gain_i, gain_q, smooth_prev_i, smooth_prev_q, cir_first, mode,
                 smooth_shift, path_threshold):
    paths = PathList()
    magnitudes = []
    for lag in range(LAGS):
        if cir_first:
            smooth_i = gain_i[lag]
            smooth_q = gain_q[lag]
        else:
            smooth_i = smooth_prev_i[lag] + ((gain_i[lag] - smooth_prev_i[lag]) >> smooth_shift)
            smooth_q = smooth_prev_q[lag] + ((gain_q[lag] - smooth_prev_q[lag]) >> smooth_shift)
        paths.smooth_i.append(smooth_i)
        paths.smooth_q.append(smooth_q)
        magnitudes.append(smooth_i * smooth_i + smooth_q * smooth_q)

    # lag 255 repeats lag 0 in pn420
    candidates = range(LAGS - 1) if mode is PN420 else range(LAGS)
    order = sorted(candidates, key=lambda lag: (-magnitudes[lag], lag))
    for lag in order[:PATHS]:
        paths.lags.append(lag)
        paths.gain_i.append(gain_i[lag])
        paths.gain_q.append(gain_q[lag])
        paths.magnitude.append(magnitudes[lag])
        paths.active.append((magnitudes[lag] >> 12) >= path_threshold)
    paths.peak = max(
        (gain_i[lag] ** 2 + gain_q[lag] ** 2) >> 12 for lag in candidates
    )
    return paths


# cancellation

def body_gains(paths, pn_inv):
    """hq per list entry, Q2.14."""
    gains = []
    for index in range(PATHS):
        sum_u = paths.gain_i[index] + paths.gain_q[index]
        difference_u = paths.gain_q[index] - paths.gain_i[index]
        gains.append((
            saturate(round_shift(sum_u * pn_inv, 13), 16),
            saturate(round_shift(difference_u * pn_inv, 13), 16),
        ))
    return gains


def tails(paths, gains, body_i, body_q, mode):
    """Return TB_i, TB_q, TH_i, TH_q for n = 0..255."""
    header = _tables(mode)[1]
    body_i_acc = [0] * LAGS
    body_q_acc = [0] * LAGS
    header_i_acc = [0] * LAGS
    header_q_acc = [0] * LAGS
    for index in range(PATHS):
        if not paths.active[index]:
            continue
        lag = paths.lags[index]
        gain_i = paths.gain_i[index]
        gain_q = paths.gain_q[index]
        hq_i, hq_q = gains[index]
        for n in range(lag):
            sample_i = int(body_i[BODY + n - lag])
            sample_q = int(body_q[BODY + n - lag])
            body_i_acc[n] += hq_i * sample_i - hq_q * sample_q
            body_q_acc[n] += hq_i * sample_q + hq_q * sample_i
            chip = int(header[mode.header + n - lag])
            header_i_acc[n] += gain_i * chip
            header_q_acc[n] += gain_q * chip
    return (
        [round_shift(value, 14) for value in body_i_acc],
        [round_shift(value, 14) for value in body_q_acc],
        [round_shift(value, 4) for value in header_i_acc],
        [round_shift(value, 4) for value in header_q_acc],
    )


def clean_header(header_i, header_q, body_tail):
    tail_i, tail_q = body_tail
    return (
        [saturate(int(header_i[n]) - tail_i[n], 16) for n in range(LAGS)],
        [saturate(int(header_q[n]) - tail_q[n], 16) for n in range(LAGS)],
    )


def correct_body_head(body_i, body_q, body_tail, header_tail):
    tail_i, tail_q = body_tail
    header_tail_i, header_tail_q = header_tail
    return (
        [saturate(int(body_i[n]) - header_tail_i[n] + tail_i[n], 10) for n in range(LAGS)],
        [saturate(int(body_q[n]) - header_tail_q[n] + tail_q[n], 10) for n in range(LAGS)],
    )


# revision 1.1: path classes, rebuilt header, overlap-add body tail

def path_bounds(paths, mode, boundary):
    """Return late_max, the largest active late lag, and echo_depth, the deepest pre-echo.

    In PN420 an active lag at or above the boundary is a pre-echo of delay lag - 255.
    """
    late_max = 0
    echo_depth = 0
    for lag, _, _ in paths.active_paths():
        if mode is PN420 and lag >= boundary:
            echo_depth = max(echo_depth, mode.sequence - lag)
        else:
            late_max = max(late_max, lag)
    return late_max, echo_depth


def rebuild_header(paths, positions, mode, saturated=True):
    """Header at the given positions as every active path puts it, cyclically extended."""
    sequence = _tables(mode)[0]
    rebuilt_i = []
    rebuilt_q = []
    for position in positions:
        sum_i = sum_q = 0
        for lag, gain_i, gain_q in paths.active_paths():
            chip = int(sequence[(position - lag - mode.prefix) % mode.sequence])
            sum_i += gain_i * chip
            sum_q += gain_q * chip
        rebuilt_i.append(round_shift(sum_i, 4))
        rebuilt_q.append(round_shift(sum_q, 4))
    if saturated:
        rebuilt_i = [saturate(value, 16) for value in rebuilt_i]
        rebuilt_q = [saturate(value, 16) for value in rebuilt_q]
    return rebuilt_i, rebuilt_q


def head_terms(paths, mode, boundary, n):
    """Q(n): the header tail of H(k) from later paths plus the rebuilt H(k+1) head P(n)."""
    sequence = _tables(mode)[0]
    tail_i = tail_q = rebuilt_i = rebuilt_q = 0
    for lag, gain_i, gain_q in paths.active_paths():
        late = mode is PN945 or lag < boundary
        if late and lag > n:
            chip = int(sequence[(n - lag - mode.prefix + mode.header) % mode.sequence])
            tail_i += gain_i * chip
            tail_q += gain_q * chip
        else:
            chip = int(sequence[(n - lag - mode.prefix) % mode.sequence])
            rebuilt_i += gain_i * chip
            rebuilt_q += gain_q * chip
    return tail_i, tail_q, rebuilt_i, rebuilt_q


HEAD_SAMPLES = 258


def final_head(paths, mode, boundary, header_i, header_q, body_i, body_q):
    """Body head with overlap-add: y_B - TH + TB, TB = y_H - P, up to the last late lag."""
    late_max, _ = path_bounds(paths, mode, boundary)
    head_i = []
    head_q = []
    tail_i = []
    tail_q = []
    for n in range(HEAD_SAMPLES):
        if n >= late_max:
            head_i.append(int(body_i[n]))
            head_q.append(int(body_q[n]))
            if n < LAGS:
                tail_i.append(0)
                tail_q.append(0)
            continue
        header_tail_i, header_tail_q, rebuilt_i, rebuilt_q = head_terms(paths, mode, boundary, n)
        head_i.append(saturate(int(body_i[n]) + int(header_i[n])
                               - round_shift(header_tail_i + rebuilt_i, 4), 10))
        head_q.append(saturate(int(body_q[n]) + int(header_q[n])
                               - round_shift(header_tail_q + rebuilt_q, 4), 10))
        tail_i.append(int(header_i[n]) - round_shift(rebuilt_i, 4))
        tail_q.append(int(header_q[n]) - round_shift(rebuilt_q, 4))
    return head_i, head_q, tail_i, tail_q


def residual_input(header_i, header_q, mode):
    """The header's last 256 received samples, at workspace addresses 0..255."""
    base = mode.header - LAGS
    return ([int(value) for value in header_i[base:]],
            [int(value) for value in header_q[base:]])


def residual_11(workspace_i, workspace_q, paths, mode, late_max, echo_depth):
    """e(i) over header positions Nh - 256 + i, zero where a body sample reaches in PN420."""
    base = mode.header - LAGS
    positions = [base + index for index in range(LAGS)]
    rebuilt_i, rebuilt_q = rebuild_header(paths, positions, mode, saturated=False)
    error_i = []
    error_q = []
    for index, position in enumerate(positions):
        if mode is PN420 and (position < late_max or position >= mode.header - echo_depth):
            error_i.append(0)
            error_q.append(0)
        else:
            error_i.append(saturate(workspace_i[index] - rebuilt_i[index], 16))
            error_q.append(saturate(workspace_q[index] - rebuilt_q[index], 16))
    return error_i, error_q


# residual and spectrum

def residual(clean_i, clean_q, paths, mode):
    """Return e(n) in natural order, n = 0..255."""
    header = _tables(mode)[1]
    own_i = [0] * LAGS
    own_q = [0] * LAGS
    for lag, gain_i, gain_q in paths.active_paths():
        for n in range(lag, LAGS):
            chip = int(header[n - lag])
            own_i[n] += gain_i * chip
            own_q[n] += gain_q * chip
    return (
        [saturate(clean_i[n] - round_shift(own_i[n], 4), 16) for n in range(LAGS)],
        [saturate(clean_q[n] - round_shift(own_q[n], 4), 16) for n in range(LAGS)],
    )


def workspace_order(values_i, values_q):
    """Place e(n) at workspace address bitrev8(n)."""
    ordered_i = [0] * LAGS
    ordered_q = [0] * LAGS
    for n in range(LAGS):
        ordered_i[bit_reverse8(n)] = values_i[n]
        ordered_q[bit_reverse8(n)] = values_q[n]
    return ordered_i, ordered_q


def fft256(data_i, data_q):
    """In-place radix-2 DIT over the workspace, input in bit-reversed order."""
    values_i = list(data_i)
    values_q = list(data_q)
    for stage in range(8):
        half = 1 << stage
        for base in range(0, LAGS, 2 * half):
            for k in range(half):
                t = k * (128 // half)
                twiddle_real = TWIDDLE_REAL[t]
                twiddle_imaginary = TWIDDLE_IMAGINARY[t]
                top = base + k
                bottom = top + half
                rotated_i = round_shift(
                    values_i[bottom] * twiddle_real - values_q[bottom] * twiddle_imaginary, 14)
                rotated_q = round_shift(
                    values_i[bottom] * twiddle_imaginary + values_q[bottom] * twiddle_real, 14)
                values_i[top], values_i[bottom] = (
                    (values_i[top] + rotated_i) >> 1, (values_i[top] - rotated_i) >> 1)
                values_q[top], values_q[bottom] = (
                    (values_q[top] + rotated_q) >> 1, (values_q[top] - rotated_q) >> 1)
        for value in values_i + values_q:
            if saturate(value, 16) != value:
                raise OverflowError(f"fft stage {stage} leaves the 16-bit workspace")
    return values_i, values_q


def power(spectrum_i, spectrum_q):
    return [min(65535, spectrum_i[b] ** 2 + spectrum_q[b] ** 2) for b in range(LAGS)]


def update_spectrum(spectrum, powers, spec_first, avg_shift):
    if spec_first:
        return list(powers)
    return [spectrum[b] + ((powers[b] - spectrum[b]) >> avg_shift) for b in range(LAGS)]


def carrier_bins():
    return [((256 * carrier + 1890) // 3780) % 256 for carrier in range(BODY)]


CARRIER_BINS = carrier_bins()


def csi_weights(spectrum, spectrum_valid, csi_default, csi_shift):
    if not spectrum_valid:
        return [csi_default] * BODY
    weights = []
    for carrier in range(BODY):
        quantized = spectrum[CARRIER_BINS[carrier]] >> csi_shift
        weights.append(15 - min(15, quantized.bit_length()))
    return weights


# one frame

class Estimate:
    def __init__(self, pass_index, window, gains, paths):
        self.pass_index = pass_index
        self.window_i, self.window_q = window
        self.gain_i, self.gain_q = gains
        self.paths = paths


class FrameResult:
    """Everything the datapath computes for one frame, unit by unit."""

    def __init__(self):
        self.estimates = []
        self.locked = False
        self.cancel_passes = []
        self.clean_i = self.clean_q = None
        self.head_i = self.head_q = None
        self.body_tail = self.header_tail = None
        self.gains = None
        self.residual_i = self.residual_q = None
        self.fft_in = self.fft_out = None
        self.powers = None

    @property
    def final(self):
        return self.estimates[-1]


def process_frame(mode, config, header_i, header_q, body_i, body_q, cir_first,
                  smooth_prev_i, smooth_prev_q, given_paths=None):
    """Estimate, lock check, passes, final correction and residual FFT of one frame.

    header_* hold the Nh samples of H(k+1), body_* the 3780 samples of B(k). With
    given_paths the estimate is skipped and the final correction and residual use that
    path list (the genie run of the revision's checks).
    """
    revision = config.revision
    result = FrameResult()
    workspace_i = [0] * LAGS
    workspace_q = [0] * LAGS
    echo_depth = 0

    def estimate(pass_index):
        use_workspace = pass_index > 0 and (revision == "1.0" or mode is PN420)
        window = estimate_window(header_i, header_q, workspace_i, workspace_q, use_workspace,
                                 mode, revision, echo_depth)
        gains = correlate(window[0], window[1], mode, revision)
        paths = select_paths(gains[0], gains[1], smooth_prev_i, smooth_prev_q, cir_first,
                             mode, config.smooth_shift, config.path_threshold)
        result.estimates.append(Estimate(pass_index, window, gains, paths))
        return paths

    if given_paths is None:
        paths = estimate(0)
        if paths.peak < config.lock_threshold:
            return result
    else:
        paths = given_paths
    result.locked = True

    for pass_index in range(1, config.passes + 1 if given_paths is None else 1):
        if revision == "1.0":
            gains = body_gains(paths, config.pn_inv)
            tail_i, tail_q, _, _ = tails(paths, gains, body_i, body_q, mode)
            workspace_i, workspace_q = clean_header(header_i, header_q, (tail_i, tail_q))
            result.cancel_passes.append((paths, gains, (tail_i, tail_q),
                                         (workspace_i, workspace_q)))
        else:
            _, echo_depth = path_bounds(paths, mode, config.echo_boundary)
            restored = restore_addresses(mode, echo_depth)
            rebuilt_i, rebuilt_q = rebuild_header(paths, [position for position, _ in restored],
                                                  mode)
            for (_, address), value_i, value_q in zip(restored, rebuilt_i, rebuilt_q):
                workspace_i[address] = value_i
                workspace_q[address] = value_q
            result.cancel_passes.append((paths, restored, (rebuilt_i, rebuilt_q)))
        paths = estimate(pass_index)

    result.final_paths = paths
    if revision == "1.0":
        result.gains = body_gains(paths, config.pn_inv)
        tail_i, tail_q, header_tail_i, header_tail_q = tails(paths, result.gains, body_i,
                                                             body_q, mode)
        result.body_tail = (tail_i, tail_q)
        result.header_tail = (header_tail_i, header_tail_q)
        result.clean_i, result.clean_q = clean_header(header_i, header_q, result.body_tail)
        result.head_i, result.head_q = correct_body_head(body_i, body_q, result.body_tail,
                                                         result.header_tail)
        result.residual_i, result.residual_q = residual(result.clean_i, result.clean_q,
                                                        paths, mode)
    else:
        result.late_max, result.echo_depth = path_bounds(paths, mode, config.echo_boundary)
        head_i, head_q, tail_i, tail_q = final_head(paths, mode, config.echo_boundary,
                                                    header_i, header_q, body_i, body_q)
        result.head_i, result.head_q = head_i[:LAGS], head_q[:LAGS]
        result.body_tail = (tail_i, tail_q)
        result.clean_i, result.clean_q = residual_input(header_i, header_q, mode)
        result.residual_i, result.residual_q = residual_11(
            result.clean_i, result.clean_q, paths, mode, result.late_max, result.echo_depth)

    # residual fft
    result.fft_in = workspace_order(result.residual_i, result.residual_q)
    result.fft_out = fft256(*result.fft_in)
    result.powers = power(*result.fft_out)
    return result


# whole chip

class Timing:
    """Schedule bounds in clk cycles, used only where an outcome depends on them.

    The lock check of a failed frame ends check_cycles after the frame is READY, and a
    frame's work (processing, output and spectrum update) ends within busy_cycles.
    """

    def __init__(self, check_cycles=None, busy_cycles=60000, bist_cycles=25000):
        self.check_cycles = check_cycles
        self.busy_cycles = busy_cycles
        self.bist_cycles = bist_cycles

    def check_lines(self, mode):
        cycles = self.check_cycles
        if cycles is None:
            cycles = 16 * (mode.sequence + 24) + 300
        return math.ceil(cycles / CYCLES_PER_LINE)

    def busy_lines(self):
        return math.ceil(self.busy_cycles / CYCLES_PER_LINE)

    @staticmethod
    def first_output_lines(mode, passes):
        # lower bound: every estimate reads Nm samples in each of 16 sweeps
        return math.floor((passes + 1) * 16 * mode.sequence / CYCLES_PER_LINE)


class OutputFrame:
    def __init__(self, frame, ready_line, mode, samples_i, samples_q, weights, result,
                 passes, spectrum_valid):
        self.frame = frame
        self.ready_line = ready_line
        self.mode = mode
        self.samples_i = samples_i
        self.samples_q = samples_q
        self.weights = weights
        self.result = result
        self.passes = passes
        self.spectrum_valid = spectrum_valid

    @property
    def active_paths(self):
        return self.result.final.paths.active_count


class Acquisition:
    def __init__(self, mode, start, start_line):
        self.mode = mode
        self.start = start
        self.start_line = start_line
        self.locked = False
        self.offset = None
        self.peak = None
        self.first_frame = None


class Chip:
    def __init__(self, config_writes, timing=None, revision="1.1"):
        self.revision = revision
        self.config_writes = list(config_writes)
        self.timing = timing or Timing()
        self.registers = registers_after(self.config_writes)
        self.frames = []
        self.acquisitions = []
        self.frames_out = 0
        self.frames_lost = 0
        self.log = []

    @property
    def config(self):
        return Config(self.registers, self.revision)

    # state changes

    def reset_datapath(self):
        self.state = "acquire"
        self.search_start = None
        self.cir_first = True
        self.smooth_i = [0] * LAGS
        self.smooth_q = [0] * LAGS
        self.spectrum = [0] * LAGS
        self.spec_first = True
        self.spectrum_valid = False
        self.pending_loss = None
        self.frames_out = 0
        self.frames_lost = 0
        self.force_flag = True

    def restart_acquisition(self):
        self.state = "acquire"
        self.search_start = None
        self.pending_loss = None
        self.cir_first = True
        self.spec_first = True
        self.spectrum_valid = False

    def lose_lock(self, line, reason):
        if self.state == "locked":
            started = 0
            frame = self.next_frame
            while self.header_start(frame) < self.count:
                started += 1
                frame += 1
            self.frames_lost += started
            self.log.append((line, f"lock lost ({reason}), {started} frames lost"))
        self.restart_acquisition()

    def header_start(self, frame):
        return self.frame_base + frame * self.mode.frame

    def ready_position(self, frame):
        return self.header_start(frame + 1) + self.mode.header - 1

    # events

    def apply_event(self, code, line):
        next_valid = self.next_valid_line(line)
        if code == EVENT_BIST:
            settle = math.ceil(self.timing.bist_cycles / CYCLES_PER_LINE)
        else:
            settle = 64
        if next_valid is not None and next_valid < line + settle:
            raise AmbiguousTiming(f"event {code:02x} at line {line}: samples resume at "
                                  f"line {next_valid}, before the event has settled")
        if code in (EVENT_DATAPATH_RESET, EVENT_BIST):
            self.log.append((line, f"event {code:02x}: datapath held"))
            self.reset_datapath()
        elif code == EVENT_RST_N:
            self.log.append((line, "event 03: rst_n pulse, configuration again"))
            self.registers = registers_after(self.config_writes)
            self.reset_datapath()
        elif code == EVENT_SAMPLE_RESET:
            self.lose_lock(line, "sample reset")
            self.force_flag = True
        elif code == EVENT_MODE_TOGGLE:
            self.lose_lock(line, "mode change")
            self.registers[0x01] ^= 1
            self.log.append((line, f"mode now {self.config.mode.name}"))
        else:
            raise ValueError(f"unknown event code {code:#x} at line {line}")

    def next_valid_line(self, line):
        index = np.searchsorted(self.valid_lines, line)
        return int(self.valid_lines[index]) if index < len(self.valid_lines) else None

    # samples

    def take_sample(self, line, sample_i, sample_q, flag):
        position = self.count
        if flag:
            self.restart_acquisition()
            self.search_start = position
            self.mode = self.config.mode
        self.sample_i[position] = sample_i
        self.sample_q[position] = sample_q
        self.sample_line[position] = line
        self.count += 1

        if self.state == "acquire":
            if self.search_start is None:
                self.search_start = position
                self.mode = self.config.mode
            if position == self.search_start + self.mode.frame + self.mode.search - 2:
                self.search(line)
        elif self.state == "locked":
            if position == self.ready_position(self.next_frame):
                self.frame_ready(line)

    def search(self, line):
        mode = self.mode
        start = self.search_start
        end = start + mode.frame + mode.search - 1
        acquisition = Acquisition(mode, start, int(self.sample_line[start]))
        offset, magnitude, _ = acquisition_search(
            self.sample_i[start:end], self.sample_q[start:end], mode)
        acquisition.offset = offset
        acquisition.peak = magnitude >> 12
        self.acquisitions.append(acquisition)
        if magnitude >> 12 < self.config.acq_threshold:
            self.search_start = start + mode.frame + mode.search
            return
        acquisition.locked = True
        self.state = "locked"
        self.frame_base = start + offset - mode.prefix
        span_end = start + mode.frame + mode.search - 1
        self.next_frame = (span_end - self.frame_base) // mode.frame + 1
        acquisition.first_frame = self.next_frame
        self.acquisition = acquisition
        self.log.append((line, f"lock {mode.name} at offset {offset}, peak {magnitude >> 12}, "
                               f"k0 {self.next_frame}"))

    # frames

    def upcoming(self, line, window, gap_starts=False):
        """First event, gap flag or, with gap_starts, gap in (line, line + window]."""
        found = None
        for event_line, code in self.events:
            if line < event_line <= line + window:
                found = (event_line, code)
                break
        marks = [(self.flag_lines, "gap")]
        if gap_starts:
            marks.append((self.gap_lines, "gap start"))
        for mark_lines, name in marks:
            index = np.searchsorted(mark_lines, line, side="right")
            if index < len(mark_lines) and mark_lines[index] <= line + window:
                mark_line = int(mark_lines[index])
                if found is None or mark_line < found[0]:
                    found = (mark_line, name)
        return found

    def frame_ready(self, line):
        mode = self.mode
        config = self.config
        frame = self.next_frame
        self.next_frame += 1
        header = self.header_start(frame + 1)
        body = self.header_start(frame) + mode.header
        result = process_frame(
            mode, config,
            self.sample_i[header:header + mode.header],
            self.sample_q[header:header + mode.header],
            self.sample_i[body:body + BODY],
            self.sample_q[body:body + BODY],
            self.cir_first, self.smooth_i, self.smooth_q,
        )

        if not result.locked:
            check = self.timing.check_lines(mode)
            interfering = self.upcoming(line, check, gap_starts=True)
            if interfering is not None:
                raise AmbiguousTiming(f"{interfering} during the lock check of frame {frame}")
            self.frames_lost += 1
            self.log.append((line, f"frame {frame} fails the lock check "
                                   f"(peak {result.final.paths.peak})"))
            self.pending_loss = line + check
            return

        # a gap that starts in this window ends the lock, but the frame still completes
        # with the history it started with
        interfering = self.upcoming(line, self.timing.busy_lines())
        if interfering is not None:
            event_line, code = interfering
            early = event_line < line + Timing.first_output_lines(mode, config.passes)
            if code in (EVENT_DATAPATH_RESET, EVENT_RST_N, EVENT_BIST) and early:
                self.log.append((line, f"frame {frame} dropped by event {code:02x}"))
                return
            if code == EVENT_MODE_TOGGLE and early:
                self.frames_lost += 1
                self.log.append((line, f"frame {frame} dropped by the mode change"))
                return
            raise AmbiguousTiming(f"{interfering} while frame {frame} is in flight")

        # cir write with the final estimate
        final = result.final.paths
        self.smooth_i = list(final.smooth_i)
        self.smooth_q = list(final.smooth_q)
        self.cir_first = False

        samples_i = [int(value) for value in self.sample_i[body:body + BODY]]
        samples_q = [int(value) for value in self.sample_q[body:body + BODY]]
        samples_i[:LAGS] = result.head_i
        samples_q[:LAGS] = result.head_q
        weights = csi_weights(self.spectrum, self.spectrum_valid, config.csi_default,
                              config.csi_shift)
        self.frames.append(OutputFrame(frame, line, mode, samples_i, samples_q, weights,
                                       result, config.passes, self.spectrum_valid))
        self.frames_out += 1
        self.log.append((line, f"frame {frame} out, {final.active_count} active paths"))

        # spectrum update after the output
        self.spectrum = update_spectrum(self.spectrum, result.powers, self.spec_first,
                                        config.avg_shift)
        self.spec_first = False
        self.spectrum_valid = True

    # run

    def run(self, lines, events):
        """lines holds (valid, I, Q) per ADC line, events holds (line, code) pairs."""
        lines = list(lines)
        self.events = sorted(events)
        total = len(lines)
        valid = np.array([bool(entry[0]) for entry in lines], dtype=bool)
        self.valid_lines = np.flatnonzero(valid)
        previous = np.concatenate(([False], valid[:-1]))
        self.flag_lines = np.flatnonzero(valid & ~previous)
        self.gap_lines = np.flatnonzero(~valid & previous)
        self.sample_i = np.zeros(total, dtype=np.int64)
        self.sample_q = np.zeros(total, dtype=np.int64)
        self.sample_line = np.zeros(total, dtype=np.int64)
        self.count = 0
        self.mode = self.config.mode
        self.reset_datapath()

        by_line = {}
        for line, code in self.events:
            by_line.setdefault(line, []).append(code)

        previous_valid = False
        for line in range(total):
            for code in by_line.get(line, ()):
                self.apply_event(code, line)
            if self.pending_loss is not None and line >= self.pending_loss:
                self.lose_lock(line, "lock check")
            entry = lines[line]
            if not entry[0]:
                if self.state == "locked":
                    self.lose_lock(line, "gap")
                previous_valid = False
                continue
            flag = self.force_flag or not previous_valid
            self.force_flag = False
            previous_valid = True
            self.take_sample(line, entry[1], entry[2], flag)

        # the testbench holds adc_valid low after the last line, so a lock ends there
        if self.state == "locked":
            self.lose_lock(total, "gap after the last line")
        return self


# case files

def read_hex(path):
    values = []
    for text in pathlib.Path(path).read_text().splitlines():
        text = text.split("//")[0].strip()
        if text:
            values.append(int(text, 16))
    return values


def load_case(folder):
    folder = pathlib.Path(folder)
    writes = []
    for word in read_hex(folder / "config.hex"):
        if word == 0xFFFFFF:
            break
        writes.append(((word >> 16) & 0xFF, word & 0xFFFF))
    lines = []
    for word in read_hex(folder / "adc.hex"):
        lines.append(((word >> 20) & 1, to_signed(word, 10), to_signed(word >> 10, 10)))
    events = []
    for word in read_hex(folder / "events.hex"):
        if word == 0xFFFFFFFF:
            break
        events.append((word >> 8, word & 0xFF))
    return writes, lines, events


def frame_words(frame):
    words = []
    for n in range(BODY):
        words.append((frame.weights[n] << 20) | ((frame.samples_q[n] & 0x3FF) << 10)
                     | (frame.samples_i[n] & 0x3FF))
    return words


def check_case(folder):
    """Run the model on a case folder and compare with its expected files."""
    folder = pathlib.Path(folder)
    writes, lines, events = load_case(folder)
    chip = Chip(writes).run(lines, events)
    expected = read_hex(folder / "expect.hex")
    ready = read_hex(folder / "frames.hex")
    lost = read_hex(folder / "lost.hex")
    words = [word for frame in chip.frames for word in frame_words(frame)]
    problems = []
    if words != expected:
        problems.append(f"expect.hex differs ({len(words)} against {len(expected)} words)")
        for index, (word, other) in enumerate(zip(words, expected)):
            if word != other:
                problems.append(f"first difference in frame {index // BODY}, sample "
                                f"{index % BODY}: model {word:06x}, file {other:06x}")
                break
    if [frame.ready_line for frame in chip.frames] != ready:
        problems.append("frames.hex differs")
    if lost != [chip.frames_lost & 0xFFFF]:
        problems.append(f"lost.hex differs ({chip.frames_lost} against {lost})")
    return chip, problems


def main():
    parser = argparse.ArgumentParser(
        description="Run the PNIE model on case folders and compare with their expected "
                    "output (expect.hex, frames.hex, lost.hex).")
    parser.add_argument("cases", nargs="+", help="case folders, such as tests/cases/pn420")
    parser.add_argument("--log", action="store_true", help="print the model's event log")
    arguments = parser.parse_args()
    failed = 0
    for folder in arguments.cases:
        chip, problems = check_case(folder)
        if arguments.log:
            for line, text in chip.log:
                print(f"  line {line:6d}: {text}")
        status = "FAIL" if problems else "ok"
        print(f"{status} {folder}: {len(chip.frames)} frames out, {chip.frames_lost} lost")
        for problem in problems:
            print(f"  {problem}")
        failed += bool(problems)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
