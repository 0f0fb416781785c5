Revision 1.3: a metal-only ECO on release 1.2
=============================================

Release 1.2 (run 14, 7a9861c) was signed off. Reading its RTL against the interface document
found two faults that a user sees at the pins and registers: a datapath reset or a BIST start
can tear a decoder-bus sample or change the pins inside the FPGA's 8.5 ns (E1), and neither
sets ``IRQ_STATUS`` bit 2 when it ends a lock (E2). Revision 1.3 fixes both by rewiring spare
cells of release 1.2's routed database in metal and via layers alone. A third fault, E3,
needs flip-flops and stays as an erratum (specification, Revision 1.3; review table, Review
of revision 1.3). Release 1.2's RTL (frozen at 20bc590), bench, cases and layout scripts
stay as they are, so that make rebuilds release 1.2's routed database. The RTL and bench
changes are the patches ``eco/rtl.patch`` and ``eco/tb.patch``, which ``make eco_sources``
applies to copies under ``build/eco/src``. All runs ran on this machine: 15 cores, 47 GB.

Run 15 is the release run, ``make signoff SIGNOFF_ARGS=--record`` at d9a59fa in a fresh clone
with ``build/`` linked to a new, empty folder. Run 16 ran revision 1.3's reset watch and
delay-mode check on release 1.2's RTL and final netlist, in the working build at the same
commit. Run 17 ran the watch on two planted faults at d1a5315.

The bench patch on release 1.2
------------------------------

The bench patch came in before the RTL patch (5de3e6b and c5f141f, then d4941ec). Release
1.2's bench switched its decoder bus checks off for 5 us after a datapath reset or a BIST
start, which hid E1. That is a weakness of the release 1.2 bench, which stays locked as it
was. The patched bench keeps the checks on through both, frames every loss event by a
lock-loss window, and stops a replayed body at each of the four divider phases by a datapath
reset, a BIST from the pad and a BIST from the register (testbench notes, Revision 1.3).

``make eco_bench_release_1_2`` runs the sign-off command's design and bench checks with the
patched bench on release 1.2's RTL, and fails unless the bench fails. In run 15::

   PASS  design       14 of 14 items passed, 2 s
   FAIL  bench        14 of 17 items passed, 29 s
           fail run/test=resets: BENCH FAIL, after: 0.000 ns: case resets: 8 config writes, 61390 adc lines, 3 events, 5 frames expected, 3 lost; see build/eco_bench_release_1_2/signoff/bench/run.test=resets.log
           fail run/test=bist: BENCH FAIL, after: 0.000 ns: case bist: 8 config writes, 28728 adc lines, 1 events, 3 frames expected, 0 lost; see build/eco_bench_release_1_2/signoff/bench/run.test=bist.log
           fail run/test=mode: BENCH FAIL, after: 0.000 ns: case mode: 8 config writes, 48267 adc lines, 1 events, 3 frames expected, 3 lost; see build/eco_bench_release_1_2/signoff/bench/run.test=mode.log
   SIGNOFF FAIL config (not signed off): 1 passed; failed: bench; not run: lock, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

