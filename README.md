# PNIE

PNIE is a DTMB PN-header interference estimator, built as one flat chip in IHP SG13G2. It
takes baseband I/Q from a tuner's ADC at 7.56 Msps, estimates the channel from each PN420 or
PN945 frame header, cancels the header's tail from the body and the body's tail from the next
header, and sends the cyclically reconstructed 3,780-sample body to an FPGA decoder with a
4-bit weight per carrier. The core runs at 117 MHz, with nine SRAM macros and a 59-pad ring.

<img src="doc/figures/layout.png" alt="routed layout" width="360">

The picture is release 1.2's routed layout (run 14), which release 1.3 keeps cell for cell;
the ECO's six rewired spare gates and 20 rerouted nets are in `doc/figures/eco.png`
(`make eco_image` on run 15's ECO database).

## Release 1.3

This is release 1.3 of PNIE, a metal-only ECO on release 1.2. Its figures come from run 15,
a `make signoff SIGNOFF_ARGS=--record` at commit d9a59fa in a fresh clone with `build/`
linked to a new, empty folder. That run rebuilt release 1.2's routed database, held its
final DEF to run 14's recorded digest, rewired the spare cells on it, and signed off the
ECO's layout: the sign-off command's release run of the ECO's configuration ended in
`SIGNOFF PASS pnie_chip_eco1: 31 passed; not applicable: rebuilt, levels, faults`, its
DRC run with the kit's extra rule decks on the same GDS passed, and every project check
passed (run record Revision 1.3). Later commits add documents, run 15's record file and
maps, and a selftest of the reset watch (`make reset_watch_selftest`, run 17) outside `make
signoff`.

Release 1.3 fixes two faults of release 1.2 that a user sees at the pins and registers. A
datapath reset (`CONTROL[1]`) or a BIST start now acts only at the core edge where the
divider wraps, so the decoder bus ends on a whole sample and changes only at `dec_clk`
edges (E1), and either one sets `IRQ_STATUS` bit 2 when it ends a lock (E2). Six spare
gates of release 1.2 are rewired and 20 nets rerouted; no cell is added, removed, moved or
resized, and the base layers, TopMetal1, TopMetal2 and their vias are those of release 1.2.
The masks that change are Metal2 to Metal5 and Via1 to Via4 with their fill (Metal5 and
Via4 by removal only), so release 1.2's die, pads, bonding diagram and base-layer masks
stay.

| Target | Specification | Measured in run 15 |
|---|---|---|
| Core clock, 117 MHz (8.547 ns), every mode and corner | no negative setup or hold slack, 5% OCV, 0.26 ns setup and 0.05 ns hold uncertainty | worst setup +1.041 ns (func, slow, a cancellation-array register), worst hold +0.103 ns (fast, func and scan, a frame-buffer write into bank 2); slack 42 of 42 items |
| Datapath reset to the decoder pins (revision 1.3) | no negative slack with the clear arcs on for this path alone, multicycle 2 for setup and 1 for hold | late +2.206 / +4.566 / +5.846 ns, early +2.735 / +1.529 / +0.893 ns at the slow, typical and fast corners (corner report on the sign-off extraction) |
| Decoder bus at a datapath reset or BIST start (E1) | changes only at `dec_clk` edges; stable 8.5 ns before each capturing edge with delays | the patched bench passes on the patched RTL (12 runs) and in delay mode on the ECO netlist with slow-corner delays (3 runs, every stop at the four divider phases); fails on release 1.2's RTL and final netlist |
| Lock-loss interrupt (E2) | every loss event sets `IRQ_STATUS` bit 2 when locked, and only then | the patched bench passes on the patched RTL and the ECO netlist (`gatesim`); fails on release 1.2's RTL |
| Metal-only change | no cell added, removed, moved or resized; base layers, placement, clock tree, pins, outline and top metals kept | 0 / 0 / 0 / 0 cells; `frozen` 11 of 11 items; 6 spare gates used, 20 nets rerouted, no other net's routing changed |
| PN945 latency, 2 passes | at most 42,000 cycles | 28,175 (patched testbench `+test=workload`) |
| PN420 latency, 3 passes | at most 42,000 cycles | 23,464 (patched testbench `+test=pn420`) |
| Frames lost in sustained traffic | 0, at least 3 frames out | 0 lost, 3 out in PN945 and in PN420 |
| Cells | about 35,000, ceiling 70,000 | 53,511 at synthesis of the patched RTL (sign-off count), 65,329 in the layout, as in release 1.2 |
| Die | square, fixed for each release and never grown; 2,817 um, 7,935,489 um2 | 2,817 x 2,817 um, 7,935,489 um2 (core 2,054.88 x 2,056.32 um), release 1.2's outline |
| Core utilization, spare cells and macros counted | the specification's 52%: 51% to 52% in the final layout | 51.55% (`make check_utilization`) |
| Decap or fill in every free site | decap where it fits | 135,184 decap cells in 95.07% of the free sites, 4.56 nF; fill cells in the rest (`make check_fill`) |
| Static IR drop per rail | at most 1.6% at the workload's power | 0.16% on VDD (1.96 mV), 0.14% on VSS (1.69 mV) at 34.81 mW |
| Idle standard-cell power | at most 15% of full load | 5.4% (1.280 of 23.640 mW, typical corner; `make check_idle_power`) |
| Spare cells | 1.5% of instances, every cell within 150 um | 1,056 free spares, 1.62%, in 118 groups, farthest cell 144.0 um; 6 used and listed (`make check_spares`) |
| Scan | eight chains, balanced within one flop | 8 chains of 1,140 and 1,141 flops, shift simulated through all (`make check_scan_shift`) |
| Memory BIST on the final netlist | passes | passes (`make check_bist_netlist`) |
| DRC, LVS, antennas on the final GDS | clean, no waiver | clean: the release run's main and density decks (591 rules) and a DRC run with the kit's extra rule decks on the same GDS (863 rules with the main and density decks, no counted marker); LVS 27 of 27 items; no antenna violation, no diode added |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30 (96.7%), control 17 of 20 (85%) |
| Coverage | 90% of lines and branches | 97.3% of lines, 95.7% of branches |
| Revision 1.1 function targets (reference model) | as the model notes list them (Targets of revision 1.1) | not run again: the model and its cases are those of release 1.1, where 17 of the 19 judged rows were met with two listed misses (below); `model/check_targets.py` |

The design has one level, so flat timing across levels does not apply. The DRC deck marks
779 places where the kit's bond pad meets its own I/O cell, all of the kit's recommended
exit-length rule (Pad.fR), inside the kit's cells, which the sign-off command notes and does
not count.

The hand-off package, its checks, the changed masks and the board's rules are in the
[integration notes](doc/integration.rst), every target and GDS rule with its result in the
[tape-out checklist](doc/checklist.rst), and the ECO's spares, nets, masks, timing by class
and corner and the figures before and after the ECO in the run record of run 15.

## Releases

| Release | Commit | Run | What changed |
|---|---|---|---|
| 1.0 | 58595a2 | 8 | First release: two cancellation lanes, 64,635 cells, decap in the free sites, hand-off views |
| 1.1 | 3e2f801 | 12 | Estimate window at 164 and 255 with a pre-echo boundary register, body tail by overlap-add from the next header, PN420 window restored before each re-estimate, residual from the header's last 256 positions; 52,951 cells on the same outline |
| 1.2 | 7a9861c | 14 | Outline fixed again at 52% for the release 1.1 design: 2,817 um die (2,908 before), new bond-pad coordinates, spare groups of nine; same RTL and tests |
| 1.3 | d9a59fa | 15 | Metal-only ECO on release 1.2: the datapath reset and BIST start act at the divider wrap (E1) and set the lock-loss interrupt (E2); six spare gates, 20 nets, masks Metal2 to Metal5 and Via1 to Via4; RTL and bench changes as patches in `eco/` |

Release 1.1's GDS was rebuilt from 3e2f801 in this revision (its final DEF equal to run
12's, byte for byte) and checked with the kit's extra rule decks, which its release run had
left out: clean, 863 rules with the main and density decks, no counted marker (the same 779
Pad.fR markers inside the kit's cells noted), in a DRC run of 72 minutes. Release 1.1's GDS
therefore needs no change.

Each earlier release stays buildable from its commit in a fresh clone with `build/` linked
to an empty folder. Release 1.2: check out efc0562, its last commit, whose changes after
7a9861c are documents and two reports and whose `runs/signoff.csv` is run 14's, and run
`make signoff`; or check out 7a9861c and run `make signoff SIGNOFF_ARGS=--record`, as run 14
did. Release 1.3's `make signoff` rebuilds release 1.2's final database and GDS on its way
and stops unless that final DEF equals run 14's (`make eco_start_check`).

Release 1.1: check out 0b797d3, its last commit, whose changes after 3e2f801 are documents
only and whose `runs/signoff.csv` is run 12's, and run `make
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
20bc590) with revision 1.3's patch, the testbench (twelve runs against the model, every
pass's estimate compared on the RTL, the averaged spectrum read back) with revision 1.3's
patch, both modes' constraints, the flow from synthesis to a routed, decapped, filled and
sealed GDS on release 1.2's frozen outline, and the ECO stage on that database. The release
run of the ECO's configuration passed every check: timing in both modes at every corner,
electrical rules, clock tree and port skew, crossings, equivalence of the ECO netlist with a
synthesis of the patched RTL, gate-level simulation, power, IR drop, routing, antennas, DRC
with the kit's main and density decks, LVS, the frozen table against release 1.2's final
database, the goals and the record. `make signoff` also ran the sign-off command's DRC with
the kit's extra rule decks on the same GDS, which passed. Every project check passed on the
ECO's layout, and the hand-off netlists and pad list were held to it. `signoff/pending` is
empty.

Closed by release 1.3: E1 (the decoder bus torn or changed inside the FPGA's 8.5 ns by a
datapath reset or a BIST start) and E2 (no lock-loss interrupt at a datapath reset or a
BIST run), with the review findings F1 to F5 of the revision's plan (the reset path timed
with the clear arcs in the corner report, the masks and the enable gate, the spare check's
list of used spares, antennas cleared by routing, the delay-mode runs); the review table
names the check for each. Each new check was seen to fail on release 1.2: the patched bench
on its RTL (run 15), and the reset watch on its RTL and the delay-mode run on its final
netlist (run 16); the watch's checks of the memory enables and discarded samples, which
release 1.2 meets, fail on two planted faults (run 17).

