#!/usr/bin/env python3
import argparse
import math
import os
import sys

for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy as np

import gen_cases
import pnie_model as model
from pnie_model import BODY, LAGS, PATHS, PN420
from pnie_signal import Channel, receive, transmit

AMPLITUDE = gen_cases.AMPLITUDE
REVISIONS = ("1.0", "1.1")
CASES = {
    "multipath": gen_cases.case_multipath,
    "pn420": gen_cases.case_pn420,
    "workload": gen_cases.case_workload,
    "preecho": gen_cases.case_preecho,
    "echoes": gen_cases.case_echoes,
}
ESTIMATE_CASES = ("multipath", "pn420", "workload")
HEAD_CASES = ESTIMATE_CASES + ("preecho", "echoes")


def decibels(energy, reference):
    value = 10 * math.log10(energy / reference)
    if not math.isfinite(value):
        raise ValueError(f"{energy} against {reference} has no finite ratio")
    return value


def energy(values):
    return float(np.sum(np.abs(values) ** 2))


def complex_samples(values_i, values_q):
    return np.asarray(values_i, dtype=float) + 1j * np.asarray(values_q, dtype=float)


def estimate_scale(mode):
    return mode.sequence * AMPLITUDE * (1 + 1j) / 2 ** mode.shift


def list_lag(mode, delay):
    # a pre-echo sits at the top of the pn420 lag range, because lag 255 is lag 0
    if 0 <= delay < LAGS:
        return delay
    if mode is PN420 and -LAGS < delay < 0:
        return mode.sequence + delay
    raise ValueError(f"delay {delay} has no lag in {mode.name}")


def genie_paths(taps):
    paths = model.PathList()
    for lag, gain in sorted(taps.items()):
        paths.lags.append(lag)
        paths.gain_i.append(model.saturate(int(round(gain.real)), 16))
        paths.gain_q.append(model.saturate(int(round(gain.imag)), 16))
        paths.active.append(True)
    spare = (lag for lag in range(LAGS) if lag not in taps)
    while len(paths.lags) < PATHS:
        paths.lags.append(next(spare))
        paths.gain_i.append(0)
        paths.gain_q.append(0)
        paths.active.append(False)
    if len(paths.lags) != PATHS:
        raise ValueError(f"{len(taps)} true paths do not fit the list")
    return paths


def cyclic_head(body, delays):
    convolved = np.zeros(BODY, dtype=complex)
    for delay, gain in delays:
        convolved += gain * np.roll(body, delay)
    return convolved[:LAGS]


def true_tail(body, delays):
    tail = np.zeros(LAGS, dtype=complex)
    for delay, gain in delays:
        for n in range(min(delay, LAGS)):
            tail[n] += gain * body[BODY + n - delay]
    return tail


# capture of a case's signal

def capture(name):
    records = []

    def transmit_hook(rng, mode, amplitude, pieces, body_rms=100.0):
        symbols, starts = transmit(rng, mode, amplitude, pieces, body_rms)
        records.append({"symbols": symbols, "starts": starts})
        return symbols, starts

    def receive_hook(rng, symbols, channel, sample_offset=0):
        records[-1]["channel"] = channel
        records[-1]["offset"] = sample_offset
        return receive(rng, symbols, channel, sample_offset)

    saved = gen_cases.transmit, gen_cases.receive
    gen_cases.transmit, gen_cases.receive = transmit_hook, receive_hook
    try:
        case = CASES[name](np.random.default_rng(gen_cases.SEEDS[name]))
    finally:
        gen_cases.transmit, gen_cases.receive = saved

    # frame positions below assume one stream from line 0 without gaps
    if len(records) != 1 or records[0]["offset"] != 0 or case.events:
        raise ValueError(f"{name}: not a single stream from line 0")
    if not all(case.valid):
        raise ValueError(f"{name}: adc_valid drops inside the stream")
    return case, records[0]


