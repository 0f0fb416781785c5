# PNIE

PNIE is a DTMB PN-header interference estimator, built as one flat chip in IHP SG13G2. It
takes baseband I/Q from a tuner's ADC at 7.56 Msps, estimates the channel from each PN420 or
PN945 frame header, cancels the header's tail from the body and the body's tail from the next
header, and sends the cyclically reconstructed 3,780-sample body to an FPGA decoder with a
4-bit weight per carrier. The core runs at 117 MHz, with nine SRAM macros and a 59-pad ring.

<img src="doc/figures/layout.png" alt="routed layout" width="360">

## Targets and results

The design is signed off. The figures below come from commit 2e3c02d, built through GDS and
judged by one whole `make signoff` run that ended in `SIGNOFF PASS` with every project check
passing (run 6 in [runs/runs.rst](runs/runs.rst)), unless a row names another run. Run 6
repeats run 5 (commit 4d3fb97, which wrote `runs/signoff.csv`) with the final testbench, and
held every recorded figure. The RTL is frozen at
a077e1b; the one later RTL commit (67f7ffd) names the sign-off report that called for it, as
the specification's freeze rule asks.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, 117 MHz (8.547 ns), every mode and corner | no negative setup or hold slack, 5% OCV, 0.26 ns setup and 0.05 ns hold uncertainty | worst setup +1.303 ns (func, slow), worst hold +0.029 ns (scan, fast); slack 42 of 42 items | run 6 |
| PN945 latency, 2 passes | at most 42,000 cycles | 34,873 | testbench `+test=workload`, run 6 |
| PN420 latency, 3 passes | at most 42,000 cycles | 30,055 | testbench `+test=pn420`, run 6 |
| Frames lost in sustained traffic | 0, at least 3 frames out | 0 lost, 3 out in PN945 and in PN420 | testbench, run 6 |
| Cells | about 35,000, ceiling 70,000 | 64,635 at synthesis (sign-off count), 78,510 in the final layout with scan, tree, hold cells and spares | run 6 |
| Core utilization, spare cells and macros counted | 52% | 51.24% | run 6, `make check_utilization` |
| Die | square, fixed at RTL freeze | 2,908 um (core 2,144.64 x 2,147.04 um) | specification, RTL freeze and outline |
| Static IR drop per rail | at most 1.6% at the workload's power | 0.21% on VDD, 0.16% on VSS at 38.79 mW | run 6 |
| Idle standard-cell power | at most 15% of full load | 4.4% (1.177 of 26.610 mW, extracted parasitics) | run 6, `make check_idle_power` |
| Spare cells | 1.5% of instances, every cell within 150 um | 1.59%, farthest cell 147.3 um | run 6, `make check_spares` |
| Scan | eight chains, balanced within one flop | 8 chains of 1,279 flops, shift simulated through all | run 6, `make check_scan_shift` |
| Memory BIST on the final netlist | passes | passes | run 6, `make check_bist_netlist` |
| DRC, LVS, antennas on the final GDS | clean, no waiver | clean with the kit's main, extra and density decks; LVS 27 of 27 items; no antenna violation | run 6 |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30 (93.3%), control 18 of 20 (90%) | run 6 |
| Coverage | 90% of lines and branches | 97.1% of lines, 96.0% of branches | run 6 |

The design has one level, so flat timing across levels does not apply. The DRC markers of
the kit's bond pad against its own I/O cell (779 Pad.fR markers) lie inside the kit's cells,
which the sign-off command notes and does not count.

## What is closed and what is open

Closed: the specification and its review table, the reference model and its cases, the RTL
at two cancellation lanes (frozen), the testbench (eleven runs against the model), both
modes' constraints, and the flow from synthesis to a routed, filled and sealed GDS on the
frozen outline. The whole sign-off run passed every check: timing in both modes at every
corner, electrical rules, clock tree and port skew, crossings, equivalence with the RTL,
gate-level simulation, power, IR drop, routing, antennas, DRC with the extra rules, LVS and
the recorded figures in `runs/signoff.csv`. Every project check passed on the same layout.
`signoff/pending` is empty.

Open, and listed in the specification's known limitations and the review table:

- The body tail that leaks into the next header is rebuilt from received samples, which
  already hold the channel (review case C1). `model/check_model.py` compares the rebuild
  with the transmitted tail and fails at -6 dB against the 20 dB it asks for; the script
  therefore exits non-zero, with 13 checks passed and this one failed.
- Paths beyond the header prefix are under-estimated (review case D1).
- Two of the 30 mutants and two of the 20 control mutants survived run 6. No test at the
  pads can tell three of them apart, and the fourth only delays the lock report by 4 to 5
  cycles, which the specification leaves free. The testbench notes give the reason for each.
- The kit's own LVS script has not been run on the hand-off CDL netlist.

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

`make signoff` rebuilds everything from a clean checkout to the sealed and filled GDS, runs
the sign-off command in full and then the project's own checks (`check_floorplan`,
`check_utilization`, `check_pads`, `check_spares`, `check_idle_power` after `activity`,
`check_reset_x`, `check_scan_shift`, `check_bist_netlist`). In run 5 the flow from synthesis
to GDS took 6 minutes, the sign-off command 98 (most of it in the DRC decks) and the
project's checks 10. `make signoff SIGNOFF_ARGS=--record`
renews `runs/signoff.csv`. Each own check fails on its
deliberately wrong input (`make check_selftest` for the layout checks). The hand-off views
(GDS, LEF, Liberty per corner, netlist, SPEF, SDC) come from `make handoff` into
`build/handoff/`, and the pad list in bond order from `make check_pads`.