Closed by release 1.2: the outline at the specification's 52% (51.55%) and the findings O1
to O3 of its review. Closed by release 1.1: review cases C1, D1 and V3.

Open, and listed in the specification's known limitations, the review table, the interface
document's Errata and the testbench notes:

- E3, an erratum for a base-layer revision: `AVERAGING` and `LOCK_THRESHOLD` are used live,
  not latched at each frame's start; a sample clock that stops altogether is not seen as a
  gap, so lock persists; the SPI read snapshot is taken about 30 ns after the last address
  bit, not 400 to 750 ns. Latching the two registers needs about 28 flip-flops, which the
  spare cells cannot give. The interface document states each as the chip behaves.
- Release 1.2's locked testbench switched its decoder bus checks off for 5 us after a
  datapath reset or a BIST start, which hid E1. It stays locked as it was; revision 1.3's
  checks are in the bench patch.
- The multicycle of the reset path in the corner report rests on the reset watch, which
  binds into the design and so runs outside the sign-off command (`make check_reset_watch`,
  on the patched RTL and the ECO netlist in `make signoff`). The corner report turns the
  clear arcs on with the timer's global variable `sta_preset_clear_arcs_enabled`, which the
  sign-off command's help does not document; the section is limited to the `dp_run` flop
  and the decoder pins by `-from` and `-to`.
