# PNIE

PNIE is a DTMB PN-header interference estimator, built as one flat chip in IHP SG13G2. It
takes baseband I/Q from a tuner's ADC at 7.56 Msps, estimates the channel from each PN420 or
PN945 frame header, cancels the header's tail from the body and the body's tail from the next
header, and sends the cyclically reconstructed 3,780-sample body to an FPGA decoder with a
4-bit weight per carrier. The core runs at 117 MHz, with nine SRAM macros and a 59-pad ring.

<img src="doc/figures/layout.png" alt="routed layout" width="360">

## Release 1.0

This is release 1.0 of PNIE. Its figures come from run 8, a `make signoff
SIGNOFF_ARGS=--record` at commit 58595a2 in a fresh clone with an empty build folder, which
ended in `SIGNOFF PASS` with every project check passing (the run record Decap in the free
sites, and sign-off from an empty build). A build of that commit from a clean checkout
reproduces it with `make signoff`: run 7 (commit 1152881), made the same way, gave the same
DEF and the same sign-off figures. The RTL is frozen at a077e1b; the one later RTL commit
(67f7ffd) names the sign-off report that called for it, as the specification's freeze rule
asks.

| Target | Specification | Measured in run 8 |
|---|---|---|
| Core clock, 117 MHz (8.547 ns), every mode and corner | no negative setup or hold slack, 5% OCV, 0.26 ns setup and 0.05 ns hold uncertainty | worst setup +1.303 ns (func, slow), worst hold +0.029 ns (scan, fast); slack 42 of 42 items |
| PN945 latency, 2 passes | at most 42,000 cycles | 34,873 (testbench `+test=workload`) |
| PN420 latency, 3 passes | at most 42,000 cycles | 30,055 (testbench `+test=pn420`) |
| Frames lost in sustained traffic | 0, at least 3 frames out | 0 lost, 3 out in PN945 and in PN420 |
| Cells | about 35,000, ceiling 70,000 | 64,635 at synthesis (sign-off count), 78,510 in the final layout with scan, tree, hold cells and spares |
| Die | 2,908 um square, fixed at RTL freeze, at most 8,456,464 um2 | 2,908 x 2,908 um (core 2,144.64 x 2,147.04 um) |
| Core utilization, spare cells and macros counted | 52% | 51.24% (`make check_utilization`) |
| Decap or fill in every free site | decap where it fits | 150,673 decap cells in 94.9% of the free sites, 5.07 nF; fill cells in the rest (`make check_fill`) |
| Static IR drop per rail | at most 1.6% at the workload's power | 0.20% on VDD, 0.16% on VSS at 38.90 mW |
| Idle standard-cell power | at most 15% of full load | 4.8% (1.291 of 26.750 mW, typical corner, extracted parasitics; `make check_idle_power`) |
| Spare cells | 1.5% of instances, every cell within 150 um | 1.59%, farthest cell 147.3 um (`make check_spares`) |
| Scan | eight chains, balanced within one flop | 8 chains of 1,279 flops, shift simulated through all (`make check_scan_shift`) |
| Memory BIST on the final netlist | passes | passes (`make check_bist_netlist`) |
| DRC, LVS, antennas on the final GDS | clean, no waiver | clean with the kit's main, extra and density decks; LVS 27 of 27 items; no antenna violation |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30 (93.3%), control 18 of 20 (90%) |
| Coverage | 90% of lines and branches | 97.1% of lines, 96.0% of branches |

The design has one level, so flat timing across levels does not apply. The DRC deck marks
779 places where the kit's bond pad meets its own I/O cell, all of the kit's recommended
exit-length rule (Pad.fR, at least 7 um of metal leaving a pad, on Metal2 to TopMetal2).
They lie inside the kit's cells, which the sign-off command notes and does not count.

The hand-off package, its checks and the board's rules are in the
[integration notes](doc/integration.rst), every target and GDS rule with its result in the
[tape-out checklist](doc/checklist.rst), and the timing of each path class, each clock's
insertion at every corner and the drop maps of both rails in the run record of run 8.