class FrameView:
    """One output frame with its transmitted body and channel in the chip's frame timing."""

    def __init__(self, chip, frame, record, mode):
        self.frame = frame
        self.mode = mode
        next_header = frame.ready_line - mode.header + 1
        header = next_header - mode.frame
        body = header + mode.header
        true_header = min(record["starts"], key=lambda start: abs(start - header))
        self.offset = header - true_header
        if abs(self.offset) >= mode.prefix:
            raise ValueError(f"frame {frame.frame} is {self.offset} samples off any header")

        self.header_i = chip.sample_i[next_header:next_header + mode.header]
        self.header_q = chip.sample_q[next_header:next_header + mode.header]
        self.body_i = chip.sample_i[body:body + BODY]
        self.body_q = chip.sample_q[body:body + BODY]
        first = LAGS + true_header + mode.header
        self.transmitted = record["symbols"][first:first + BODY]
        if len(self.transmitted) != BODY or len(self.header_i) != mode.header:
            raise ValueError(f"frame {frame.frame} runs past the stream")

        self.delays = [(lag - self.offset, gain) for lag, gain in record["channel"].paths]
        self.taps = {}
        for delay, gain in self.delays:
            lag = list_lag(mode, delay)
            self.taps[lag] = self.taps.get(lag, 0) + gain * estimate_scale(mode)
        self.reference = cyclic_head(self.transmitted, self.delays)
        self.genie = None

    def run_genie(self, config):
        self.genie = model.process_frame(
            self.mode, config, self.header_i, self.header_q, self.body_i, self.body_q,
            True, [0] * LAGS, [0] * LAGS, given_paths=genie_paths(self.taps))

    def head_error(self, values):
        return decibels(energy(values - self.reference), energy(self.reference))


class CaseRun:
    def __init__(self, name, case, record, revision):
        self.name = name
        self.revision = revision
        self.chip = model.Chip(case.writes, revision=revision).run(case.lines(), case.events)
        if [frame.ready_line for frame in self.chip.frames] != case.expected_ready:
            raise ValueError(f"{name} at {revision}: frames differ from the planned ones")
        if not self.chip.frames:
            raise ValueError(f"{name} at {revision}: no frame out")
        config = self.chip.config
        self.mode = config.mode
        self.avg_shift = config.avg_shift
        self.channel = record["channel"]
        self.views = [FrameView(self.chip, frame, record, self.mode)
                      for frame in self.chip.frames]
        for view in self.views:
            view.run_genie(config)


# figures

def body_tail_error(result, reference):
    tail = complex_samples(*result.body_tail)[:LAGS]
    return decibels(energy(tail - reference), energy(reference))


def two_path_tail(revision):
    rng = np.random.default_rng(11)
    paths = [(0, 1.0), (100, 0.5)]
    symbols, starts = transmit(rng, PN420, AMPLITUDE, [("frames", 2)])
    sample_i, sample_q = receive(rng, symbols, Channel(paths))
    body = starts[0] + PN420.header
    header = starts[1]
    transmitted = symbols[LAGS + body:LAGS + body + BODY]
    config = model.Config(model.registers_after(gen_cases.configuration(PN420)), revision)
    result = model.process_frame(
        PN420, config, sample_i[header:header + PN420.header],
        sample_q[header:header + PN420.header], sample_i[body:body + BODY],
        sample_q[body:body + BODY], True, [0] * LAGS, [0] * LAGS)
    if not result.locked:
        raise ValueError("two-path frame fails the lock check")
    return body_tail_error(result, true_tail(transmitted, paths))


def multipath_tail(run):
    return max(body_tail_error(view.frame.result, true_tail(view.transmitted, view.delays))
               for view in run.views)


def estimate_error(view):
    paths = view.frame.result.final.paths
    estimate = {lag: complex(gain_i, gain_q) for lag, gain_i, gain_q in paths.active_paths()}
    lags = set(estimate) | set(view.taps)
    error = sum(abs(estimate.get(lag, 0) - view.taps.get(lag, 0)) ** 2 for lag in lags)
    return decibels(error, sum(abs(gain) ** 2 for gain in view.taps.values()))


def worst_estimate(run):
    return max(estimate_error(view) for view in run.views)


def lag250_error(run):
    # lag 250 of the path list, in the chip's frame timing
    errors = []
    for view in run.views:
        if 250 not in view.taps:
            raise ValueError("no true path at lag 250")
        estimate = {lag: complex(gain_i, gain_q)
                    for lag, gain_i, gain_q in view.frame.result.final.paths.active_paths()}
        errors.append(100 * abs(estimate.get(250, 0) - view.taps[250]) / abs(view.taps[250]))
    return max(errors)