- Two function targets of revision 1.1 miss. The `pn420` interferer bin reads 1.2 dB below
  that of a run given the true taps (limit 1 dB), because the 24 path estimates take up part
  of the tone from the same samples that the residual reads. The `echoes` body head comes
  1.2 dB further from the cyclic convolution than such a run (limit 1 dB). Without the
  chip's rounding the residual's median bin stands 5.5 dB (`pn420`) and 7.1 dB (`workload`)
  above that run, which the chip's 16-bit spectrum cannot resolve. `model/check_targets.py`
  exits non-zero on the two misses.
- A pre-echo's error at the body's end is not corrected.
- One of the 30 mutants and three of the 20 control mutants survived. No test at the pads
  can tell three of them apart, and the fourth only delays the lock report by 4 to 5 cycles.
  The clock-gate and per-pass watches, which catch more, bind into the design and therefore
  run outside the sign-off command. The testbench notes give the reason for each.

Not run: drop and simultaneous switching on the I/O supplies, scan capture and test
patterns, a power-up sequence between VDD and IOVDD, and the delay-mode runs at the typical
and fast corners (the slow corner gives the latest change before a capturing edge). The
kit's own LVS script (`make kit_lvs`) gave no comparison on run 14's GDS (stopped after
3 h 24 min in its ESD device extraction) and was not run on release 1.3's. The sign-off
LVS compares the GDS with the final DEF, which the hand-off netlists equal (`make
check_lvs_netlist`).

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
| `signoff/` | sign-off configurations (release 1.2 and the ECO), locked limits and open items |
| `eco/` | revision 1.3's RTL and bench patches and release 1.2's final-DEF digest |
| `doc/` | specification, interface, design review, model, integration notes, checklist |
| `runs/` | run table and run records |

