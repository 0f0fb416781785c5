# PNIE

PNIE is a DTMB PN-header interference estimator, built as one flat chip in IHP SG13G2. It
takes baseband I/Q from a tuner's ADC at 7.56 Msps, estimates the channel from each PN420 or
PN945 frame header, cancels the header's tail from the body and the body's tail from the next
header, and sends the cyclically reconstructed 3,780-sample body to an FPGA decoder with a
4-bit weight per carrier. The core runs at 117 MHz, with nine SRAM macros and a 59-pad ring.

<img src="doc/figures/layout.png" alt="routed layout" width="360">

The picture is release 1.2's routed layout (run 14), which releases 1.3 and 1.4 keep cell for
cell. Release 1.3's six rewired spare gates are in `doc/figures/eco.png` and release 1.4's
delay line of 32 spare gates in `doc/figures/eco2.png` (`make eco_image`, `make eco2_image`).

## Release 1.4

This is release 1.4 of PNIE, a second metal-only ECO, on release 1.3. Its figures come from
run 24, a `make signoff SIGNOFF_ARGS=--record` at commit b38593f in a fresh clone with
`build/` linked to a new, empty folder. That run rebuilt release 1.2's routed database and
release 1.3's ECO database, held their DEFs to runs 14 and 15's recorded digests, built
release 1.4's ECO on them and signed it off: the sign-off command's release run of
`signoff/pnie_chip_eco2.toml`, now with the `capture` mode of the locked limits, ended in
`SIGNOFF PASS pnie_chip_eco2: 31 passed; not applicable: rebuilt, levels, faults`,
its DRC run with the kit's extra rule decks on the same GDS passed (863 rules, no counted
marker), and every project check passed (run record Tape-out review of release 1.3 and revision 1.4). Later commits add
the I/O noise and device LVS targets, which run outside `make signoff` on release 1.4's GDS
and change no mask (runs 23 and 25 to 30, run records Tape-out review of release 1.3 and
revision 1.4, and Device-level LVS of release 1.4), and the documents.

Release 1.4 comes from the tape-out review of release 1.3, which timed the scan capture
cycle for the first time. On release 1.3 a tester raising `scan_en` at the capture edge, as
the scan budgets allow, reaches the nearest scan flops' enables up to 2.07 ns before their
capture edge (E4). Release 1.4 leads `scan_en` from its pad through eight spare groups (32
gates) near the south gap, and its capture mode meets hold at every corner. No cell is
added, removed, moved or resized; the masks that change against release 1.3 are Metal2 to
Metal4 with their fill and Via1 to Via3, so Metal1, Metal5, Via4, the top metals and every
base layer are release 1.3's. The review's other items found nothing to fix: the grid and
signal nets sit far below the process specification's electromigration limits, and the I/O
supplies keep the decoder bus within its setup and hold budgets at a stated package of
5 nH a pin. Device-level LVS with the kit's own deck is open (`signoff/pending`). On a held
copy of the GDS with the router's vias and the pad ring flattened into the top, the deck ends
in 65 minutes and matches every standard and decap cell, but it skips the top behind the
SRAM macros, which fail inside as they do alone, and with the macros left out the top fails
on the kit's pad cells, whose poly resistors the deck does not extract. Every
difference it reports lies in or at the pad cells, none was traced to the project's layout,
and no mask changes; release 1.4's GDS stays the one handed off.