def averaged_spectrum(powers, avg_shift):
    spectrum = [0] * LAGS
    for index, frame_powers in enumerate(powers):
        if frame_powers is None:
            raise ValueError("frame without residual powers")
        spectrum = model.update_spectrum(spectrum, frame_powers, index == 0, avg_shift)
    return spectrum


def spectrum_decibels(value):
    # a bin under one LSB squared reads as one, the step of the spectrum memory
    return 10 * math.log10(max(float(value), 1.0))


def spectra(run):
    estimated = averaged_spectrum([view.frame.result.powers for view in run.views],
                                  run.avg_shift)
    genie = averaged_spectrum([view.genie.powers for view in run.views], run.avg_shift)
    return estimated, genie


def median_level(run):
    return float(np.median(spectra(run)[0]))


def genie_median_level(run):
    return float(np.median(spectra(run)[1]))


def median_excess(run):
    estimated, genie = spectra(run)
    return spectrum_decibels(np.median(estimated)) - spectrum_decibels(np.median(genie))


def tone_bin(channel):
    return int(round(channel.tone_frequency * LAGS)) % LAGS


class NoTone(Exception):
    pass


def tone_difference(run, estimated=None, genie=None):
    if not run.channel.tone_amplitude:
        raise NoTone
    if estimated is None:
        estimated, genie = spectra(run)
    bin_index = tone_bin(run.channel)
    return spectrum_decibels(estimated[bin_index]) - spectrum_decibels(genie[bin_index])


# residual e before the fft

def unmasked(run, result):
    if run.revision == "1.0" or run.mode is not PN420:
        return np.ones(LAGS, dtype=bool)
    positions = run.mode.header - LAGS + np.arange(LAGS)
    return (positions >= result.late_max) & (positions < run.mode.header - result.echo_depth)


def residual_samples(result):
    return complex_samples(result.residual_i, result.residual_q)


def residual_rms(run, which):
    total = 0.0
    count = 0
    for view in run.views:
        estimated = residual_samples(view.frame.result)
        genie = residual_samples(view.genie)
        if which == "estimate":
            values, mask = estimated, unmasked(run, view.frame.result)
        elif which == "genie":
            values, mask = genie, unmasked(run, view.genie)
        else:
            values = estimated - genie
            mask = unmasked(run, view.frame.result) & unmasked(run, view.genie)
        total += energy(values[mask])
        count += int(np.sum(mask))
    if not count:
        raise ValueError("every residual position is masked")
    return math.sqrt(total / count)


# spectrum in floating point, where the 16-bit one reads under one LSB squared

def float_powers(result):
    return np.abs(np.fft.fft(residual_samples(result) / LAGS)) ** 2


def float_average(powers, avg_shift):
    spectrum = None
    for frame_powers in powers:
        if spectrum is None:
            spectrum = np.array(frame_powers, dtype=float)
        else:
            spectrum = spectrum + (frame_powers - spectrum) / 2 ** avg_shift
    return spectrum


def float_spectra(run, exponent=0, genie_too=True):
    estimated = float_average([float_powers(view.frame.result)
                               * correction(run, view.frame.result, exponent)
                               for view in run.views], run.avg_shift)
    genie = float_average([float_powers(view.genie)
                           * correction(run, view.genie, exponent if genie_too else 0)
                           for view in run.views], run.avg_shift)
    return estimated, genie


def float_median(run):
    return float(np.median(float_spectra(run)[0]))


def genie_float_median(run):
    return float(np.median(float_spectra(run)[1]))


def float_median_excess(run, exponent=0, genie_too=True):
    estimated, genie = float_spectra(run, exponent, genie_too)
    return decibels(np.median(estimated), np.median(genie))


# power correction for the K fitted paths, tried here only

def correction(run, result, exponent):
    active = result.final_paths.active_count
    return (run.mode.sequence / (run.mode.sequence - active)) ** exponent