The three runs that stop a body fail and the other nine pass. The first line of each kind in
each run (the bench logs of run 15 hold all 39 lines)::

   run.test=resets (13 ERROR lines)
   ERROR 1744832.825 ns: datapath reset at line 12856 while locked: IRQ_STATUS 0x0003, bit 2 should be 1
   ERROR 10761307.191 ns: datapath reset at divider phase 0 while locked: IRQ_STATUS 0x0002, bit 2 should be 1
   ERROR 12151936.566 ns: decoder bus changed inside a dec_clk half: 2871 then 0000
   ERROR 12151962.207 ns: dec_valid/dec_sof 10 in the I half, 00 in the Q half
   ERROR 12151962.207 ns: dec_data or dec_csi not 0 between bodies: I 113 Q 0 weight 8 (800071)
   ERROR 13548503.546 ns: dec_valid or dec_sof changed between the two halves of a sample
   ERROR 14977507.891 ns: 2 samples in all between bodies had dec_data or dec_csi not 0
   run.test=bist (14 ERROR lines)
   ERROR 1860083.075 ns: BIST from the pad at line 13564 while locked: IRQ_STATUS 0x000b, bit 2 should be 1
   ERROR 5049167.177 ns: BIST from the register while locked: IRQ_STATUS 0x0008, bit 2 should be 1
   ERROR 6490007.665 ns: BIST from the pad at divider phase 0 while locked: IRQ_STATUS 0x000a, bit 2 should be 1
   ERROR 7879453.659 ns: decoder bus changed inside a dec_clk half: 284f then 0000
   ERROR 7879479.300 ns: dec_valid/dec_sof 10 in the I half, 00 in the Q half
   ERROR 7879479.300 ns: dec_data or dec_csi not 0 between bodies: I 79 Q 0 weight 8 (80004f)
   ERROR 9320362.475 ns: dec_valid or dec_sof changed between the two halves of a sample
   ERROR 10872647.875 ns: 2 samples in all between bodies had dec_data or dec_csi not 0
   run.test=mode (12 ERROR lines)
   ERROR 9016512.351 ns: decoder bus changed inside a dec_clk half: 283b then 0000
   ERROR 9016537.992 ns: dec_valid/dec_sof 10 in the I half, 00 in the Q half
   ERROR 9016537.992 ns: dec_data or dec_csi not 0 between bodies: I 59 Q 0 weight 8 (80003b)
   ERROR 9067318.290 ns: BIST from the register at divider phase 0 while locked: IRQ_STATUS 0x000a, bit 2 should be 1
   ERROR 10457899.799 ns: dec_valid or dec_sof changed between the two halves of a sample
   ERROR 13462056.415 ns: 2 samples in all between bodies had dec_data or dec_csi not 0

On release 1.2's RTL the stops by a datapath reset and by BIST tear samples (a change inside
a ``dec_clk`` half, ``dec_valid`` high in the I half and low in the Q half, a sample that is
neither whole nor zero), and no datapath reset or BIST while locked sets bit 2.

Run 16, the watch on release 1.2's RTL, then the slow-corner SDF of release 1.2's final
database and the delay-mode runs on its final netlist::

   $ make check_reset_watch RESET_WATCH_RTL="rtl/*.v" RESET_WATCH_NETLIST=build/flow/final/pnie_chip.v
   FAIL check_reset_watch: rtl resets: ERROR 1068.375 ns: reset watch: dp_run changed to 1 at the clk edge where div_count was 0, see build/gatesim/reset_watch/rtl.resets.log
   $ make sdf SDF_STAGE=final SDF_CORNER=slow
   write_sdf: build/flow/final/pnie_chip_slow.sdf, corner slow, parasitics build/flow/final/pnie_chip.spef
   $ make check_eco_delays SDF_STAGE=final SDF_CORNER=slow
   FAIL check_eco_delays: resets: ERROR 1403848.828 ns: decoder bus changed 4.277 ns before the rising dec_clk edge, at 1403844.551 ns, see build/gatesim/eco_delays/final_pnie_chip_slow.resets.log

The watch fails at the first change of ``dp_run`` after reset, at a ``clk`` edge where
``div_count`` was 0. Its log of the ``resets`` run on release 1.2's RTL counts 11 faults:
``dp_run changed 14 times, where div_count was 0/1/2/3: 4/4/3/3``; its sample check passed
there (6 holds ended, 6 first samples after them arrived after the hold), and the script
stops at the first failing run, so the ``bist`` and ``mode`` runs with their memory handovers
were not run on release 1.2. In delay mode the datapath reset changes release 1.2's bus 4.277 ns
before a rising ``dec_clk`` edge, inside the FPGA's 8.5 ns.

The RTL patch and the ECO stage
-------------------------------

The RTL patch moves the ``dp_run`` assignment of ``pnie_clock_reset`` under ``div_count ==
2'd3`` and ORs ``status_locked & (dp_reset_bit | bist_running)`` into the register file's
event bit 2 and its clock request. The patched RTL passes the patched bench (run 15,
``bench`` 17 of 17, twelve runs) and the checks of release 1.2.