| Target | Specification | Measured in run 24 |
|---|---|---|
| Core clock, 117 MHz (8.547 ns), every mode and corner | no negative setup or hold slack, 5% OCV, 0.26 ns setup and 0.05 ns hold uncertainty | worst setup +1.041 ns (func, slow), worst hold +0.103 ns (fast, func, scan and capture); slack 63 of 63 items |
| Scan capture (`capture` mode, `scan_en` a tester input, 40 ns) | no negative setup or hold slack at any corner, no exception | setup +13.773 / +18.373 / +18.853 ns, hold +0.348 / +0.191 / +0.103 ns at the slow, typical and fast corners; `scan_en` hold +1.348 / +0.704 / +0.353 ns (was -2.066 / -1.384 / -0.984 on release 1.3, run 18) |
| Metal-only change | no cell added, removed, moved or resized; base layers, placement, clock tree, pins, outline and top metals of release 1.3 kept | 0 / 0 / 0 / 0 cells; `frozen` 11 of 11 items; 32 spare gates used, 49 nets rerouted, no other net's routing changed |
| Device-level LVS (the kit's deck) | the deck reports a match on the handed-off GDS | **not met** (run 28, `make kit_lvs` on the held LVS copy, 65 minutes): `pnie_chip` skipped behind the four SRAM macros, which fail alone the same way; the top with the macros left out fails on the kit's pad cells (30 `rppd` not extracted, as each pad cell alone); all 53 standard and decap cells match; open in `signoff/pending` |
| Electromigration at 1.25 times the workload's current | no wire or via above the process specification's DC limit | worst 0.040 (Metal5 at the clock root), 0.026 a cut (rail-to-strap vias), 0.064 on the signal nets (`make em_report`) |
| Decoder bus under switching noise, 5 nH and 0.2 Ohm a pin | skew at the pins within 8.5 ns setup and 0 ns hold, slow, typical and fast corners, each data pin as the victim | hold +0.164 ns (fast, `dec_clk` rising while `dec_csi[0]` falls alone; worst other pin `dec_data[6]` +0.188 ns), setup +3.052 ns (slow); IOVSS bounce 0.96 V, quiet low output 0.42 V (runs 23 and 30, `make io_noise` and `make io_noise_victims`) |
| Decoder bus at a datapath reset or BIST start (E1) | stable 8.5 ns before each capturing edge with delays | the patched bench's stops pass in delay mode at the slow, typical and fast corners (`make eco_delays`, 3 runs a corner, every stop at the four divider phases) |
| PN945 latency, 2 passes | at most 42,000 cycles | 28,175 (patched testbench `+test=workload`) |
| PN420 latency, 3 passes | at most 42,000 cycles | 23,464 (patched testbench `+test=pn420`) |
| Frames lost in sustained traffic | 0, at least 3 frames out | 0 lost, 3 out in PN945 and in PN420 |
| Cells | about 35,000, ceiling 70,000 | 53,511 at synthesis of the patched RTL (sign-off count), 65,329 in the layout |
| Die | square, fixed and never grown; 2,817 um, 7,935,489 um2 | 2,817 x 2,817 um, release 1.2's outline |
| Core utilization, spare cells and macros counted | 51% to 52% in the final layout | 51.55% (`make check_utilization`) |
| Decap or fill in every free site | decap where it fits | 135,184 decap cells in 95.07% of the free sites, 4.56 nF (`make check_fill`) |
| Static IR drop per rail | at most 1.6% at the workload's power | 0.16% on VDD (1.96 mV), 0.14% on VSS at 34.81 mW |
| Idle standard-cell power | at most 15% of full load | 5.4% (1.280 of 23.640 mW; `make check_idle_power`) |
| Spare cells | 1.5% of instances, every cell within 150 um | 1,024 free spares, 1.57%, in 118 groups, farthest cell 144.6 um; 38 used by the two ECOs and listed (`make check_spares`) |
| Scan | eight chains balanced within one flop; chains and protocol for ATPG | 8 chains of 1,140 and 1,141 flops, shift simulated through all; capture simulated on the final netlist with the hand-off's chain file and protocol (35,453 bits compared, none wrong; `make check_scan_capture`) |
| Memory BIST on the final netlist | passes | passes (`make check_bist_netlist`) |
| DRC, LVS, antennas on the final GDS | clean, no waiver | clean: the release run's main and density decks (591 rules) and a DRC run with the kit's extra rule decks on the same GDS (863 rules, no counted marker); LVS against the final DEF 27 of 27 items; no antenna violation, no diode added; device LVS with the kit's deck open (row above) |
| Mutants, coverage | 85% of 30, 70% of 20 in control; 90% of lines and branches | 29 of 30, control 17 of 20; 97.3% of lines, 95.7% of branches |

The design has one level, so flat timing across levels does not apply. The DRC deck marks
779 places where the kit's bond pad meets its own I/O cell (Pad.fR, the kit's recommended
exit length) inside the kit's cells, which the sign-off command notes and does not count.

The hand-off package (now with the capture constraints, the scan chain file and the STIL
protocol), the package requirement, the electromigration margins and the board's rules are
in the [integration notes](doc/integration.rst), every target and GDS rule with its result in
the [tape-out checklist](doc/checklist.rst), and each review item's runs in the run record
of runs 18 to 24.