## What is signed off and what is open

Signed off: the specification and its review table, the reference model and its cases, the
RTL at two cancellation lanes (frozen), the testbench (eleven runs against the model), both
modes' constraints, and the flow from synthesis to a routed, decapped, filled and sealed GDS
on the frozen outline. The whole sign-off run passed every check: timing in both modes at
every corner, electrical rules, clock tree and port skew, crossings, equivalence with the
RTL, gate-level simulation, power, IR drop, routing, antennas, DRC with the extra rules, LVS
and the goals, and it wrote `runs/signoff.csv`. Every project check passed on the same
layout, and the hand-off netlists and pad list were held to it. `signoff/pending` is empty.

Open, and listed in the specification's known limitations, the review table and the
testbench notes:

- The body tail that leaks into the next header is rebuilt from received samples, which
  already hold the channel (review case C1). `model/check_model.py` compares the rebuild
  with the transmitted tail and fails at -6 dB against the 20 dB it asks for; the script
  therefore exits non-zero, with 13 checks passed and this one failed.
- Paths beyond the header prefix are under-estimated (review case D1).
- Two of the 30 mutants and two of the 20 control mutants survived run 8. No test at the
  pads can tell three of them apart, and the fourth only delays the lock report by 4 to 5
  cycles, which the specification leaves free. The frame buffer queue's `tail_valid` reset
  is among them: its queue never holds a second word at the specified sample rate, so no
  reset test can meet it. A fifth, the cancellation unit's clock-gate enable held at 1, is
  caught by `make check_clock_gates`, which the sign-off command's runs cannot include. The
  testbench notes give the reason for each.

Not run: the kit's own LVS script on the hand-off CDL (one trial had not finished its device
extraction after 113 minutes; the sign-off LVS compares the GDS with the final DEF, which the
hand-off netlists equal), drop and simultaneous switching on the
I/O supplies, scan capture and test patterns, and a power-up sequence between VDD and IOVDD.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/` | chip testbench |
| `model/` | bit-accurate reference model, signal generator and case generator |
| `tests/cases/` | testbench cases written by the model |
| `tests/unit/` | unit testbenches |
| `constraints/` | one SDC per mode |
| `flow/` | layout scripts (OpenROAD commands) |
| `tools/` | tool-specific make includes and scripts, and which tool runs each step |
| `scripts/` | generators and the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, design review, model |
| `runs/` | run table and run records |

## Tools and tests

The required tools are the installed `signoff` command, which is the project's sign-off,
the IHP SG13G2 kit in `$PDK_ROOT`, and the synthesis, layout, simulation and equivalence tools
named in [tools/README.rst](tools/README.rst), with Verilator, OpenROAD and KLayout.

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off command's lock,
design, bench, coverage and mutant checks, the flow through placement with its checks,
equivalence of the placed netlist with the RTL, the early sign-off of the placed layout and
the floorplan check. From a fresh clone it took 6 minutes on 15 cores, most of it in the
mutant check.

`make signoff` rebuilds everything from a clean checkout to the sealed and filled GDS,
builds the hand-off views into `build/handoff/`, runs the sign-off command in full, reports
timing by class and clock arrivals on its extraction (`final_corner_report`), draws the IR
maps, and then runs the project's own checks: `check_floorplan`, `check_utilization`,
`check_pads`, `check_spares`, `check_fill`, `check_idle_power` after `activity`,
`check_reset_x`, `check_scan_shift`, `check_bist_netlist`, `check_clock_gates`,
`check_lvs_netlist` and `check_pad_labels`. In run 8 the flow to the GDS took 6 minutes, the
hand-off views 1, the sign-off command 79 (most of it in the DRC decks) and the project's
checks 20. `make signoff SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. Each own check
fails on its deliberately wrong input (`make check_selftest` for the layout checks,
`make corner_report_selftest` for the corner report).