def corrected_spectra(run, exponent, genie_too=True):
    def scaled(result, applied):
        factor = correction(run, result, exponent if applied else 0)
        return [min(65535, int(round(value * factor))) for value in result.powers]

    estimated = averaged_spectrum([scaled(view.frame.result, True) for view in run.views],
                                  run.avg_shift)
    genie = averaged_spectrum([scaled(view.genie, genie_too) for view in run.views],
                              run.avg_shift)
    return estimated, genie


def corrected_tone(exponent, genie_too=True):
    return lambda run: tone_difference(run, *corrected_spectra(run, exponent, genie_too))


def corrected_median(exponent, genie_too=True):
    return lambda run: float_median_excess(run, exponent, genie_too)


def head_excess(run):
    excess = []
    for view in run.views:
        head = complex_samples(view.frame.samples_i[:LAGS], view.frame.samples_q[:LAGS])
        genie = complex_samples(view.genie.head_i, view.genie.head_q)
        excess.append(view.head_error(head) - view.head_error(genie))
    return max(excess)


def head_level(run):
    return max(view.head_error(complex_samples(view.frame.samples_i[:LAGS],
                                               view.frame.samples_q[:LAGS]))
               for view in run.views)


def genie_head_level(run):
    return max(view.head_error(complex_samples(view.genie.head_i, view.genie.head_q))
               for view in run.views)


def raw_head_excess(run):
    excess = []
    for view in run.views:
        received = complex_samples(view.body_i[:LAGS], view.body_q[:LAGS])
        genie = complex_samples(view.genie.head_i, view.genie.head_q)
        excess.append(view.head_error(received) - view.head_error(genie))
    return max(excess)


# rows: target, case, figure, unit, limit, test (none for information)

def at_most(limit):
    return lambda value: value <= limit


def within(limit):
    return lambda value: abs(value) <= limit


TARGETS = [("T1 body tail", "two-path", two_path_tail, "dB", "<= -20 dB", at_most(-20.0)),
           ("T1 body tail", "multipath", multipath_tail, "dB", "<= -20 dB", at_most(-20.0))]
TARGETS += [("T2 estimate", name, worst_estimate, "dB", "<= -20 dB", at_most(-20.0))
            for name in ESTIMATE_CASES]
TARGETS += [("T2 estimate", "echoes", worst_estimate, "dB", "<= -20 dB", at_most(-20.0))]
TARGETS += [("T2 lag 250", name, lag250_error, "%", "<= 5 %", at_most(5.0))
            for name in ("multipath", "echoes")]
TARGETS += [("T3 median", name, median_excess, "dB", "<= +3 dB", at_most(3.0))
            for name in ESTIMATE_CASES]
TARGETS += [("T3 tone bin", name, tone_difference, "dB", "+-1 dB", within(1.0))
            for name in ESTIMATE_CASES]
TARGETS += [("T4 body head", name, head_excess, "dB", "<= +1 dB", at_most(1.0))
            for name in ESTIMATE_CASES + ("echoes",)]
TARGETS += [("T5 body head", name, head_level, "dB", "<= -20 dB", at_most(-20.0))
            for name in ("preecho", "echoes")]
TARGETS += [("T5 vs genie", "preecho", head_excess, "dB", "info", None)]
TARGETS += [(label, name, figure, "dB", "info", None)
            for label, figure, names in (("raw head", raw_head_excess, HEAD_CASES),
                                         ("head level", head_level, ESTIMATE_CASES),
                                         ("genie level", genie_head_level, HEAD_CASES))
            for name in names]
TARGETS += [(label, name, figure, "LSB2", "info", None)
            for label, figure in (("median", median_level), ("genie median", genie_median_level),
                                  ("float median", float_median),
                                  ("genie float median", genie_float_median))
            for name in ESTIMATE_CASES]
TARGETS += [("float median excess", name, float_median_excess, "dB", "info", None)
            for name in ESTIMATE_CASES]
TARGETS += [(label, name, lambda run, which=which: residual_rms(run, which), "LSB", "info", None)
            for label, which in (("e rms", "estimate"), ("genie e rms", "genie"),
                                 ("e - genie rms", "difference"))
            for name in ESTIMATE_CASES]
