# PNIE

PNIE is a DTMB PN-header interference estimator, built as one flat chip in IHP SG13G2. It
takes baseband I/Q from a tuner's ADC at 7.56 Msps, estimates the channel from each PN420 or
PN945 frame header, cancels the header's tail from the body and the body's tail from the next
header, and sends the cyclically reconstructed 3,780-sample body to an FPGA decoder with a
4-bit weight per carrier. The core runs at 117 MHz, with nine SRAM macros and a 59-pad ring.

<img src="doc/figures/layout.png" alt="routed layout" width="360">

## Release 1.2

This is release 1.2 of PNIE. Its figures come from run 14, a `make signoff
SIGNOFF_ARGS=--record` at commit 7a9861c in a fresh clone with `build/` linked to a new,
empty folder: the sign-off command's release run, in which nothing may be open, ended in
`SIGNOFF PASS`, a DRC run of the sign-off command with the kit's extra rule decks on the same
GDS passed, and every project check passed (run record Revision 1.2 and its release run).
Later commits add two reports (`make density_windows`, `make kit_lvs`) and documents.
Release 1.2 keeps the RTL of release 1.1 (frozen at 20bc590), its testbench and cases, the
nine macros and every pad's order and side, and fixes the outline again for that design at
the specification's 52%: the die is 2,817 um square, 6.2% less area than release 1.1's, and
the bond pads move with the die's edges, so the package needs the new bonding diagram of
the integration notes.

| Target | Specification | Measured in run 14 |
|---|---|---|
| Core clock, 117 MHz (8.547 ns), every mode and corner | no negative setup or hold slack, 5% OCV, 0.26 ns setup and 0.05 ns hold uncertainty | worst setup +1.041 ns (func, slow, a cancellation-array register), worst hold +0.103 ns (fast, func and scan, a frame-buffer write into bank 2); slack 42 of 42 items |
| PN945 latency, 2 passes | at most 42,000 cycles | 28,174 (testbench `+test=workload`) |
| PN420 latency, 3 passes | at most 42,000 cycles | 23,467 (testbench `+test=pn420`) |
| Frames lost in sustained traffic | 0, at least 3 frames out | 0 lost, 3 out in PN945 and in PN420 |
| Cells | about 35,000, ceiling 70,000 | 52,951 at synthesis (sign-off count), 65,329 in the final layout with scan, tree, hold cells and spares |
| Die | square, fixed for each release from its frozen RTL and never grown; release 1.2: 2,817 um, 7,935,489 um2 | 2,817 x 2,817 um, 7,935,489 um2 (core 2,054.88 x 2,056.32 um), as the floorplan derives it from the release 1.1 netlist |
| Core utilization, spare cells and macros counted | the specification's 52%: 51% to 52% in the final layout | 51.55% (`make check_utilization`) |
| Decap or fill in every free site | decap where it fits | 135,184 decap cells in 95.07% of the free sites, 4.56 nF; fill cells in the rest (`make check_fill`) |
| Static IR drop per rail | at most 1.6% at the workload's power | 0.16% on VDD (1.96 mV), 0.14% on VSS (1.69 mV) at 34.81 mW |
| Idle standard-cell power | at most 15% of full load | 5.4% (1.280 of 23.640 mW, typical corner, extracted parasitics; `make check_idle_power`) |
| Spare cells | 1.5% of instances, every cell within 150 um | 1.63% in 118 groups of nine, farthest cell 144.0 um (`make check_spares`) |
| Scan | eight chains, balanced within one flop | 8 chains of 1,140 and 1,141 flops, shift simulated through all (`make check_scan_shift`) |
| Memory BIST on the final netlist | passes | passes (`make check_bist_netlist`) |
| DRC, LVS, antennas on the final GDS | clean, no waiver | clean: the release run's main and density decks (591 rules) and a DRC run with the kit's extra rule decks on the same GDS (863 rules with the main and density decks); LVS 27 of 27 items; no antenna violation |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30 (96.7%), control 17 of 20 (85%) |
| Coverage | 90% of lines and branches | 97.3% of lines, 95.7% of branches |
| Revision 1.1 function targets (reference model) | as the model notes list them (Targets of revision 1.1) | 17 of the 19 judged rows met, two listed misses (below); `model/check_targets.py` |

The design has one level, so flat timing across levels does not apply. The DRC deck marks 779 places where the kit's bond pad meets its own I/O cell, all of the kit's recommended exit-length rule (Pad.fR), inside the kit's cells, which the sign-off command notes and does not count.

