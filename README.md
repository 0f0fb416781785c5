# PNIE

PNIE is a DTMB PN-header interference estimator, built as one flat chip in IHP SG13G2. It
takes baseband I/Q from a tuner's ADC at 7.56 Msps, estimates the channel from each PN420 or
PN945 frame header of GB 20600-2006, cancels the header's tail from the body and the body's
tail from the next header, and sends the cyclically reconstructed 3,780-sample body to an
FPGA decoder with a 4-bit weight per carrier. The core runs at 117 MHz, with nine SRAM macros
and a 59-pad ring.

<img src="doc/figures/layout.png" alt="routed layout" width="360">

The picture is release 2.0's routed layout (run 33, `make layout_image`), which run 34
rebuilt byte for byte.

## Release 2.0

This is release 2.0 of PNIE, a base-layer revision laid out from synthesis on the frozen
2,817 um outline. Its figures come from run 34, a `make signoff SIGNOFF_ARGS=--record` at
commit ca8605b in a fresh clone with `build/` linked to a new, empty folder. The sign-off
command's release run of `signoff/pnie_chip.toml` ended in **`SIGNOFF PASS pnie_chip: 30
passed; not applicable: frozen, rebuilt, levels, faults`**. Its layout, netlists, extraction
and hand-off views are run 33's byte for byte (the GDS differs in its record dates alone).
Later commits change the documents, the record file, the IR maps, the acquisition-edge probe
(`make edge_probe`) and the way `tests/bench/check_cases.sh` finds its cases; none changes a
stage's result.

Release 2.0 takes the headers of GB 20600-2006 into the PN table and the reference model, so
that the chip locks on a standard transmitter's headers and sends every body aligned. Its
acquisition sweeps read three ring positions a beat, 183 cycles for 16 offsets in PN945
against the 247.6 cycles in which their samples arrive, so the search keeps up with the
stream, decides each span within 400 cycles of its last sample and locks on the first span
that holds a header. A gap in `adc_valid` while locked ends the lock within about one sample
period, with the lock-loss interrupt and the frames whose header had started counted lost.
Spare groups of eight gates and two scan flops hold 1.5% of the instances or more without
their tie cells, and their check counts exactly that. Release 1.3's datapath-hold fix is in
the RTL, and the flow meets the capture mode's hold from `scan_en` by hold repair, where
release 1.4 had a metal ECO. The ECO scripts, patches and configurations of releases 1.3 and
1.4 (`flow/eco.tcl`, `flow/eco2.tcl`, `eco/`, `signoff/pnie_chip_eco1.toml` and
`signoff/pnie_chip_eco2.toml`) stay in the tree outside the build and CI; they run at
0a0ccf9, release 1.4's last commit. Each new test fails on release 1.4's RTL (run 31).

| Target | Specification | Measured in run 34 |
|---|---|---|
| Core clock, 117 MHz (8.547 ns), every mode and corner | no negative setup or hold slack, 5% OCV, 0.26 ns setup and 0.05 ns hold uncertainty | worst setup +1.201 ns (func, slow), worst hold +0.100 ns (fast, func, scan and capture); slack 63 of 63 items |
| Scan capture (`capture` mode, `scan_en` a tester input, 40 ns) | no negative setup or hold slack at any corner, no exception | setup +17.212 / +18.281 / +18.801 ns, hold +0.302 / +0.169 / +0.100 ns at the slow, typical and fast corners; `scan_en` hold +0.718 / +0.431 / +0.295 ns, met by the flow's hold repair |
| Headers of GB 20600-2006 | lock at the header and every body aligned with the transmitted body | `dtmb420` and `dtmb945` (constant-phase transmitter, one path at lag 0): lock, 3 bodies each equal to the model's (`make check_cases`) |
| Search at the stream's rate | every span decided when its last sample arrives; lock on the first span that holds a header | sweep of 16 offsets in 183 cycles (PN945) and 119 (PN420) against 247.6; lock 174, 346 and 314 cycles after the span's last sample in `dtmb420`, `dtmb945` and `silent945` (9th span after 8 silent ones), against the specification's 400 |
| Gap in `adc_valid` while locked | lock ends within about one sample period, with IRQ_STATUS[2] and the open frames counted lost | `irq` 184 to 192 ns after the first low period begins in `gap420` and `gap945`, against the bench's 234.8 ns; `FRAMES_LOST` 2 as the model expects |
| PN945 latency, 2 passes | at most 42,000 cycles | 28,175 (`+test=workload`) |
| PN420 latency, 3 passes | at most 42,000 cycles | 23,464 (`+test=pn420`) |
| Frames lost in sustained traffic | 0, at least 3 frames out | 0 in PN945 and in PN420, read 64 sample lines before the last sample, with 3 frames out in each; at the end of each run `FRAMES_LOST` equals the case's `lost.hex` (1, the frame whose header has started when the samples stop) |
| Cells | about 35,000, ceiling 70,000 | 55,041 at synthesis (sign-off count), 66,209 in the layout |
| Die | square, fixed and never grown; 2,817 um, 7,935,489 um2 | 2,817 x 2,817 um, release 1.2's outline |
| Core utilization, spare cells and macros counted | 51% to 52% in the final layout | 51.93% (`make check_utilization`) |
| Decap or fill in every free site | decap where it fits | 133,836 decap cells in 94.74% of the free sites, 4.497 nF (`make check_fill`) |
| Static IR drop per rail | at most 1.6% at the workload's power | 0.174% on VDD (2.091 mV), 0.135% on VSS (1.623 mV) at 35.60 mW |
| Idle standard-cell power | at most 15% of full load | 4.7% (1.134 of 24.370 mW; `make check_idle_power`) |
| Spare cells | gates and two scan flops a group, 1.5% of instances without tie cells, every cell within 150 um of a group with free gates | 1,150 free gates and flops, 1.74% of 66,209, in 115 groups with one tie cell each; farthest cell 148.7 um (`make check_spares`) |
| Scan | eight chains balanced within one flop; chains and protocol for ATPG | 8 chains of 1,158 and 1,159 flops (9,266), shift simulated through all; capture simulated on the final netlist with the hand-off's chain file and protocol (36,633 bits compared, none wrong; `make check_scan_capture`) |
| Memory BIST on the final netlist | passes | passes, 589,837 cycles (`make check_bist_netlist`) |
| Electromigration at 1.25 times the workload's current | no wire or via above the process specification's DC limit | worst 0.044 on the grid (Metal5 at a clock buffer), 0.029 a cut (Via1), 0.072 on the signal nets at the workload's activity (0.221 if every net switched at 117 MHz; `make em_report`) |
| Decoder bus at a datapath reset or BIST start | stable 8.5 ns before each capturing edge with delays | the patched bench's resets, BIST and mode runs, each stopping a body at the four divider phases, pass in delay mode on the final netlist at the slow, typical and fast corners, the bus stable 8.5 ns before every `dec_clk` edge (`make delays`) |
| DRC, LVS, antennas on the final GDS | clean, no waiver | the release run's main and density decks (591 rules) clean; a DRC run with the kit's extra rule decks on the same GDS (863 rules) clean; LVS against the final DEF 27 of 27 items; no antenna violation; device LVS with the kit's deck not run on release 2.0 (`signoff/pending`) |
| Decoder bus under switching noise, 5 nH and 0.2 Ohm a pin | skew at the pins within 8.5 ns setup and 0 ns hold | not rerun on release 2.0's layout; on release 1.4's (runs 23 and 30): hold +0.164 ns, setup +3.052 ns |
| Mutants, coverage | 85% of 30, 70% of 20 in control; 90% of lines and branches | 29 of 30, control 18 of 20; 97.1% of lines, 95.4% of branches |

The design has one level, so flat timing across levels does not apply. The DRC deck marks
779 places where the kit's bond pad meets its own I/O cell (Pad.fR, the kit's recommended
exit length) inside the kit's cells, which the sign-off command notes and does not count.

The hand-off package, the package requirement and the board's rules are in the
[integration notes](doc/integration.rst), every target and GDS rule with its result in the
[tape-out checklist](doc/checklist.rst), and the release's faults, tests and runs in the run
records Release 2.0 (runs 31 to 33) and Release 2.0 signed off (runs 34 and 35).

## Releases

| Release | Commit | Run | What changed |
|---|---|---|---|
| 1.0 | 58595a2 | 8 | First release: two cancellation lanes, 64,635 cells, decap in the free sites, hand-off views |
| 1.1 | 3e2f801 | 12 | Estimate window at 164 and 255 with a pre-echo boundary register, body tail by overlap-add from the next header, PN420 window restored before each re-estimate, residual from the header's last 256 positions; 52,951 cells on the same outline |
| 1.2 | 7a9861c | 14 | Outline fixed again at 52% for the release 1.1 design: 2,817 um die (2,908 before), new bond-pad coordinates, spare groups of nine; same RTL and tests |
| 1.3 | d9a59fa | 15 | Metal-only ECO on release 1.2: the datapath reset and BIST start act at the divider wrap (E1) and set the lock-loss interrupt (E2) |
| 1.4 | b38593f | 24 | Metal-only ECO on release 1.3: `scan_en` through a delay line of 32 spare gates, so that the capture cycle meets hold (E4) |
| 2.0 | ca8605b | 34 | New layout from synthesis on release 1.2's outline: the standard's header sequences, acquisition at the stream's rate, a gap ending the lock at once, spare groups counted without ties, release 1.3's fix in the RTL and release 1.4's in the flow |

Each earlier release stays buildable from its commit in a fresh clone with `build/` linked to
an empty folder. Release 1.4: check out 0a0ccf9, its last commit, and run `make signoff`,
which rebuilds release 1.2's layout and both ECOs and signs off release 1.4's configuration,
or check out b38593f and run `make signoff SIGNOFF_ARGS=--record`, as run 24 did. Release
1.3: check out 60d5868 and run `make signoff`. Release 1.2: check out efc0562 and run `make
signoff`. Release 1.1: check out 0b797d3 and run `make signoff`. Release 1.0: check out
c8953cd and run `make signoff`. Each checkout carries the locked limits of its own time.

## What is signed off and what is open

Release 2.0 is signed off: run 34's release run at ca8605b ended in `SIGNOFF PASS`, 30
checks passed and four not applicable (nothing is frozen, rebuilt, hardened apart or
planted as a fault). Passed in it, on release 2.0's layout: timing in the functional, shift
and capture modes at every corner, electrical rules, clock tree and port skew, crossings,
equivalence of the final netlist with the RTL, gate-level simulation, power, IR drop,
routing, antennas, DRC with the kit's main and density decks, LVS against the final DEF, the
bench's 12 runs, coverage, mutants, the goals and the record. The DRC run with the kit's
extra rule decks on the same GDS passed (863 rules, no counted marker), the delay-mode runs
passed at the three corners, and every project check passed on release 2.0's layout,
netlist and RTL.

Open, in `signoff/pending`, outside the release run's items:

- Device-level LVS with the kit's deck (`kit_lvs`) was not run on release 2.0. On release
  1.4's GDS (runs 25 to 29, at 0a0ccf9) the deck matched every standard and decap cell but
  skipped `pnie_chip` behind the four SRAM macros, which fail inside as they do alone, and
  with the macros left out the top failed on the kit's pad cells, whose poly resistors it
  does not extract. Release 2.0 places the same kit cells. The sign-off LVS against the
  final DEF passes, and the hand-off netlists equal that DEF (`make check_lvs_netlist`).

Open in the bench, and listed in the testbench notes and the run record Release 2.0 signed
off:

- The bench's first-lock check (in `tests/bench/pnie_tb.patch`) takes a search span's last
  sample one line before the chip's edge. Where a header begins at S + Nf + L - 1 the chip
  passes over its frame and processes the next, as documented, and the check fails with
  "follows no search span" although bodies and lock are right. No case of the project has a
  header there; `make edge_probe` has two, and exits 1 on them (run 35).

Open, and listed in the specification's known limitations, the review table, the testbench
notes and the run records:

- E3: `AVERAGING` and `LOCK_THRESHOLD` are used live, not latched at each frame's start; a
  sample clock that stops altogether is not seen as a gap, so lock persists; the SPI read
  snapshot is taken about 30 ns after the last address bit. The interface document states
  each as the chip behaves.
- No ATPG tool is installed on these machines, so no test patterns and no fault coverage
  exist. The capture simulation drives the protocol's sequence from its own testbench.
- The I/O noise simulation and the I/O ring drop were not rerun on release 2.0's layout.
  Their models leave out mutual inductance between bond wires, the package's capacitance and
  the core's own switching; the package requirement of 5 nH a pin rests on them.
- The electromigration check judges DC current only and takes the cell currents of the
  typical corner against limits stated at 105 C.
- The locked testbench's spectrum check at the end of a run now reads 0 in every case, since
  the end of the samples ends the lock and the spectrum with it; the weights of every frame
  after the first still depend on the spectrum and are checked.
- Three mutants survive: an inverted bit in a compare of the residual unit, `sample_gap`
  without reset, and a stuck bit in the correlator's drain counter (run record Release 2.0).
- Two function targets of revision 1.1 miss (the `pn420` interferer bin 1.3 dB below a run
  given the true taps, and the `echoes` body head 1.4 dB further from the cyclic convolution,
  each against 1 dB); `model/check_targets.py` exits non-zero on both.
- The search's catch-up after a wait for the frame of an ended lock (at most 47,100 cycles in
  PN945) is derived in the specification from the sweep time; no chip case tests it, and
  nothing in the chip stops a sweep from reading ring words that newer samples have
  overwritten.
- A pre-echo's error at the body's end is not corrected.

Not run: a power-up sequence between VDD and IOVDD.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/` | the locked chip testbench and the watches that bind into the design |
| `model/` | bit-accurate reference model, signal generator, case generator and the function targets' checks |
| `tests/bench/` | the project's additions to the chip testbench, as a patch, and the runner of the chip cases |
| `tests/cases/` | testbench cases written by the model |
| `tests/checks/` | the project's checks' deliberately wrong inputs and the scripts that make them |
| `tests/unit/` | unit testbenches |
| `constraints/` | one SDC per mode (functional, shift and capture) |
| `flow/` | layout scripts (OpenROAD commands), with release 1.3's and 1.4's ECO stages outside the build |
| `tools/` | tool-specific make includes and scripts, and which tool runs each step |
| `scripts/` | generators and the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items, and the two ECO configurations outside the build |
| `eco/` | release 1.3's RTL patch and the digests of release 1.2's and 1.3's DEFs, outside the build |
| `doc/` | specification, interface, design review, model, integration notes, checklist |
| `runs/` | run table and run records |