TARGETS += [(f"{label} x {factor}{scope}", "pn420", maker(exponent, genie_too), "dB", "info",
             None)
            for label, maker in (("tone bin", corrected_tone),
                                 ("float median excess", corrected_median))
            for genie_too, scope in ((True, ""), (False, ", estimate only"))
            for exponent, factor in ((1, "Nm/(Nm-K)"), (2, "(Nm/(Nm-K))^2"))]


def measure(figure, name, revision, runs):
    if name == "two-path":
        value = float(figure(revision))
    elif (name, revision) not in runs:
        raise ValueError("the case did not run")
    else:
        value = float(figure(runs[(name, revision)]))
    if not math.isfinite(value):
        raise ValueError(f"figure is {value}")
    return value


def significant(value):
    # three figures without an exponent, for spectrum bins well under one LSB squared
    if value == 0:
        return "0"
    digits = max(0, 2 - math.floor(math.log10(abs(value))))
    return f"{value:.{digits}f}"


def text(value, unit, status):
    if status == "no tone":
        return "-"
    if value is None:
        return "error"
    if unit == "dB":
        return f"{value:+.1f} dB"
    if unit == "LSB2":
        return f"{significant(value)} LSB2"
    return f"{value:.1f} {unit}"


def evaluate(runs, problems):
    rows = []
    for label, name, figure, unit, limit, test in TARGETS:
        values = []
        status = None
        for revision in REVISIONS:
            try:
                values.append(measure(figure, name, revision, runs))
            except NoTone:
                values.append(None)
                status = "no tone"
            except Exception as error:
                values.append(None)
                problems.append(f"{label} on {name} at {revision}: "
                                f"{type(error).__name__}: {error}")
        before, after = values
        if status is None or before is not None or after is not None:
            if before is None or after is None:
                status = "FAIL"
            elif test is None:
                status = "info"
            else:
                status = "pass" if test(after) else "FAIL"
        rows.append((label, name, text(before, unit, status), text(after, unit, status),
                     limit, status))
    return rows


def print_plain(rows):
    label_width = max(len(row[0]) for row in rows)
    value_width = max(len(value) for row in rows for value in row[2:4])
    print(f"{'target':{label_width}} {'case':10} {'1.0':>{value_width}} "
          f"{'1.1':>{value_width}}  {'limit':10} 1.1")
    for label, name, before, after, limit, status in rows:
        print(f"{label:{label_width}} {name:10} {before:>{value_width}} "
              f"{after:>{value_width}}  {limit:10} {status}")


def rst_cell(value):
    # a lone dash would open a bullet list inside the cell
    return "" if value == "-" else value


def print_rst(title, columns, rows):
    print(f".. list-table:: {title}")
    print("   :header-rows: 1")
    print()
    for row in [columns] + rows:
        cells = [rst_cell(value) for value in row]
        print(f"   * - {cells[0]}".rstrip())
        for cell in cells[1:]:
            print(f"     - {cell}".rstrip())
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rst", action="store_true",
                        help="print the figures as two list-tables, targets and information")
    arguments = parser.parse_args()

    problems = []
    runs = {}
    for name in CASES:
        try:
            case, record = capture(name)
            for revision in REVISIONS:
                runs[(name, revision)] = CaseRun(name, case, record, revision)
        except Exception as error:
            problems.append(f"case {name}: {type(error).__name__}: {error}")

    rows = evaluate(runs, problems)
    failed = sum(row[5] == "FAIL" for row in rows)
    if arguments.rst:
        columns = ["target", "case", "release 1.0", "release 1.1", "limit", "result"]
        print_rst("Targets of revision 1.1 on the reference model", columns,
                  [list(row) for row in rows if row[5] != "info"])
        print_rst("Further figures of the reference model", columns[:4],
                  [list(row[:4]) for row in rows if row[5] == "info"])
        report = sys.stderr
    else:
        print_plain(rows)
        report = sys.stdout

    # the summary goes to stderr with --rst, so that stdout pastes as it is
    for problem in problems:
        print(f"error: {problem}", file=report)
    if failed or problems:
        print(f"{failed} rows fail, {len(problems)} figures could not be computed", file=report)
        return 1
    print("every 1.1 target met", file=report)
    return 0


if __name__ == "__main__":
    sys.exit(main())