## Tools and tests

The required tools are the installed `signoff` command, which is the project's sign-off,
the IHP SG13G2 kit in `$PDK_ROOT`, and the synthesis, layout, simulation and equivalence tools
named in [tools/README.rst](tools/README.rst), with Verilator, OpenROAD, KLayout and ngspice.

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off command's lock,
design, bench, coverage and mutant checks, the per-pass estimate check and its selftest, the
flow through placement with its checks, equivalence of the placed netlist with the RTL, the
early sign-off of the placed layout, the floorplan check, and the ECO configuration's lock,
design and bench checks on the patched copies. From a fresh clone at d9a59fa with an empty
HOME it took 13.5 minutes on 6 of the 15 cores of this machine (47 GB), beside run 15.

`make signoff` rebuilds everything from a clean checkout: release 1.2's flow to its sealed
and filled GDS, the check that its final DEF is run 14's (`make eco_start_check`), the
synthesis of the patched RTL, the ECO stage on release 1.2's final database, the ECO's GDS
and hand-off views (`build/handoff_eco/`), and the sign-off command's release run of the
ECO's configuration (`signoff/pnie_chip_eco1.toml`). Then a DRC run of the sign-off command
with the kit's extra rule decks on the same GDS (`build/signoff_drc_extra/`), which the
release run leaves out for a design of over 10,000 cells, and beside it the timing by class
and the reset path's section on the release run's extraction (`final_corner_report`), the IR
maps and the project's own checks on the ECO's layout: `check_floorplan`,
`check_utilization`, `check_pads`, `check_spares` with the ECO's list of used spares,
`check_fill`, `check_idle_power` after `activity`, `check_reset_x`, `check_scan_shift`,
`check_bist_netlist`, `check_clock_gates`, `check_passes`, `check_lvs_netlist`,
`check_pad_labels`, and the ECO's `eco_routes` (no net but the touched ones rerouted),
`compare_layers` (release 1.2's GDS against the ECO's, mask by mask), `eco_equiv` (the
project's equivalence job on the ECO netlist), `eco_delays` (the patched bench's stops in
delay mode with slow-corner delays), `check_reset_watch` and `eco_bench_release_1_2` (the
patched bench must fail on release 1.2's RTL). The release run compares its figures with
`runs/signoff.csv` and cannot write it, so `make signoff SIGNOFF_ARGS=--record` first renews
the record in a run of the checks that give its figures. In run 15 on this machine's 15
cores and 47 GB: the flow to release 1.2's final database took 4 minutes, its GDS 4, the ECO
stage with the synthesis of the patched RTL under 1, the ECO's GDS 4, the recording run 22,
the release run 44 (LVS the longest of its checks), and the DRC run with the extra decks 74,
beside which the corner reports and the project's checks took 68: 153 minutes in all. Reports outside `make signoff`: `make region_report` (units by
logic region and the global-route use at the corridor's corners), `make density_windows`
(lowest and highest 800 um window of each layer), `make kit_lvs` (the kit's own LVS script on
the hand-off GDS and CDL) and `make eco_image` (the ECO's cells and nets). Each own check
fails on its deliberately wrong input (`make check_selftest` for the layout, spare, start
digest and mask checks, `make check_passes_selftest`, `make corner_report_selftest` for the
corner report, `make reset_watch_selftest` for the reset watch); the simulation checks of
revision 1.3 fail on release 1.2 (run record Revision 1.3), except those that release 1.2
already meets, which the record lists.