``flow/eco.tcl`` loads release 1.2's final database, finds by query the nearest spare group
with free gates to each changed register, moves spare inputs from their tie cells to the
functional nets, removes the wires of every touched net and routes those nets again with
the detailed router, which bridges antennas by layer changes and adds no diode. It writes
the ECO database, its netlist, DEF and SPEF, and the list of used spares. In run 15::

   eco: spare_9_9_mux2_1_2 from spare_9_9, 106.9 um from u_core/u_clock_reset/dp_run$_DFF_PN0_
   eco: bist_running_n is _007117_, 104.3 um from u_core/u_spi_regs/irq_status[2]$_DFF_PN0_
   eco: spare_8_12_inv_2_3 spare_8_12_nand2_1_0 spare_8_12_mux2_1_2 from spare_8_12, 51.1 um from u_core/u_spi_regs/irq_status[2]$_DFF_PN0_
   eco: spare_8_10_nand2_1_0 spare_8_10_mux2_1_2 from spare_8_10, 99.5 um from u_core/u_clock_reset/u_gate_regs/u_gate
   eco: 6 spare cells used, 20 nets routed again: _007117_ _008599_ _019837_ _019854_ _031277_ eco_control_n eco_dp_run_next eco_hold_request eco_irq_hold eco_lock_lost_on_hold_n eco_regs_clk_en spare_8_10_tielo_5_net spare_8_10_tielo_6_net spare_8_12_tielo_5_net spare_8_12_tielo_6_net spare_9_9_tielo_5_net spare_9_9_tielo_6_net {u_core\/u_clock_reset\/dp_run} {u_core\/u_sequencer\/locked} {u_core\/u_spi_regs\/control\[1\]}
   eco: cells 65329 cell_area_um2 1106882 utilization_pct 51.55 spares_used 6 nets_routed 20 drc_violations 0 antenna_violations 0 runtime_s 8

* E1: ``spare_9_9_mux2_1_2`` stands in front of the ``dp_run`` flop, 106.9 um from it. Its
  select is ``_008599_``, the existing inverted ``div_count == 3`` decode (a ``nand2`` that
  also sets ``divider_ready``), never the ``div_count[1]`` net at the root of the
  ``clk_div4`` tree. At the wrap it passes the old D net (``_019854_``), and at the other
  three edges the flop's own output, so ``dp_run`` holds between wraps.