## Releases

| Release | Commit | Run | What changed |
|---|---|---|---|
| 1.0 | 58595a2 | 8 | First release: two cancellation lanes, 64,635 cells, decap in the free sites, hand-off views |
| 1.1 | 3e2f801 | 12 | Estimate window at 164 and 255 with a pre-echo boundary register, body tail by overlap-add from the next header, PN420 window restored before each re-estimate, residual from the header's last 256 positions; 52,951 cells on the same outline |
| 1.2 | 7a9861c | 14 | Outline fixed again at 52% for the release 1.1 design: 2,817 um die (2,908 before), new bond-pad coordinates, spare groups of nine; same RTL and tests |
| 1.3 | d9a59fa | 15 | Metal-only ECO on release 1.2: the datapath reset and BIST start act at the divider wrap (E1) and set the lock-loss interrupt (E2); six spare gates, 20 nets, masks Metal2 to Metal5 and Via1 to Via4; RTL and bench changes as patches in `eco/` |
| 1.4 | b38593f | 24 | Metal-only ECO on release 1.3: `scan_en` through a delay line of 32 spare gates, so that the capture cycle meets hold (E4); 49 nets, masks Metal2 to Metal4 and Via1 to Via3; capture mode, scan chain file and test protocol in the hand-off |

Release 1.1's GDS was rebuilt from 3e2f801 in this revision (its final DEF equal to run
12's, byte for byte) and checked with the kit's extra rule decks, which its release run had
left out: clean, 863 rules with the main and density decks, no counted marker (the same 779
Pad.fR markers inside the kit's cells noted), in a DRC run of 72 minutes. Release 1.1's GDS
therefore needs no change.

Each earlier release stays buildable from its commit in a fresh clone with `build/` linked
to an empty folder. Release 1.3: check out 60d5868, its last commit, whose changes after
d9a59fa are documents, run 15's record file and a selftest, and run `make signoff`; or check
out d9a59fa and run `make signoff SIGNOFF_ARGS=--record`, as run 15 did. Release 1.4's
`make signoff` rebuilds release 1.3's ECO database and GDS on its way and stops unless that
ECO DEF equals run 15's (`make eco2_start_check`), and `make handoff RELEASE_STAGE=eco`
builds release 1.3's hand-off views from it. Release 1.2: check out efc0562, its last commit, whose changes after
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

Signed off: the specification with the revisions' choices and its review table, the
reference model of both releases and its cases, the RTL at two cancellation lanes (frozen at
20bc590) with revision 1.3's patch, the testbench with revision 1.3's patch, the three modes'
constraints, the flow from synthesis to a routed, decapped, filled and sealed GDS on release
1.2's frozen outline, and the two ECO stages on it. The release run of release 1.4's
configuration passed every check: timing in the functional, shift and capture modes at every
corner, electrical rules, clock tree and port skew, crossings, equivalence of the ECO netlist
with a synthesis of the patched RTL, gate-level simulation, power, IR drop, routing,
antennas, DRC with the kit's main and density decks, LVS against the final DEF, the frozen
table against release 1.3's ECO database, the goals and the record. `make signoff` also ran the sign-off command's DRC with
the kit's extra rule decks on the same GDS, which passed, and every project check passed on
release 1.4's layout, with the hand-off netlists and pad list held to it.
`signoff/pending` holds one row, `kit_lvs`: device-level LVS with the kit's deck, which no
release run judges (below).

Closed on release 1.4's GDS after run 24, with no mask changed: the device LVS plan's review
findings L1, L2, L3 and L5 (runs 25 to 28), and the I/O noise check with every data pin as
the victim and the typical corner (run 30). L4's three opens ran, and the macro-supply open
is a listed miss (run 29). These runs' figures come from commits 297606d to 9e109c1 on
release 1.4's hand-off GDS (sha256 `0dba2dc2...4074`).

Closed by release 1.4: E4 (the capture cycle's hold from `scan_en`) and the tape-out review's
findings T1 to T4: the decoder bus's clock-to-data skew under switching noise judged against
both budgets at a stated package (T1, run 23), the device LVS target that admits only a
reported match (T2), the electromigration limits derived per cut from the process
specification with a check that fails on a narrowed strap and on a one-cut stack (T3, run
20), and `scan_en` timed as a tester input in the capture mode (T4, runs 18 and 24). The
review table names the check for each.

Closed by release 1.3: E1 (the decoder bus torn or changed inside the FPGA's 8.5 ns by a
datapath reset or a BIST start) and E2 (no lock-loss interrupt at a datapath reset or a
BIST run), with the review findings F1 to F5; each new check was seen to fail on release 1.2
(runs 15 to 17). Closed by release 1.2: the outline at the specification's 52% and the
findings O1 to O3. Closed by release 1.1: review cases C1, D1 and V3.

Open, and listed in the specification's known limitations, the review table, the interface
document's Errata, the testbench notes and the run records:

- Device-level LVS with the kit's deck (T2, L1 to L5): run 22 gave no comparison on release
  1.3's GDS, since the router's vias, written as cells, cut the deck's substrate into
  387,445 pieces and its purge walked their pins for hours. On release 1.4's GDS, through a
  copy with the vias, pad ring, bond pads and fill cells flattened into the top and held to
  the hand-off GDS by XOR, the deck ends in 65 minutes (run 28). It skips `pnie_chip`
  because each SRAM macro fails inside, as it does alone in deep mode (run 27: blocks whose
  devices share diffusion with their neighbours, and the bit cell's CDL net-breaker width).
  With the macros left out the top is compared and fails on the kit's pad cells,
  whose GDS draws the poly resistors without the deck's PolyRes marker, as each of those
  cells alone shows. Two of three real opens fail that comparison with their nets named;
  the open of one macro's array supply is not seen, since that comparison leaves the
  macros and the connections at their pins out, a listed miss (run 29). The sign-off
  LVS, which compares the GDS with the final DEF, passes, and the hand-off netlists equal
  that DEF (`make check_lvs_netlist`). Listed in `signoff/pending`.
- E3, an erratum for a base-layer revision: `AVERAGING` and `LOCK_THRESHOLD` are used live,
  not latched at each frame's start; a sample clock that stops altogether is not seen as a
  gap, so lock persists; the SPI read snapshot is taken about 30 ns after the last address
  bit, not 400 to 750 ns. Latching the two registers needs about 28 flip-flops, which the
  spare cells cannot give. The interface document states each as the chip behaves.
- No ATPG tool is installed on these machines, so no test patterns and no fault coverage
  exist, and no ATPG tool or STIL reader has read the hand-off's chain file and protocol. The
  capture simulation drives the protocol's sequence from its own testbench.
- The I/O noise simulation removes the transit time from the kit's ESD diode models and
  puts 1 fF on every node, without which ngspice stops; it leaves out mutual inductance
  between bond wires, the package's capacitance and the core's own switching, ran
  `dec_csi[0]` alone as the lone victim, and ran no typical corner. The package requirement
  of 5 nH a pin rests on it.
- The electromigration check judges DC current only (the specification gives no peak or RMS
  limit), takes the cell currents of the typical corner against limits stated at 105 C, and
  its failing inputs first leave one frame buffer fed on VSS through a single strap or stack,
  the narrowed strap below the kit's minimum width.
- Release 1.2's locked testbench switched its decoder bus checks off for 5 us after a
  datapath reset or a BIST start, which hid E1. It stays locked as it was; revision 1.3's
  checks are in the bench patch.
- The multicycle of the reset path in the corner report rests on the reset watch, which
  binds into the design and so runs outside the sign-off command (`make check_reset_watch`,
  on the patched RTL and release 1.4's netlist in `make signoff`). The corner report turns
  the clear arcs on with the timer's global variable `sta_preset_clear_arcs_enabled`, which
  the sign-off command's help does not document.
- Two function targets of revision 1.1 miss (the `pn420` interferer bin 1.2 dB below a run
  given the true taps, and the `echoes` body head 1.2 dB further from the cyclic convolution,
  each against 1 dB); `model/check_targets.py` exits non-zero on both.
- A pre-echo's error at the body's end is not corrected.
- One of the 30 mutants and three of the 20 control mutants survived; the testbench notes
  give the reason for each.

Not run: a power-up sequence between VDD and IOVDD. Some of the patched bench's windows were
never seen to fail (the lock-loss windows for a gap, a sample reset, a mode change and a
failed lock check), since release 1.2 already meets them.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/` | chip testbench and the watches that bind into the design |
| `model/` | bit-accurate reference model of both releases, signal generator, case generator and the revision's target checks |
| `tests/cases/` | testbench cases written by the model |
| `tests/checks/` | the project's checks' deliberately wrong inputs and the scripts that make them |
| `tests/unit/` | unit testbenches |
| `constraints/` | one SDC per mode (functional, shift and capture) |
| `flow/` | layout scripts (OpenROAD commands) |
| `tools/` | tool-specific make includes and scripts, and which tool runs each step |
| `scripts/` | generators and the project's own checks |
| `signoff/` | sign-off configurations (release 1.2 and the two ECOs), locked limits and open items |
| `eco/` | revision 1.3's RTL and bench patches, release 1.2's final-DEF digest and release 1.3's ECO-DEF digest |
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
design and bench checks on the patched copies. From a fresh clone at b38593f with an empty
HOME it took 25 minutes on 3 of the 15 cores of this machine (47 GB), beside run 24.

`make signoff` rebuilds everything from a clean checkout: release 1.2's flow to its sealed
and filled GDS and the check that its final DEF is run 14's (`make eco_start_check`), the
synthesis of the patched RTL, release 1.3's ECO stage and GDS and the check that its DEF is
run 15's (`make eco2_start_check`), release 1.4's ECO stage (`flow/eco2.tcl`), its GDS and
hand-off views (`build/handoff_eco2/`, with the scan chain file and the STIL protocol), and
the sign-off command's release run of `signoff/pnie_chip_eco2.toml`. Then, side by side, a
DRC run of the sign-off command with the kit's extra rule decks on the same GDS
(`build/signoff_drc_extra/`), which the release run leaves out for a design of over 10,000
cells, the patched bench's delay-mode runs at the slow, typical and fast corners
(`eco_delays`, on cores 8 to 13), and on cores 0 to 7 the timing by class and the reset
path's section on the release run's extraction (`final_corner_report`), the capture report
by class (`capture_report`), the IR maps, the project's own checks (`check_floorplan`,
`check_utilization`, `check_pads`, `check_spares` with the list of both ECOs, `check_fill`,
`check_idle_power` after `activity`, `check_reset_x`, `check_scan_shift`,
`check_bist_netlist`, `check_clock_gates`, `check_passes`, `check_lvs_netlist`,
`check_pad_labels`) and release 1.4's: `eco2_routes` (no net but the touched ones
rerouted), `eco2_layers` (release 1.3's GDS against release 1.4's, mask by mask),
`eco2_equiv`, `eco2_reset_watch`, `eco_bench_release_1_2` (the patched bench must fail on
release 1.2's RTL), `em_report` and `em_selftest` (electromigration and its two failing
inputs), and `check_scan_capture` with its selftest. The release run compares its figures
with `runs/signoff.csv` and cannot write it, so `make signoff SIGNOFF_ARGS=--record` first
renews the record in a run of the checks that give its figures. Run 24 took 161 minutes on this
machine's 15 cores and 47 GB: the flow to release 1.2's final database 5 minutes and its GDS
4, release 1.3's ECO with the synthesis of the patched RTL under 1 and its GDS 4, release
1.4's ECO 8 s and its GDS 3, the recording run 23, the release run 51 (LVS the longest of
its checks), and the DRC run with the extra decks 69, beside which the delay-mode runs took
28 and the reports and the project's checks 41.

Outside `make signoff`, each with its own run: `make io_noise` (the I/O supplies' transient
simulation at the three corners, 11 minutes on four cores), `make io_noise_victims` (every
data pin as the victim, 144 decks, about 55 minutes on four cores), `make io_ring_drop` and
`make io_noise_selftest`, `make kit_lvs` (the kit's LVS deck on the held LVS copy of the
hand-off GDS, 77 minutes on one core), `make kit_lvs_top` (the top's own comparison with the
SRAM macros left out), `make kit_lvs_prerun`, `make kit_lvs_opens`, `make
kit_lvs_selftest` and `make kit_lvs_cells` (the deck on each kit cell left hierarchical,
alone), `make region_report`,
`make density_windows`, `make eco_image` and `make eco2_image`. Each own check fails on its
deliberately wrong input (`make check_selftest`, `make check_passes_selftest`, `make
corner_report_selftest`, `make reset_watch_selftest`, `make em_selftest`, `make
check_scan_capture_selftest`, `make io_noise_selftest`, `make kit_lvs_selftest`).
