# PNIE

PNIE is a DTMB PN-header interference estimator, built as one flat chip in IHP SG13G2. It
takes baseband I/Q from a tuner's ADC at 7.56 Msps, estimates the channel from each PN420 or
PN945 frame header, cancels the header's tail from the body and the body's tail from the next
header, and sends the cyclically reconstructed 3,780-sample body to an FPGA decoder with a
4-bit weight per carrier. The core runs at 117 MHz, with nine SRAM macros and a 59-pad ring.

<img src="doc/figures/placement.png" alt="placed layout" width="360">

## Targets and results

The figures below come from commit d86d7e3, run from a fresh clone through the CI sequence
and global route (run 2 in [runs/runs.rst](runs/runs.rst)), unless a row names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, 117 MHz (8.547 ns) | no negative slack at the slow corner with 5% OCV and 0.26 ns uncertainty | WNS +0.882 ns after placement, +0.893 ns after global route, ideal clocks, scan flops and clock gates in | run 2 |
| PN945 latency, 2 passes | at most 42,000 cycles | 34,873 | testbench `+test=workload`, run 2 |
| PN420 latency, 3 passes | at most 42,000 cycles | 30,055 | testbench `+test=pn420`, run 2 |
| Frames lost in sustained traffic | 0, at least 3 frames out | 0 lost, 3 out in PN945 and in PN420 | testbench, run 2 |
| Cells | about 35,000, ceiling 70,000 | 64,578 at synthesis (59,931 without buffers and ties) | run 2 |
| Core utilization | 52% counting spare cells | 51.48% after placement, before the clock tree and spare cells | run 2 |
| Die | square, from 52% utilization | 2,866 um (core 2,105 um), not frozen | run 2 |
| Scan | eight chains balanced within one flop | 8 chains of 1,278 to 1,279 flops | run 2 |
| Equivalence of the placed netlist with the RTL | proved | proved | run 2 |
| Global route | no overflow before detailed routing | 24 tracks over the reduced capacity on 23 edges | run 2 |
| Mutants | 85% of 30, 70% of 20 in control | 83.3% (25 of 30) and passed in control; listed in `signoff/pending` | sign-off `mutants` at d86d7e3 |
| Idle power | at most 15% of full load | 25.3% on the placed netlist, estimated parasitics | own check, on an earlier placement |
| Timing after the clock tree, IR drop, DRC, LVS, antennas | see the specification | not run to a final layout yet | |

The design has one level, so flat timing across levels does not apply.

## What is closed and what is open

Closed: the specification, the reference model and its cases, the full RTL at two
cancellation lanes, the chip testbench (nine runs, all passing against the model), the
constraints of both modes, synthesis, and the layout flow through global route on the
planned floorplan with scan chains stitched.

Open: the mutant score (83.3% against 85%), global-route overflow in the north logic region,
idle power (25.3% against 15%), the clock tree, spare cells, routing, GDS and the full
sign-off run, RTL freeze and the outline. The design is not signed off. Two algorithm
approximations are open in the specification (Known limitations): the body tail is rebuilt
from received samples, and paths beyond the header prefix are under-estimated.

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
design, bench and mutant checks, the flow through global placement with its checks,
equivalence of the placed netlist with the RTL, the early sign-off of the placed layout and
the floorplan check.