## Tools and tests

The required tools are the installed `signoff` command, which is the project's sign-off,
the IHP SG13G2 kit in `$PDK_ROOT`, and the synthesis, layout, simulation and equivalence tools
named in [tools/README.rst](tools/README.rst), with Verilator, Icarus Verilog, OpenROAD,
KLayout and ngspice.

The test command is `make ci`, which `.ci/run` calls. It writes the patched bench
(`make bench_sources`), runs the sign-off command's lock, design, bench, coverage and mutant
checks, the per-pass estimate check and its selftest, the flow through placement with its
checks, equivalence of the placed netlist with the RTL, the early sign-off of the placed
layout, the floorplan check, the five chip cases of release 2.0 (`make check_cases`) and
every unit testbench (`make unit_tests`). From a fresh clone at f6f7e5e with an empty HOME it
took 12 minutes on 8 of the 15 cores of this machine (47 GB); at ca8605b it took 13 minutes
on 7 cores beside run 34.

`make signoff` rebuilds everything from a clean checkout: the patched bench, the flow from
synthesis to the sealed and filled GDS, the hand-off views (`build/handoff/`, with the scan
chain file and the STIL protocol) and the sign-off command's release run of
`signoff/pnie_chip.toml`. Then, side by side, a DRC run of the sign-off command with the
kit's extra rule decks on the same GDS (`build/signoff_drc_extra/`), which the release run
leaves out for a design of over 10,000 cells, the patched bench's delay-mode runs at the
slow, typical and fast corners (`make delays`, on cores 8 to 13), and on cores 0 to 7 the
timing by class and the reset path's section on the release run's extraction
(`final_corner_report`), the capture report by class (`capture_report`), the IR maps, and
the project's own checks (`check_floorplan`, `check_utilization`, `check_pads`,
`check_spares`, `check_fill`, `check_idle_power` after `activity`, `check_reset_x`,
`check_scan_shift`, `check_bist_netlist`, `check_clock_gates`, `check_passes`,
`check_lvs_netlist`, `check_pad_labels`, `check_reset_watch` and its selftest,
`check_scan_capture` and its selftest, `em_report` and `em_selftest`, `check_cases` and
`unit_tests`). The release run compares its figures with `runs/signoff.csv` and cannot write
it, so `make signoff SIGNOFF_ARGS=--record` first renews the record in a run of the checks
that give its figures. Run 34 took 95 minutes on this machine (15 cores, 47 GB):
the flow from synthesis to the final database 2 minutes and its GDS 2, the recording run 15,
the release run 27 (LVS the longest of its checks), and the DRC run with the extra decks 48,
beside which the delay-mode runs and the project's checks ran.

Outside `make signoff`, each with its own run: `make io_noise`, `make io_noise_victims`,
`make io_ring_drop` and `make io_noise_selftest` (the I/O supplies' transient simulation,
last run on release 1.4's layout), `make kit_lvs` and its companions (the kit's LVS deck on
a held copy of the hand-off GDS, last run on release 1.4's), `make region_report`, `make
density_windows`, `make images` and `make edge_probe` (the acquisition edge in the chip
bench, six streams whose second header begins one sample before, at and after S + Nf + L;
it exits 1 on the two before, a listed miss of the bench's first-lock check). Each own check fails on its deliberately wrong input
(`make check_selftest`, `make check_passes_selftest`, `make corner_report_selftest`, `make
reset_watch_selftest`, `make em_selftest`, `make check_scan_capture_selftest`, `make
io_noise_selftest`, `make kit_lvs_selftest`).