* E2, with two groups: ``spare_8_12`` (51.1 um from the ``irq_status[2]`` flop) and
  ``spare_8_10`` (99.5 um from the register file's clock gate). ``spare_8_12_inv_2_3``
  inverts ``control[1]``; ``spare_8_12_nand2_1_0`` makes the hold request from it and
  ``_007117_``, the inverter of ``bist_running`` nearest the register file (104.3 um from the
  ``irq_status[2]`` flop), not the long ``bist_running`` net; ``spare_8_10_nand2_1_0`` makes
  the loss term from ``locked`` and the request; ``spare_8_12_mux2_1_2`` puts the term into
  the ``irq_status[2]`` logic (the hold input of its ``nand2b``), and ``spare_8_10_mux2_1_2``
  into the ``GATE`` input of the register file's own clock gate, ``u_gate_regs``, so the net
  that the sequencer's enable shares is not touched.

The stage took 8 s on eight threads and adds, removes, moves and resizes no cell. ``make
eco_routes`` compares every net's routing in release 1.2's and the ECO's DEF::

   net                                              pins   segments out    in  layers
   _007117_                                         new               0     9  Metal1 Metal2 Metal3 Metal4 Via1 Via2 Via3
   _008599_                                         new              15    25  Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4
   _019837_                                         new               8    11  Metal1 Metal2 Metal3 Metal4 Via1 Via2 Via3
   _019854_                                         new              12     8  Metal1 Metal2 Metal3 Metal4 Via1 Via2 Via3
   _031277_                                         new              30    12  Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4
   eco_control_n                                    new               0     7  Metal1 Metal2 Metal3 Via1 Via2
   eco_dp_run_next                                  new               0    11  Metal1 Metal2 Metal3 Metal4 Via1 Via2 Via3
   eco_hold_request                                 new               0    46  Metal1 Metal2 Metal3 Metal4 Via1 Via2 Via3
   eco_irq_hold                                     new               0    11  Metal1 Metal2 Metal3 Metal4 Via1 Via2 Via3
   eco_lock_lost_on_hold_n                          new               0    31  Metal1 Metal2 Metal3 Metal4 Via1 Via2 Via3
   eco_regs_clk_en                                  new               0     9  Metal1 Metal2 Metal3 Via1 Via2
   spare_8_10_tielo_5_net                           new              16     3  Metal1 Metal2 Metal3 Via1 Via2
   spare_8_10_tielo_6_net                           new               9     5  Metal1 Metal2 Metal3 Via1 Via2
   spare_8_12_tielo_5_net                           new              12     4  Metal1 Metal2 Metal3 Via1 Via2
   spare_8_12_tielo_6_net                           new              13     0  Metal1 Metal2 Metal3 Via1 Via2
   spare_9_9_tielo_5_net                            new              14     7  Metal1 Metal2 Metal3 Via1 Via2
   spare_9_9_tielo_6_net                            new               9     5  Metal1 Metal2 Metal3 Via1 Via2
   u_core\/u_clock_reset\/dp_run                    new               4    17  Metal1 Metal2 Metal3 Metal4 Via1 Via2 Via3
   u_core\/u_sequencer\/locked                      new               9    29  Metal1 Metal2 Metal3 Metal4 Via1 Via2 Via3
   u_core\/u_spi_regs\/control\[1\]                 new              26    40  Metal1 Metal2 Metal3 Metal4 Via1 Via2 Via3
   nets rerouted 20, of them outside the change 0
   layers with changed wires or vias: Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4

Mask by mask
------------

``make compare_layers`` compares release 1.2's final GDS with the ECO's, fill included, layer
by layer (each layer's XOR in KLayout), in run 15::

   layer    name                     state      only first um2  only second um2
   10/0     Metal2.drawing           changed            14.939           67.871
   10/22    Metal2.filler            changed           940.803          616.483
   19/0     Via1.drawing             changed             0.196            0.376
   29/0     Via2.drawing             changed             1.155            1.624
   30/0     Metal3.drawing           changed            30.068          135.849
   30/22    Metal3.filler            changed           704.300          506.300
   49/0     Via3.drawing             changed             0.433            1.552
   50/0     Metal4.drawing           changed           130.037          346.152
   50/22    Metal4.filler            changed           578.490          330.490
   66/0     Via4.drawing             changed             0.217            0.000
   67/0     Metal5.drawing           changed             9.006            0.000
   67/22    Metal5.filler            changed            22.800           54.800

Every other layer of the kit's layer table is the same in both, among them every base layer,
Metal1, the pin and text layers, TopVia1, TopMetal1, TopVia2 and TopMetal2 with their fill.

Why each layer changed:

* Metal2 to Metal4 and Via1 to Via3 hold the new routes of the 20 nets and lose their old
  ones. The rerouted nets are held to Metal2 to Metal4 (``tools/eco_net_layers.tcl``).
* Metal5 and Via4 change by removal alone: 9.006 um2 of Metal5 and 0.217 um2 of Via4, the old
  wires of ``_008599_`` (the ``div_count == 3`` decode) and ``_031277_`` (the register file's
  clock request), the two nets that used Metal5 and had to be split. Their new routes stay
  below Metal5.
* The fill of Metal2 to Metal5 follows the new and removed wires, since the fill script
  fills the free area of each layer again.
* Metal1: the DEF shows Metal1 pin-access segments in the rerouted nets (the ``layers`` of
  the list above), but they lie inside the cells' own Metal1 pins, so the Metal1 mask is
  unchanged.

Sign-off of the ECO
-------------------

The recording run of the ECO's configuration (``--only
bench,size,placement,routing,power,slack,constrained,exceptions``) wrote the 26 figures of
``pnie_chip_eco1`` into ``runs/signoff.csv`` beside release 1.2's, and the release run
(``--release``) ended::

   SIGNOFF PASS pnie_chip_eco1: 31 passed; not applicable: rebuilt, levels, faults

Among its checks: ``frozen`` 11 of 11 (base layers, placement, clock tree, ports, pins, pin
order, outline, TopMetal1, TopVia1, TopMetal2 and TopVia2 each with 0 changes; 20 nets
rerouted), ``goals`` 12 of 12 with cells added, removed, moved and resized at 0, ``equiv`` 6
of 6 (19 of 19 outputs, 9,127 registers' next states, 9,124 clocks and resets, 2,230 macro
inputs of the ECO netlist equal to the synthesis of the patched RTL, with ``scan_en`` and
``test_mode`` at 0), ``rtl`` 7 of 7, ``gatesim`` 24 of 24, ``antenna`` (0 nets), ``routing``
6 of 6 (0 opens, shorts and violations), ``drc`` clean with the main and density decks (591
rules, the 779 Pad.fR markers inside the kit's cells noted and not counted), ``lvs`` 27 of
27, ``record`` 28 of 28. ``mutants`` drew from the patched RTL and left the same four
survivors as release 1.2 (29 of 30, 17 of 20 in control, one more control mutant proved
equivalent).

The DRC run with the kit's extra rule decks on the same GDS (``build/signoff_drc_extra``)
passed: 863 rules (main, density and the six extra decks), no counted marker, the same 779
Pad.fR markers inside the kit's cells noted::

   PASS  drc          3 of 3 items passed, 4444 s

Every project check passed on the ECO layout: ``check_floorplan``, ``check_utilization``
(51.55%), ``check_pads``, ``check_spares`` with the ECO's list (6 used, 1,056 free, 1.62%,
farthest cell 144.0 um, no free spare input without its tie), ``check_fill`` (95.07%,
4.557 nF), ``check_idle_power`` (5.4%), ``check_reset_x``, ``check_scan_shift``,
``check_bist_netlist``, ``check_clock_gates``, ``check_passes``, ``check_lvs_netlist``,
``check_pad_labels``, and the ECO's own: ``eco_start_check``, ``eco_routes``,
``compare_layers``, ``eco_equiv``, ``eco_delays``, ``check_reset_watch`` and
``eco_bench_release_1_2``. ``eco_equiv``, the project's equivalence job run on the ECO
netlist against the patched RTL, passed (Tools, ECO); the others printed::

   nets rerouted 20, of them outside the change 0
   PASS compare_gds_layers
   resets: datapath reset stopped a body at each of the 4 divider phases; decoder bus stable 8.5 ns before 329049 dec_clk edges, dec_clk 8.353 ns after clk
   bist: BIST from the pad stopped a body at each of the 4 divider phases; decoder bus stable 8.5 ns before 341378 dec_clk edges, dec_clk 8.353 ns after clk
   mode: BIST from the register stopped a body at each of the 4 divider phases; decoder bus stable 8.5 ns before 342121 dec_clk edges, dec_clk 8.353 ns after clk
   PASS check_eco_delays: 3 runs in delay mode on build/flow/eco/pnie_chip.v with build/flow/eco/pnie_chip_slow.sdf
   rtl resets: 1752133 clk edges, dp_run changed 14 times, where div_count was 0/1/2/3: 0/0/0/14; 6 holds ended, 6 first samples after them arrived after the hold; 0 memory handovers to BIST and 0 back, 4997792 memory clock edges
   rtl bist: 1271982 clk edges, dp_run changed 15 times, where div_count was 0/1/2/3: 0/0/0/15; 7 holds ended, 7 first samples after them arrived after the hold; 63 memory handovers to BIST and 63 back, 3726993 memory clock edges
   rtl mode: 1574943 clk edges, dp_run changed 11 times, where div_count was 0/1/2/3: 0/0/0/11; 5 holds ended, 5 first samples after them arrived after the hold; 45 memory handovers to BIST and 45 back, 5161490 memory clock edges
   netlist resets: (the same counts as on the RTL)
   netlist bist: (the same counts as on the RTL)
   netlist mode: (the same counts as on the RTL)
   PASS check_reset_watch: dp_run, the handovers to BIST and the discarded samples in 3 runs, on the RTL and on build/flow/eco/pnie_chip.v
   eco_bench_release_1_2: the patched bench fails on release 1.2's RTL, see build/eco_bench_release_1_2/signoff

Release 1.2 against 1.3
-----------------------

Release 1.2's figures are from run 14, release 1.3's from run 15. Both are ``make signoff
SIGNOFF_ARGS=--record`` from an empty build on this machine; run 15's sign-off figures are
those of the ECO's configuration.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 14)
     - Release 1.3 (run 15)
   * - Cells in the layout; added, removed, moved, resized
     - 65,329
     - 65,329; 0, 0, 0, 0
   * - Spare cells
     - 1,062 (1.63%) in 118 groups of nine, all tied off, farthest cell 144.0 um
     - 6 used and listed, 1,056 free (1.62%), farthest cell 144.0 um
   * - Nets rerouted
     - none
     - 20 (8 nets of release 1.2's logic, the 6 new nets of the spare outputs, and the 2 tie
       nets of each of the three groups), no other net changed
   * - Wire length, vias
     - 4,459,981 um, 516,781
     - 4,461,796 um, 516,824
   * - Changed layers
     - none
     - Metal2, Metal3, Metal4 with fill; Via1 to Via3; Metal5 and Via4 by removal, Metal5
       fill
   * - Frozen table
     - none
     - 11 of 11 items with 0 changes
   * - Cells at synthesis (sign-off count)
     - 52,951
     - 53,511 (synthesis of the patched RTL, the netlist that equivalence compares with)
   * - Worst setup, func (slow / typical / fast), sign-off
     - +1.041 / +2.647 / +3.127 ns
     - +1.041 / +2.647 / +3.127 ns
   * - Worst hold, func and scan (fast), sign-off
     - +0.103, +0.103 ns
     - +0.103, +0.103 ns
   * - Worst setup, scan (slow / typical / fast), corner report
     - +17.316 / +18.339 / +18.832 ns
     - +17.319 / +18.338 / +18.832 ns
   * - Recovery of the datapath reset, func slow, sign-off
     - +1.866 ns
     - +1.862 ns
   * - ``dp_run`` through the clears to the decoder pins, late and early (slow, typical,
       fast), corner report
     - not timed; with the clear arcs on and no multicycle, -6.12 ns slow and -2.68 ns fast
       on a rebuild of release 1.2 (review finding F1)
     - late +2.206, +4.566, +5.846 ns; early +2.735, +1.529, +0.893 ns
   * - Clock slew, port skew (``adc_clk``, scan)
     - 60.3 ps; 0.480, 0.534 ns
     - 60.3 ps; 0.480, 0.531 ns
   * - Power at the workload, typical corner
     - 34.81 mW
     - 34.81 mW
   * - Idle standard-cell power against full load
     - 5.4% (1.280 of 23.640 mW)
     - 5.4% (1.280 of 23.640 mW)
   * - Static IR drop, VDD and VSS
     - 0.16% (1.96 mV), 0.14% (1.69 mV)
     - 0.16% (1.96 mV), 0.14% (1.69 mV)
   * - Decap
     - 135,184 cells, 95.07% of 952,818 free sites, 4.56 nF
     - the same cells
   * - DRC, main and density decks (release run)
     - clean, 591 rules
     - clean, 591 rules
   * - DRC, the kit's extra rule decks
     - clean, 863 rules with the main and density decks
     - clean, 863 rules with the main and density decks
   * - LVS (sign-off)
     - 27 of 27
     - 27 of 27
   * - Latency, PN420 and PN945; frames lost
     - 23,467 and 28,174 cycles; 0
     - 23,464 and 28,175 cycles; 0
   * - Mutants, coverage
     - 29 of 30, 17 of 20; 97.3%, 95.7%
     - 29 of 30, 17 of 20; 97.3%, 95.7%
   * - Run time of ``make signoff``
     - 140 minutes
     - 153 minutes

The latencies differ by the bench patch alone: it writes ``IRQ_ENABLE`` after the
configuration, which moves the stream's phase against the core clock, and the patched bench
gives 23,464 and 28,175 cycles on release 1.2's RTL too (``eco_bench_release_1_2`` above).
The sign-off timing of the ECO layout moves by at most 4 ps on the worst paths, since the
rerouted nets lie on none of them.

Timing by class
---------------

The corner report (``make final_corner_report``) reads the sign-off command's extracted SPEF
of each corner, one session for each mode and corner. Worst slack of each class in ``func``,
setup and hold (ns), run 15 with run 14 in brackets:

.. list-table::
   :header-rows: 1

   * - Class
     - Slow
     - Typical
     - Fast
   * - SRAM read
     - 1.275, 4.299 (1.275, 4.299)
     - 4.104, 2.521 (4.104, 2.521)
     - 5.712, 1.497 (5.712, 1.497)
   * - SRAM write and address
     - 1.959, 0.352 (1.959, 0.352)
     - 4.541, 0.191 (4.541, 0.191)
     - 5.981, 0.103 (5.981, 0.103)
   * - SRAM BIST port
     - 3.690, 0.545 (3.690, 0.543)
     - 5.470, 0.290 (5.470, 0.289)
     - 6.467, 0.165 (6.467, 0.164)
   * - Registers of ``clk``
     - 1.038, 0.362 (1.039, 0.362)
     - 2.612, 0.205 (2.612, 0.205)
     - 3.106, 0.120 (3.106, 0.120)
   * - Registers of ``adc_clk``, ``clk_div4``, ``spi_sclk``
     - 15.977, 0.360 (15.977, 0.360)
     - 16.309, 0.204 (16.309, 0.204)
     - 16.495, 0.119 (16.495, 0.119)
   * - Clocked inputs
     - 26.113, 1.152 (26.113, 1.152)
     - 27.561, 0.699 (27.562, 0.699)
     - 28.358, 0.467 (28.358, 0.467)
   * - Clocked outputs
     - 3.567, 1.010 (3.567, 1.010)
     - 5.188, 0.441 (5.188, 0.441)
     - 6.118, 0.173 (6.118, 0.173)
   * - Asynchronous inputs and outputs (setup only)
     - 1.567 (1.569)
     - 4.233 (4.234)
     - 5.714 (5.714)
   * - Crossings
     - 3.905, 0.535 (3.912, 0.537)
     - 5.805, 0.336 (5.809, 0.337)
     - 6.824, 0.226 (6.826, 0.218)

Worst slack of each mode and corner from the same reports: ``func`` setup +1.038, +2.612,
+3.106 and hold +0.352, +0.191, +0.103 at the slow, typical and fast corners; ``scan`` setup
+17.319, +18.338, +18.832 and hold +0.348, +0.191, +0.103.

Static IR drop and idle power
-----------------------------

The sign-off command feeds each rail from its six pads on TopMetal2 and takes the cell
currents of the workload at the typical corner: 1.96 mV (0.16%) on VDD at a clock buffer at
(849, 628) um, and 1.69 mV (0.14%) on VSS at (1417, 1455) um, against 1.6%, as in run 14.
The maps (``make ir_figures``) in doc/figures are run 15's now.

.. image:: ../doc/figures/ir_vdd.png
   :width: 240

.. image:: ../doc/figures/ir_vss.png
   :width: 240

``make check_idle_power`` on the ECO netlist, typical corner, the ECO stage's SPEF, in the
windows that release 1.2's bench prints (``workload`` and ``idle``)::

   sequential full load 14.700 mW, idle 0.316 mW
   combinational full load 1.940 mW, idle 0.022 mW
   clock full load 7.000 mW, idle 0.943 mW
   macro full load 2.460 mW, idle 0.003 mW
   pad full load 9.060 mW, idle 3.630 mW
   standard cells full load 23.640 mW, idle 1.280 mW
   idle ratio 5.4%

The reset path to the decoder pins
----------------------------------

The sign-off timer leaves clear arcs off, so neither the sign-off command nor the sign-off
constraints time ``dp_run`` through the output registers' clears to the decoder pins. The
corner report's section for this path turns the clear arcs on
(``sta_preset_clear_arcs_enabled``) for a report limited by ``-from`` the ``dp_run`` flop
``-to`` the ``dec_*`` pins, with ``set_multicycle_path -setup 2 -start`` and ``-hold 1
-start``: ``dp_run`` changes only at the core edge where the divider wraps, so the next
capturing ``dec_clk`` edge comes two core periods later, and the hold check belongs at the
launching edge itself. The reset watch asserts that reason at every ``clk`` edge of the
``resets``, ``bist`` and ``mode`` runs, on the patched RTL and the ECO netlist (below). The
exception is in the corner report alone, not in the sign-off constraints. Run 15, on the
sign-off extraction of each corner:

.. list-table::
   :header-rows: 1

   * - Corner
     - Late (setup)
     - Early (hold)
   * - Slow
     - +2.206 ns, to ``dec_data[5]``
     - +2.735 ns, to ``dec_csi[0]``
   * - Typical
     - +4.566 ns, to ``dec_data[5]``
     - +1.529 ns, to ``dec_csi[0]``
   * - Fast
     - +5.846 ns, to ``dec_data[5]``
     - +0.893 ns, to ``dec_csi[0]``

At the slow corner the late path leaves the ``dp_run`` flop at 11.875 ns (the ``clk`` edge
at 8.547 ns reaches the flop at 11.457 ns) and arrives at ``dec_data[5]`` at 22.546 ns through
the reset mux, twelve buffers, the clear of the DDR register ``fall_q[5]``, the DDR and scan
muxes, four hold delay cells and the output pad (4.272 ns). It is required by 24.752 ns, the
falling ``dec_clk`` edge two core periods on (25.641 ns) with the forwarded clock's delay,
less the 8.5 ns before the FPGA's edge and the uncertainty. On the flow's own SPEF (the ECO stage's extraction), before the release run,
the section read +2.334 / +2.673 ns slow, +4.592 / +1.503 ns typical and +5.832 / +0.884 ns
fast. ``make corner_report_selftest`` shows the section stopping where ``dp_run`` reaches no
decoder pin.

In the delay-mode runs (``make eco_delays``: ``make sdf`` writes the slow corner's SDF of the
ECO stage with the clear arcs timed, and ``make check_eco_delays`` runs the patched bench's
stops with ``+delays +stops_only``), the bus of the ECO netlist was stable for the 8.5 ns
before every judged ``dec_clk`` edge, with ``dec_clk`` at the pin 8.353 ns after ``clk``.

Run 17, the watch on planted faults
-----------------------------------

``make reset_watch_selftest`` at d1a5315, in the working build, copies the patched RTL twice
with one fault each and runs the watch on the RTL: the BIST controller's hold cut from six
cycles to one (``bist`` run), and the sample FIFO's reset no longer following ``dp_run``
(``resets`` run). Both fail, as they must::

   reset watch with a short BIST hold: FAIL check_reset_watch: rtl bist: ERROR 1808673.405 ns: reset watch: pnie_tb.dut.u_core.u_fb.u_bank2.u_macro.u_memory_watch: A_BIST_EN rises after 0 edges with A_MEN low, A_MEN 0, see build/checks/watch_fault/sim/rtl.bist.log
   reset watch with the sample FIFO kept through a hold: FAIL check_reset_watch: rtl resets: ERROR 12154286.991 ns: reset watch: a sample that arrived at 12154257.650 ns left the FIFO after the hold ended at 12154286.991 ns, see build/checks/watch_fault/sim/rtl.resets.log

Run times
---------

Run 15 on this machine's 15 cores and 47 GB, from the clone to the end of ``make signoff``:
153 minutes. Release 1.2's flow from synthesis to the final database took 4 minutes and its
GDS 4; the synthesis of the patched RTL and the ECO stage together under 1 minute (the stage
8 s); the ECO's GDS 4; its hand-off views under 1; the recording run 22; the release run 44
(its LVS check 44, its DRC 37); and the DRC run with the extra decks 74, beside which the
corner reports, IR maps and release 1.2's project checks took 31 and the ECO's checks 37
(``eco_delays`` 27, ``check_reset_watch`` 8, ``eco_routes``, ``compare_layers``,
``eco_equiv`` and ``eco_bench_release_1_2`` under 2 together). CI (13.5
minutes) ran during the first part of the run, and run 16 (9 minutes) and other simulations
on cores 8 to 14 during the recording and release runs. Run 14 took 140 minutes.

Not run, and weaknesses
-----------------------

* The delay-mode runs ran at the slow corner alone, which gives the latest change before a
  capturing edge; the typical and fast corners were not run.
* The kit's own LVS script was not run on release 1.3's GDS. On run 14's it gave no
  comparison (run record Revision 1.2).
* Drop and simultaneous switching on the I/O supplies, scan capture and test patterns, and
  a power-up sequence between VDD and IOVDD were not run.
* The project's idle-power check takes its activity from release 1.2's bench (its
  ``workload`` and ``idle`` runs) on the ECO netlist; the sign-off command's power check
  takes it from the patched bench.
* The multicycle of the reset path rests on the reset watch, which binds into the design and
  therefore runs outside the sign-off command. The clear arcs are turned on by the timer's
  global variable ``sta_preset_clear_arcs_enabled``, which the sign-off command's help does
  not document.
* The router's list of changed layers shows Metal1 for every rerouted net; the GDS comparison
  finds the Metal1 mask unchanged. The project's check of masks is the GDS comparison.
* Release 1.2's locked bench switched its decoder bus checks off through a datapath reset
  and BIST, which hid E1; it stays as it was, and the checks live in the bench patch.
* Not every new check can fail on release 1.2. Its RTL fails the E1 checks of the bus, the E2
  windows of the datapath reset and BIST, and the watch's ``dp_run`` check. The lock-loss
  windows of a gap, a sample reset, a mode change and a failed lock check, the check that
  ``dec_valid`` is low in the second period, and the watch's checks of discarded samples and
  of the memory enables before BIST hold on release 1.2, which already behaves so there
  (release 1.2 stops ``dp_run`` one cycle after the request); they guard the ECO's later
  reset. Run 17 shows the watch's two checks failing on planted faults (above); the bench's
  windows of the other loss events and its ``dec_valid`` check were not shown failing.