On the smaller core the routes between the two logic regions crowd the corners of the
corridor between the middle macro rows. The route stage's global route of the repaired
design ends with no overflow, but one edge at FB2's corner is full to the share of tracks
that the flow holds back for the detailed router, and getting there took a density limit
on the corridor while placing and a smaller held-back share on Metal2 and Metal3 than at
release 1.1 (run record Revision 1.2, with the use at each corner beside release 1.1's).
Every detailed route was clean; an ECO that adds wires at those corners has less room than
at release 1.1.

The hand-off package, its checks and the board's rules are in the
[integration notes](doc/integration.rst), every target and GDS rule with its result in the
[tape-out checklist](doc/checklist.rst), and the timing of each path class, each clock's
insertion and skew by group of sinks at every corner, the drop maps of both rails and the
figures before and after the revision in the run record of run 14.

## Releases

| Release | Commit | Run | What changed |
|---|---|---|---|
| 1.0 | 58595a2 | 8 | First release: two cancellation lanes, 64,635 cells, decap in the free sites, hand-off views |
| 1.1 | 3e2f801 | 12 | Estimate window at 164 and 255 with a pre-echo boundary register, body tail by overlap-add from the next header, PN420 window restored before each re-estimate, residual from the header's last 256 positions; 52,951 cells on the same outline |
| 1.2 | 7a9861c | 14 | Outline fixed again at 52% for the release 1.1 design: 2,817 um die (2,908 before), new bond-pad coordinates, spare groups of nine; same RTL and tests |

Release 1.1's GDS was rebuilt from 3e2f801 in this revision (its final DEF equal to run
12's, byte for byte) and checked with the kit's extra rule decks, which its release run had
left out: clean, 863 rules with the main and density decks, no counted marker (the same 779
Pad.fR markers inside the kit's cells noted), in a DRC run of 72 minutes. Release 1.1's GDS
therefore needs no change.

Each earlier release stays buildable from its commit in a fresh clone with `build/` linked
to an empty folder. Release 1.1: check out 0b797d3, its last commit, whose changes after
3e2f801 are documents only and whose `runs/signoff.csv` is run 12's, and run `make
signoff`; or check out 3e2f801 and run `make signoff SIGNOFF_ARGS=--record`, as run 12 did.
Release 1.0: check out 58595a2, or c8953cd, its last commit, and run `make signoff`, which
runs the sign-off command in full (the release run came with 1.1) and compares its figures
with run 8's record. A `make signoff` of c8953cd from a clean checkout and an empty build
folder reproduced run 8, every figure equal and every project check passing; it took 3 h 16
min on the machine it ran on, 152 minutes of them in the DRC check. Each checkout carries
the locked limits of its own time.

## What is signed off and what is open

Signed off: the specification with the revision's choices and its review table, the
reference model of both releases and its cases, the RTL at two cancellation lanes (frozen at
20bc590), the testbench (twelve runs against the model, every pass's estimate compared on
the RTL, the averaged spectrum read back), both modes' constraints, and the flow from
synthesis to a routed, decapped, filled and sealed GDS on release 1.2's frozen outline.
The release run of the sign-off command passed every check: timing in both modes at every
corner, electrical rules, clock tree and port skew, crossings, equivalence with the RTL,
gate-level simulation, power, IR drop, routing, antennas, DRC with the kit's main and
density decks, LVS, the goals and the record. The release run leaves the kit's extra rule
decks out for a design of over 10,000 cells, so `make signoff` runs the sign-off command's
DRC with them on the same GDS, which passed. Every project check passed on the same layout,
and the hand-off netlists and pad list were held to it. `signoff/pending` is empty.

Closed by release 1.2: the outline at the specification's 52% (51.55%) and the three
findings of the revision's review, O1 (bond-pad coordinates of the new die in the pad table
and its check), O2 (the north region's height and the corridor corners) and O3 (the derived
outline printed and grid-rounded); the review table names the run for each.

Closed by release 1.1: review cases C1 (body tail rebuilt from received samples) and D1
(paths beyond the prefix under-estimated), and the pre-echo case V3 found by the revision's
review. `model/check_targets.py` shows each against the case's true taps and a run given
them.

Open, and listed in the specification's known limitations, the review table and the
testbench notes:

- Two function targets of the revision miss. The `pn420` interferer bin reads 1.2 dB below
  that of a run given the true taps (limit 1 dB), because the 24 path estimates take up part
  of the tone from the same samples that the residual reads. The `echoes` body head comes
  1.2 dB further from the cyclic convolution than such a run (limit 1 dB). Without the
  chip's rounding the residual's median bin stands 5.5 dB (`pn420`) and 7.1 dB (`workload`)
  above that run, which the chip's 16-bit spectrum cannot resolve. `model/check_targets.py`
  exits non-zero on the two misses.
- A pre-echo's error at the body's end is not corrected.
- The corridor corners of the release 1.2 floorplan route with no overflow, but one edge at
  FB2's corner fills the share of tracks held back for the detailed router, so a metal ECO
  there has little room (run record Revision 1.2).
- One of the 30 mutants and three of the 20 control mutants survived. No test at the pads
  can tell three of them apart, and the fourth only delays the lock report by 4 to 5 cycles.
  The clock-gate and per-pass watches, which catch more, bind into the design and therefore
  run outside the sign-off command. The testbench notes give the reason for each.

Not run: drop and simultaneous switching on the I/O supplies, scan capture and test
patterns, and a power-up sequence between VDD and IOVDD. The kit's own LVS script
(`make kit_lvs`) was tried again on run 14's GDS against the hand-off CDL, in its deep mode
on one core: it reached the ESD device extraction (`diodevdd_4kv`) after 35 minutes, was
still there when it was stopped after 3 h 24 min, and gave no comparison. The
sign-off LVS compares the GDS with the final DEF, which the hand-off netlists equal
(`make check_lvs_netlist`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/` | chip testbench and the watches that bind into the design |
| `model/` | bit-accurate reference model of both releases, signal generator, case generator and the revision's target checks |
| `tests/cases/` | testbench cases written by the model |
| `tests/unit/` | unit testbenches |
| `constraints/` | one SDC per mode |
| `flow/` | layout scripts (OpenROAD commands) |
| `tools/` | tool-specific make includes and scripts, and which tool runs each step |
| `scripts/` | generators and the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, design review, model, integration notes, checklist |
| `runs/` | run table and run records |

## Tools and tests

The required tools are the installed `signoff` command, which is the project's sign-off,
the IHP SG13G2 kit in `$PDK_ROOT`, and the synthesis, layout, simulation and equivalence tools
named in [tools/README.rst](tools/README.rst), with Verilator, OpenROAD, KLayout and ngspice.

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off command's lock,
design, bench, coverage and mutant checks, the per-pass estimate check and its selftest, the
flow through placement with its checks, equivalence of the placed netlist with the RTL, the
early sign-off of the placed layout and the floorplan check. From a fresh clone at 265223f
with an empty HOME it took 9.9 minutes on 6 of the 15 cores of this machine (47 GB), beside
a DRC run.

`make signoff` rebuilds everything from a clean checkout to the sealed and filled GDS,
builds the hand-off views into `build/handoff/`, runs the sign-off command's release run,
then a DRC run of the sign-off command with the kit's extra rule decks on the same GDS
(`build/signoff_drc_extra/`), which the release run leaves out for a design of over 10,000
cells, and beside it reports timing by class and clock arrivals by group of sinks on the
release run's extraction (`final_corner_report`), draws the IR maps, and runs the project's
own checks: `check_floorplan`, `check_utilization`, `check_pads`, `check_spares`,
`check_fill`, `check_idle_power` after `activity`, `check_reset_x`, `check_scan_shift`,
`check_bist_netlist`, `check_clock_gates`, `check_passes`, `check_lvs_netlist` and
`check_pad_labels`. The release run compares its figures with `runs/signoff.csv` and cannot
write it, so `make signoff SIGNOFF_ARGS=--record` first renews the record in a run of the
checks that give its figures. In run 14, on this machine's 15 cores and 47 GB, the flow to the final database took 3 minutes, the GDS 3, the hand-off views under 1, the recording run 23, the release run 40 (LVS the longest of its checks), and the DRC run with the extra decks 72, beside which the project's checks took 30: 140 minutes in all. Reports outside `make signoff`: `make
region_report` (units by logic region and the global-route use at the corridor's corners),
`make density_windows` (lowest and highest 800 um window of each layer) and `make kit_lvs`
(the kit's own LVS script on the hand-off GDS and CDL). Each own check fails on its deliberately wrong input
(`make check_selftest` for the layout checks, `make check_passes_selftest`,
`make corner_report_selftest` for the corner report).
