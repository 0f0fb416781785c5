Tape-out review of release 1.3 and revision 1.4
===============================================

Release 1.3 (run 15, d9a59fa) was signed off, and its GDS was clean with every DRC deck of
the kit. A tape-out review asks for four more items, which no release had run: the timing of
the scan capture cycle, device-level LVS with the kit's own deck, electromigration of the
grid and the signal nets, and switching noise on the I/O supplies with the decoder bus's
clock-to-data skew. The review of that plan found T1 to T4 (review table, Review of the
tape-out review of release 1.3). The capture cycle failed hold on release 1.3, and revision
1.4 fixes it in metal with spare cells on release 1.3's routed database. Electromigration
and the I/O supplies found nothing that needs a fix. The kit's LVS deck gave no comparison in
three attempts, and the device LVS item stays open. All runs ran on this machine: 15 cores,
47 GB.

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - Run
     - Commit
     - What ran
   * - 18
     - 8207f8b
     - The capture mode on release 1.3's layout (a copy of run 15's build): the sign-off
       command's timing group and ``make capture_report``
   * - 19
     - 7b5ad28
     - Revision 1.4's ECO stage in the working build, with four, eight and ten spare groups,
       and the sign-off command's layout, logic and timing checks on the chosen one
   * - 20
     - a51fdb9
     - The electromigration check on release 1.3's and release 1.4's layouts, and its
       failing inputs
   * - 21
     - f1df276
     - The scan chain file, the test protocol and the capture simulation on release 1.3's
       hand-off netlist
   * - 22
     - 509eff6
     - The kit's LVS deck on single cells, on the core and on the whole chip
   * - 23
     - 43e4136
     - The transient simulation of the I/O supplies and the decoder bus
   * - 24
     - b38593f
     - The release run of revision 1.4 from an empty build, ``make signoff
       SIGNOFF_ARGS=--record`` in a fresh clone

Scan capture
------------

The ``capture`` mode (``constraints/pnie_chip.capture.sdc``) holds ``test_mode`` at 1 by case
analysis and nothing else. ``clk`` runs at 40 ns, and every other input, ``scan_en`` and
``rst_n`` among them, is a tester input with an input delay of 0 to 10 ns against ``clk`` at
its pin, as every output is a tester output. Every test clock mux then selects ``clk``, so the
functional domains meet on one clock through different branches of the tree, and no
exception covers any path.

Run 18 timed the mode on release 1.3's layout with the sign-off command::

   FAIL  slack        60 of 63 items passed, 209 s
           fail hold/capture/slow_1p08V_125C: -2.0662 ns (at least 0), scan_en to u_core/u_fb/read4_pick[17]$_DFF_P_/SCE; 1077 of 28631 endpoints miss, by 686.3 ns in all
           fail hold/capture/typ_1p20V_25C: -1.3847 ns (at least 0), scan_en to u_core/u_fb/read4_pick[17]$_DFF_P_/SCE; 1379 of 28631 endpoints miss, by 586.5 ns in all
           fail hold/capture/fast_1p32V_m40C: -0.98452 ns (at least 0), scan_en to u_core/u_fb/read4_pick[17]$_DFF_P_/SCE; 1744 of 28631 endpoints miss, by 562 ns in all

``make capture_report`` (``flow/capture_report.tcl``) sorts every endpoint's worst path
into classes: the scan enable (from ``scan_en``), resets (from ``rst_n`` or to a clear),
clock gates, macros, ports, crossings between the functional domains (the test clock mux
that a register's clock passes, or ``clk`` for the core tree) and registers within one
domain. Worst hold slack of each class on release 1.3, in ns:

.. list-table::
   :header-rows: 1

   * - Class
     - Slow
     - Typical
     - Fast
   * - Scan enable, 9,124 pins
     - -2.066 (1,077 fail)
     - -1.384 (1,379 fail)
     - -0.984 (1,741 fail)
   * - Crossings, worst of eight pairs
     - +0.351 (``clk`` to ``adc_clk`` rise)
     - +0.227
     - +0.127 (``clk_div4`` rise to fall)
   * - Resets from ``rst_n``
     - +1.656
     - +1.029
     - +0.697
   * - Clock gates
     - +1.379
     - +0.834
     - +0.524
   * - Macros
     - +0.352
     - +0.191
     - +0.103
   * - Registers within a domain
     - +0.348
     - +0.204
     - +0.118

Setup passed everywhere (+17.319 ns at the slow corner). Every failing endpoint is a
scan-enable pin, and no crossing, reset, clock gate or macro path fails. The capture report
counts 1,741 failing endpoints at the fast corner where the sign-off command counts 1,744.
The report takes one path an endpoint from ``find_timing_paths``, and the difference was
not traced.

The worst path shows the cause. ``scan_en`` reaches the nearest scan-enable pins through
the pad and two inverters in 1.04 ns at the slow corner, while the capture edge reaches
their flops through the pad, the root inverters, the frame buffers' clock gate and the
tree in 3.39 ns::

   0.2181    0.2181 ^ scan_en (in)
   0.1584    0.3765 ^ u_pad_scan_en/p2c (sg13g2_IOPadIn)
   0.3066    0.6831 v rebuffer12646/Y (sg13g2_inv_1)
   0.3581    1.0412 ^ rebuffer12648/Y (sg13g2_inv_1)
   0.0019    1.0432 ^ u_core/u_fb/read4_pick[17]$_DFF_P_/SCE (sg13g2_sdfrbpq_1)
   ...
   0.0031    3.3887 ^ u_core/u_fb/read4_pick[17]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
   -2.0662   slack (VIOLATED)

A tester that raises ``scan_en`` at the capture edge, which the budget allows, would change
the enable of the nearest flops before their capture edge arrives, so they would take
their scan input in place of their functional data. The shift mode never saw this path,
because it holds ``scan_en`` at 1.

E4, a delay line on ``scan_en``
-------------------------------

The scan-enable tree needs about 2.1 ns more at the slow corner and 1.0 ns more at the fast
one, ahead of every branch, and its setup has about 25 ns to spare. ``flow/eco2.tcl`` cuts
the pad's net after the pad and leads it through whole spare groups near the pad at the
south gap, each a ``mux2`` as a buffer (its select stays tied low), a ``nand2`` with both
inputs joined, a ``nor2`` with one input left on its tie and the ``inv2``. That is three
inversions a group, so an even count of groups keeps the polarity. The groups are the
nearest to the pad, visited from the pad each to the next nearest, and the last inverter
drives the three first cells of the old tree. No cell is added, moved or resized, and
no flop is involved. Trials in the working build, with each corner's worst hold from the
scan enable (stage SPEF, run 19):

.. list-table::
   :header-rows: 1

   * - Groups (spare gates)
     - Slow
     - Typical
     - Fast
   * - none (release 1.3)
     - -2.066
     - -1.384
     - -0.984
   * - 4 (16)
     - -0.325
     - -0.280
     - -0.247
   * - 8 (32), taken
     - +1.383
     - +0.786
     - +0.452
   * - 10 (40)
     - +2.224
     - +1.316
     - +0.790

Eight groups give the fast corner 0.45 ns of margin, and the scan-enable setup stays at
+14.3 ns at the slow corner. The stage took 7 s on eight threads and rerouted 49 nets: the
pad's net, the 32 new nets of the line and the two tie nets of each group. ``make
eco2_routes`` found no other net changed.

Release 1.4 in run 24
---------------------

Run 24 rebuilt release 1.2's final database and release 1.3's ECO database from an empty
build, and each DEF carried its release run's digest (``make eco_start_check``, ``make
eco2_start_check``). The ECO stage on it gave the working build's DEF byte for byte (sha256
``ea8c1094...``), and the handed-off GDS of release 1.4 has sha256 ``0dba2dc28c7f848f...``
(``build/handoff_eco2/pnie_chip.gds``)::

   eco2: spare_6_2, 173.8 um from the scan_en pad
   eco2: spare_7_1, 185.0 um from the scan_en pad
   eco2: spare_7_3, 332.8 um from the scan_en pad
   eco2: spare_8_2, 340.3 um from the scan_en pad
   eco2: spare_9_1, 465.3 um from the scan_en pad
   eco2: spare_10_2, 589.8 um from the scan_en pad
   eco2: spare_9_3, 612.7 um from the scan_en pad
   eco2: spare_6_4, 552.0 um from the scan_en pad
   eco2: cells 65329 cell_area_um2 1106882 utilization_pct 51.55 spares_used 32 nets_routed 49 drc_violations 0 antenna_violations 0 runtime_s 8

The line runs from the pad at (1,184, 230) um up the south gap between frame buffers 4 and
5, through the eight groups between x = 1,075 and 1,610 um, to the three first cells of the
old tree at (1,184, 690) um. ``make eco2_routes`` found 49 nets rerouted and none outside
the change, and ``make eco2_layers`` compares release 1.3's GDS with release 1.4's, fill
included::

   layer    name                     state      only first um2  only second um2
   10/0     Metal2.drawing           changed             6.206           38.344
   10/22    Metal2.filler            changed           439.110          315.950
   19/0     Via1.drawing             changed             0.180            1.336
   29/0     Via2.drawing             changed             1.805            3.357
   30/0     Metal3.drawing           changed            29.244          263.620
   30/22    Metal3.filler            changed          1869.147         1367.147
   49/0     Via3.drawing             changed             0.144            0.541
   50/0     Metal4.drawing           changed            61.068          105.012
   50/22    Metal4.filler            changed          1459.698         1683.698

Every other layer of the kit's layer table is the same in both: every base layer, Metal1,
Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2 with their fill, pins and texts. The
DEF shows Metal1 pin-access segments in the rerouted nets, but they lie inside the cells' own
Metal1 pins, as in release 1.3. No rerouted net used Metal5 before, so none was split there.

The recording run wrote the 26 figures of ``pnie_chip_eco2`` into ``runs/signoff.csv`` beside
release 1.3's, and the release run ended::

   PASS  slack        63 of 63 items passed, 220 s
   PASS  frozen       11 of 11 items passed, 544 s
   PASS  drc          3 of 3 items passed, 2542 s
   PASS  lvs          27 of 27 items passed, 3054 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS pnie_chip_eco2: 31 passed; not applicable: rebuilt, levels, faults

``slack`` now holds 63 items, 21 of them the ``capture`` mode's. ``frozen`` found the base
layers, placement, clock tree, ports, pins, pin order, outline and the top metals with their
vias unchanged against release 1.3's ECO database, and ``goals`` cells added, removed, moved
and resized at 0. ``equiv`` proved the new netlist equal to the synthesis of the patched RTL
(with ``scan_en`` and ``test_mode`` at 0, where the delay line carries a constant), and
``mutants`` left the four survivors of releases 1.2 and 1.3. The DRC run with the kit's extra
rule decks on the same GDS (``build/signoff_drc_extra``) passed: 863 rules (main, density and
the six extra decks), no counted marker, and the same 779 Pad.fR markers inside the kit's
cells noted::

   PASS  drc          3 of 3 items passed, 4118 s

Every project check passed on release 1.4's layout: ``check_floorplan``,
``check_utilization`` (51.55%), ``check_pads``, ``check_spares`` with the list of both ECOs
(38 used, 1,024 free, 1.57%, farthest cell 144.6 um), ``check_fill`` (95.07%, 4.557 nF),
``check_idle_power`` (5.4%), ``check_reset_x``, ``check_scan_shift``, ``check_bist_netlist``,
``check_clock_gates``, ``check_passes``, ``check_lvs_netlist``, ``check_pad_labels``, and
release 1.4's own: ``eco2_start_check``, ``eco2_routes``, ``eco2_layers``, ``eco2_equiv``
(EQUIVALENT, exit 0), ``eco2_reset_watch``, ``eco_bench_release_1_2``, ``em_report``,
``em_selftest``, ``check_scan_capture`` and its selftest, and the delay-mode runs at three
corners::

   PASS check_eco_delays: 3 runs in delay mode on build/flow/eco2/pnie_chip.v with build/flow/eco2/pnie_chip_fast.sdf
   PASS check_eco_delays: 3 runs in delay mode on build/flow/eco2/pnie_chip.v with build/flow/eco2/pnie_chip_typ.sdf
   PASS check_eco_delays: 3 runs in delay mode on build/flow/eco2/pnie_chip.v with build/flow/eco2/pnie_chip_slow.sdf

Release 1.3 ran the delay mode at the slow corner alone. At every corner each stop by a
datapath reset, a BIST from the pad and a BIST from the register ended the body at each of
the four divider phases, with the bus stable for the 8.5 ns before each of about 330,000 to
342,000 capturing edges; ``dec_clk`` leaves 8.353, 5.179 and 3.557 ns after ``clk`` at the
slow, typical and fast corners.

Release 1.3 against 1.4
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (run 15)
     - Release 1.4 (run 24)
   * - Cells in the layout; added, removed, moved, resized
     - 65,329; 0, 0, 0, 0 against release 1.2
     - 65,329; 0, 0, 0, 0 against release 1.3
   * - Spare cells used, free
     - 6, 1,056 (1.62%)
     - 38, 1,024 (1.57%), farthest cell 144.6 um
   * - Nets rerouted against the previous release
     - 20
     - 49
   * - Wire length, vias
     - 4,461,796 um, 516,824
     - 4,463,328 um, 516,910
   * - Masks changed against the previous release
     - Metal2 to Metal4 with fill, Via1 to Via3, Metal5 and Via4 by removal, Metal5 fill
     - Metal2 to Metal4 with fill, Via1 to Via3
   * - Worst setup, func (slow / typical / fast), sign-off
     - +1.041 / +2.647 / +3.127 ns
     - +1.041 / +2.647 / +3.127 ns
   * - Worst hold, func and scan (fast), sign-off
     - +0.103, +0.103 ns
     - +0.103, +0.103 ns
   * - Capture mode, worst setup and hold (slow / typical / fast), sign-off
     - not timed; on run 15's layout (run 18): hold -2.066 / -1.385 / -0.985 ns
     - setup +13.773 / +18.373 / +18.853 ns, hold +0.348 / +0.191 / +0.103 ns
   * - Hold from ``scan_en`` (slow / typical / fast), capture report
     - -2.066 / -1.384 / -0.984 ns (run 18)
     - +1.348 / +0.704 / +0.353 ns
   * - Delay-mode runs
     - slow corner
     - slow, typical and fast corners
   * - Power at the workload, idle ratio, IR drop
     - 34.81 mW, 5.4%, 0.16% and 0.14%
     - 34.81 mW, 5.4%, 0.16% and 0.14%
   * - Electromigration, worst ratio (grid, signal nets)
     - 0.040, 0.064 (run 20)
     - 0.040, 0.064
   * - Latency, PN420 and PN945; frames lost
     - 23,464 and 28,175 cycles; 0
     - 23,464 and 28,175 cycles; 0
   * - Mutants, coverage
     - 29 of 30, 17 of 20; 97.3%, 95.7%
     - 29 of 30, 17 of 20; 97.3%, 95.7%
   * - Run time of ``make signoff``
     - 153 minutes
     - 161 minutes

Electromigration
----------------

The kit's technology LEF gives a DC current density for every routing and cut layer, but its
cut-layer figures are per-cut limits written in an area unit, 28 times too small for Via1 when
read as the LEF's units say. The limits were therefore taken from the SG13G2 Process
Specification, section 2.15 (Maximum Current Densities), which states them for 11 years at
105 C:

.. list-table::
   :header-rows: 1

   * - Layer
     - Limit
     - Unit
     - Width rule
     - LEF figure read in the LEF's units
   * - Metal1
     - 1.0 (0.36 flat)
     - mA per um of width
     - 0.36 mA for 0.16 to 0.36 um
     - 1 mA/um
   * - Metal2 to Metal5
     - 2.0 (0.6 flat)
     - mA per um of width
     - 0.6 mA for 0.2 to 0.3 um
     - 2 mA/um
   * - TopMetal1
     - 15
     - mA per um of width
     - none
     - 15 mA/um
   * - TopMetal2
     - 16
     - mA per um of width
     - none
     - 16 mA/um
   * - Via1 to Via4 (0.19 um cut)
     - 0.4
     - mA per cut
     -
     - 0.4 mA/um2, 0.0144 mA a cut
   * - TopVia1 (0.42 um cut)
     - 1.4
     - mA per cut
     -
     - 1.4 mA/um2, 0.247 mA a cut
   * - TopVia2 (0.9 um cut)
     - 10
     - mA per cut
     -
     - 10 mA/um2, 8.1 mA a cut

``make em_report`` reads the instance powers of the workload activity with OpenROAD, as the
project's power report does (26.09 mW in the core at the typical corner), scales them by
1.25, feeds each supply at its six bond pads and solves the grid with the power-grid
analysis of the layout tool (``analyze_power_grid -enable_em``). The solver's output joins
the cuts of an array into groups without a cut count, so each cut is given to its nearest
group and the larger of a group's current per cut and the array's mean is judged. Every
wire piece is judged at the narrowest drawn cross-section along it. Signal nets are judged
by their charging current (capacitance times 1.2 V times the toggle rate of the workload,
clock nets at 117 MHz or their own rate) against the narrowest wire and the fewest-cut via on
the net. Run 20 on release 1.4's layout (the same figures as on release 1.3's to the digits
shown)::

   VDD   Metal5      0.0502 mA        0.62 um   1.240 mA   0.0404  1414.30,1459.08 to 1414.48,1459.08
   VDD   Via1        0.0996 mA        10 cuts   0.400 mA   0.0262  via1_2_4000_440_1_10_410_410 1415.32,1459.08, 0.0105 mA a cut
   VDD   TopVia1     0.1229 mA         4 cuts   1.400 mA   0.0237  via5_6_4000_2000_1_4_840_840 2398.12,1369.08, 0.0332 mA a cut
   VDD   TopVia2     1.5373 mA        10 cuts  10.000 mA   0.0154  via6_7_10000_4000_2_5_1960_1960 2462.00,1415.98, 0.1537 mA a cut
   VSS   TopMetal1   5.1780 mA       18.00 um 270.000 mA   0.0192  2508.00,1185.00 to 2508.00,1187.73
   CLOCK  clknet_11_4__f__000542_    163.3 fF 117.0 MHz  0.0229 mA   0.360 mA   0.0637  Metal1 0.16 um
   every net at 117 MHz: worst ratio 0.1900 on net2303 (487.3 fF, Metal1 0.16 um)
   em: PASS

.. list-table::
   :header-rows: 1

   * - Layer
     - VDD worst ratio
     - VSS worst ratio
   * - Metal1, Via1
     - 0.012, 0.026
     - 0.022, 0.020
   * - Metal2, Via2
     - 0.006, 0.026
     - 0.012, 0.017
   * - Metal3, Via3
     - 0.008, 0.025
     - 0.006, 0.015
   * - Metal4, Via4
     - 0.019, 0.025
     - 0.013, 0.014
   * - Metal5, TopVia1
     - 0.040, 0.024
     - 0.022, 0.019
   * - TopMetal1, TopVia2
     - 0.016, 0.015
     - 0.019, 0.012
   * - TopMetal2
     - 0.024
     - 0.019

The worst wire is Metal5 at the clock root, beside the rail-to-strap stacks that feed its
large buffers (Via1 0.026 a cut there). The macros' supply vias reach 0.024 (TopVia1 over the
spectrum macro), and the ring's joints within 250 um of each pad 0.019. No grid or signal
segment or via is above 0.041 of its limit, so no metal fix was needed.

The grid shares current so widely that no single narrowed strap or thinned via array can
fail: a 0.05 um neck on the most loaded TopMetal2 strap reached only 0.17 of its limit in a
trial. The two failing inputs of ``make em_selftest`` (``tests/checks/em``) therefore first
leave frame buffer 2's VSS fed through one Metal5 strap or one via stack, and then narrow that
strap to 0.1 um (below the kit's minimum width of 0.2 um, since at every legal width the
narrow-line limit of 0.6 mA is above the macro's current) or cut that Via4 stack to one cut.
The check fails on each at the changed place, and refuses a folder with nothing to read::

   em selftest: FAIL VSS Metal5 ratio 2.079 at 770.53,1560.42 to 778.49,1560.42 (0.4158 mA against 0.2000 mA)
   em selftest: FAIL VSS Via4 ratio 1.039 at 781.09,1560.42 (0.4158 mA against 0.4000 mA)

Not judged: peak and RMS currents (the specification gives DC limits only), currents at a
temperature above the typical library's 25 C (leakage is under 0.5% of the core power), the
I/O cells' own supply buses, wiring inside cells, and the contact layer. The I/O cells' power
is left off the core nets, because their drivers draw from IOVDD. The failing inputs
exercise VSS only.

Scan chains, test protocol and capture simulation
-------------------------------------------------

Release 1.3 simulated the scan shift through every chain but never a capture cycle, and its
hand-off had no chain list and no test protocol. Run 21 adds both on the netlist that
release 1.3 hands off, the ECO netlist of run 15 (``build/flow/eco/pnie_chip.v``, SHA-256
``2b5df2d2fbfe0f8d316d030a01b50c904e94eb4011211c29f0751d5c4ab5a321``, the same file as
``build/handoff_eco/pnie_chip.v``). The design is not changed. Every run was pinned to one
core with one simulator thread.

``scripts/sim/scan_chains.py`` traces the eight chains as before and now also follows, with
``test_mode`` high, every chain flop's clock, clear and scan enable back through buffers,
test muxes and clock gates to a pin or a tie, and its D input's combinational cone to pins,
flops, ties and SRAM outputs. It writes the chain file and the STIL protocol, and from the
chain file the testbench's references to every flop's D, Q, clear and scan enable, so the
simulation also checks the chain file's order. ``check_scan_capture`` then runs the
protocol's sequence at zero delay: ``test_setup``, four pseudo-random loads with a capture
after each, and every unload overlapped with the next load. Each unloaded bit is compared
with the D input sampled 0.1 ns before the capture edge.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Result
   * - Chain flops, lock-up latches
     - 9,124 in chains of 1,141 (4) and 1,140 (4), 58 lock-up latches, none inverting
   * - Test-mode structure
     - every chain flop clocked from ``clk`` and enabled from ``scan_en``, 2,562 cleared
       from ``rst_n`` and 6,562 with the clear tied high; 236 spare flops on no chain,
       none driving a load
   * - Flops masked in capture
     - 496 read registers of the nine macros, the only flops that a macro output reaches
   * - Compared bits, 4 patterns
     - 35,453, none wrong and none unloaded unknown; 8,983 differ from the bit loaded
   * - Unknown at D
     - 1,043 captures at 288 of the 496 masked flops (432, 192, 352 and 67 by pattern), none
       elsewhere
   * - Load and outputs
     - every flop held its loaded bit before the capture edge, and no output was unknown at
       a capture strobe
   * - Time
     - 56 s for the check, 160 s for the selftest

From the check's log::

   4 patterns, 9124 chain flops: 35453 bits compared, 1043 captures with x at D, 0 wrong, 0 unloaded x
   8983 captured bits differ from the bit loaded into their flop
   0 of 19 outputs unknown at a capture strobe
   0 load errors, 0 unexpected x at D, 0 clears and 0 scan enables wrong at the capture edge
   CAPTURE PASS

The selftest gives the check four bad inputs, and each fails as it must::

   PASS check_scan_capture_selftest: a clear taken from a flop output is reported at
   u_core/u_cancel/body_head_hold[0][5]$_DFFE_PP_, flops 570 and 571 of chain 4 swapped fail
   (12 reports name them), scan_en held high in capture fails with 17608 wrong bits, and a
   chain file without masked flops fails with 1043 unknown captures

With the two flops swapped, one of the reports is::

   pattern 1 chain 4 flop 571 u_core/u_path_select/path_gain_q[371]$_DFFE_PN0P_: unloaded 0, captured 1

A run without a simulator command and a run on a missing netlist each ended in ``FAIL``
before simulating. ``check_scan_shift`` still passes on the same netlist with the extended
script (22 s).

The same sequence ran once in delay mode with two patterns, on slow-corner delays written by
``make sdf`` from run 15's ECO database and its SPEF, with the capture constraints of 8207f8b
in place of the functional ones (SDF SHA-256 ``6e94f01f2d1b11dd4a5b58b9bddab8c8e9f73b7bff2a0a4d21c41116c38c1a75``). Every cell was annotated (63,959 of
63,959, 39 interconnect entries unresolved), and the run passed with 17,624 bits compared
and none wrong in 348 s. Timing checks are off in delay mode, so this shows the protocol's
cycle with slow delays and says nothing about hold.

Not run: no ATPG tool is installed, so there are no patterns and no fault coverage, and no
ATPG tool or STIL reader has read ``pnie_chip.stil``. The testbench applies the protocol's
cycle, whose times it takes from the same generator, but not by reading the STIL file, and its
held pin levels are written in both places by hand. The simulation is zero-delay apart from
the one slow-corner run above, so capture hold, the ``scan_en`` tree's settling and the
fast corner rest on the capture mode's timing in sign-off. The macros' contents and their
read paths are covered by memory BIST, not by scan.

On release 1.4's netlist the tracer first stopped at the delay line, since it followed the
scan enable back through buffers and inverters alone::

   FAIL check_scan_capture: enable from spare_6_4_nor2_1_1/Y: 9124 flops, e.g. u_core/u_fb/u_bank4/rdata[50]$_DFF_P_ UNEXPECTED

It now also follows a ``nand2`` with both inputs joined, a ``nor2`` or ``nand2`` with one input
on a tie at its passing level and a ``mux2`` with a tied select (b38593f). In run 24 the check
and its selftest passed on release 1.4's final netlist with the same counts as on release 1.3 (35,453 bits compared, 1,043 unknown captures at the masked flops, none wrong).

Device-level LVS with the kit's deck
------------------------------------

The sign-off LVS compares the nets extracted from the GDS with the final DEF. The kit's LVS
deck (``run_lvs.py`` with ``sg13g2.lvs``) extracts transistors, diodes, resistors and ESD
devices and compares them with a schematic. Run 22 ran it on release 1.3's hand-off GDS
(sha256 ``9fa95ad8...db76c``) against the hand-off CDL (``431c11a8...c8e7``) joined to the
kit's views, one core each, at 509eff6's scripts. Release 1.4's GDS differs from it in the
routes of 49 nets on Metal2 to Metal4 alone, and was not run.

Three faults of the earlier trials came out first:

* The schematic joined the kit's SPICE views of the cells. The deck's reader turns their
  transistor cards into empty subcircuits, which its alignment flattens away, so even
  ``sg13g2_nand2_1`` alone had no devices and could not match. The pads' SPICE pin order
  (``vss vdd iovss iovdd``) also differs from the CDL order that the hand-off CDL was written
  against. ``scripts/kit_lvs_netlist.py`` now joins only the kit's CDL views, rewrites three
  CDL conventions that the deck's reader does not take (``*.GLOBAL sub!``, ``$[res_rppd]``
  and the pads' tap cards) and fails on any call that does not resolve.
* ``run_lvs.py`` exits 0 on a mismatch and prints ``Status PASS`` after a crash on the
  kit's own I/O CDL, so ``scripts/lvs/kit_lvs.sh`` takes the verdict from the deck's own
  log (``Netlists match``), which must name this netlist, and from its database, which must
  hold the top cell ``pnie_chip``. It was seen to fail on a mismatch (exit 1) and on an
  unreadable netlist (exit 2).
* The "stall in the ESD extraction" of release 1.2's trial was the deck's buffered standard
  output. Its own log showed the ESD extraction done in 8 s while ``run_lvs.log`` still
  ended at ``Extracting diodevdd_4kv``.

What takes the time, from KLayout's per-operation timing (``-d 31``) in deep mode: the deck
makes the chip area as a box in every cell, the router's via cells included (about 600,000
placements over the cells' NWell), which splits pwell into 387,407 pieces (12,676 with the top
cell's box alone). Every AND with pwell then takes 60 to 240 s, and the ESD derivations do
about ten of them before the AND with the ESD marker, which is empty on this chip: about
16 minutes. Derivations take 32 minutes and the netlist extraction 26 minutes (about 3 GB).
The deck's RF-MOS mapping then calls ``Netlist#purge``, where the process sat in
``db::Circuit::do_purge_nets`` (seen with gdb). The deck reads all 784,653 fill shapes as
conductors, each a floating net, which also explains release 1.0's trial that sat in the
RF-MOS mapping. Without the fill the purge still ran on when it was stopped.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Input
     - Wall time, peak memory
     - Where it stopped
   * - Extraction only, deep, the kit's deck
     - hand-off GDS
     - 1 h 41 min, 3.14 GB
     - 41 minutes in the purge of floating nets
   * - Core alone, deep
     - GDS and CDL without the pad ring
     - 15 min, 1.74 GB
     - stopped in the ESD derivations, at the same step times as the chip, so the pad
       ring is not the cause
   * - Extraction only, flat
     - hand-off GDS
     - 37 min, 11.07 GB
     - stopped in the MOSFET derivations (the general derivations alone took 30 minutes,
       against 6.5 in deep mode)
   * - 1, deep, a copy of the deck with the top cell's box as chip area
     - hand-off GDS, joined CDL
     - 2 min
     - withdrawn: on the 256x16 macro alone the copy left 28 cells unmatched against 2 with
       the kit's deck
   * - 2, deep, the kit's deck
     - hand-off GDS, joined CDL
     - 38 min, 2.71 GB
     - stopped on reaching the netlist extraction, since the purge comes next
   * - 3, deep, the kit's deck
     - the GDS without its fill, joined CDL
     - 1 h 15 min, 2.96 GB
     - derivations 32 minutes, extraction 26 minutes, then the purge for 15 minutes until
       stopped

The fill-free copy stands for the handed-off GDS only through ``strip_fill.py --check``,
which found none of the 784,653 fill shapes touching a drawn shape or cut of its layer and
none that can form a transistor (7.5 minutes), and which refuses two bad fill layouts made by
``tests/checks/kit_lvs/make_pad_case.py``.

Every kit cell that the chip places was then run alone against its own CDL view (``make
kit_lvs_cells`` at 509eff6, 12 minutes on one core: 53 of the 72 cells match and 19 do not):

.. list-table::
   :header-rows: 1

   * - Cells
     - Result
     - Why
   * - 53 of 55 standard cells
     - match
     -
   * - ``sg13g2_fill_1``, ``sg13g2_fill_2``
     - mismatch
     - no devices, so the deck compares an empty circuit
   * - Every pad, corner and pad filler cell (13)
     - mismatch
     - in ``sg13g2_IOPadOut16mA`` 24 devices on each side, but 16 nets and 9 pins in the layout
       against 15 and 7: the level shifter's IOVDD has no metal path to the pad's IOVDD rail
       inside the cell, and the filler and corner rails are separate pieces
   * - The four SRAM macros (deep mode)
     - mismatch
     - ``RSC_IHPSG13_CDLYX1_DUMMY`` in all four (the CDL's ``lvsres`` against an extracted
       metal resistor), and ``RSC_IHPSG13_WLDRVX8`` in the 256x64 and 512x64 macros (two
       devices in the layout against four in the CDL)

A chip-level comparison could not match while these kit cells fail alone, and three
attempts gave no comparison. The device LVS item stays open in ``signoff/pending`` and in
the tape-out checklist, with the furthest run (attempt 3: the chip extracted, the purge not
ended) and what stops it (the purge of floating nets, and the kit cells that fail alone).
Not run: a flat run to its end, a run on release 1.4's GDS, and a search for the floating
nets that remain without the fill (the pwell pieces are suspected and not shown).

I/O supplies and the decoder bus
--------------------------------

The decoder bus drives 15 ``sg13g2_IOPadOut16mA`` outputs into 10 pF from the east side, which
has two IOVDD and two IOVSS pads, and the rings join all four of each. ``make io_noise``
(``scripts/io/io_noise.py``) writes an ngspice deck of the kit's I/O cell netlists at each
corner: the 15 outputs, two ``sg13g2_IOPadIn`` of the sample bus as quiet inputs, and every
I/O and core supply pad at its place in the DEF, joined by the four rings. The rings'
resistance comes from the pad cells' rails in the kit's I/O LEF (IOVDD on Metal3 to
TopMetal2, taken in parallel since the pad cells' GDS has via arrays in the rails) and the
technology LEF's sheet resistances: 12.8 mOhm (IOVDD) and 11.3 mOhm (IOVSS) per 90 um pad
pitch. Every signal and supply pin has a package of 5 nH and 0.2 Ohm in series with ideal
board supplies, and 10 pF at the pin. 5 nH is typical of a 64-lead wire-bonded package for a
2.8 mm die, about 2 to 3 mm of bond wire at about 1 nH/mm and 1 to 3 nH of lead, towards the
upper end. The core supply is lumped: the 4.56 nF of decap, 0.55 Ohm from each core pad to the
grid (from the 1.96 mV of static drop) and a steady 21.5 mA. Each pad's core-side input
switches at the arrival that the timer gives at that corner on the sign-off extraction, per
launching ``clk_div4`` edge and per direction (``scripts/io/pad_arrivals.tcl``, which
reproduces sign-off's hold on ``dec_csi[0]``, +0.1726 against +0.1721 ns), so the skew at the
pins is the core's skew plus the pads' delays under noise. The pins are judged at half the
corner's IOVDD, hold as data minus clock with the sign-off derates and 0.05 ns, setup against
the next ``dec_clk`` edge less 8.5 and 0.26 ns. The slow corner runs the kit's ``mos_ss``
models at 1.08 V and 3.0 V and 125 C, the fast corner ``mos_ff`` at 1.32 V and 3.6 V and -40 C.

Two changes to the kit's models were needed for ngspice 45 to run the decks: the ``tt``
(transit time) parameter is removed from the ``darea`` and ``dperim`` diode models of a copy
made in the build folder, without which the transient stops with a time step too small at
the output clamp's gate diode, and every node has 1 fF to ground, without which it stops at
its first step beside the VDD pads' clamps. Both are stated as weaknesses below.

The patterns are the bus rising with ``dec_clk`` while ``dec_csi[0]`` falls alone
(``hold_rise``) and its mirror (``hold_fall``), all 15 outputs rising or falling, the setup
edges of both directions, and ``dec_clk`` rising with ``dec_csi[0]`` falling alone
(``lone_rise``). Run 23 (``make -j2 io_noise`` at 43e4136 on release 1.4's DEF, sha256
``ea8c1094...``, with run 24's extraction; 14 decks in 32 minutes on two cores)::

   fast hold_rise_dec_csi_0: PASS in 244 s; bounce_pad 0.061 droop_pad 0.475 rail_min 3.066 quiet_low 0.035 quiet_high 3.295 margin_adc_clk 0.567
     worst hold slack +0.188 ns at dec_csi[0]
   fast hold_fall_dec_csi_0: PASS in 239 s; bounce_pad 0.759 droop_pad 0.165 rail_min 2.717 quiet_low 0.417 quiet_high 3.497 margin_adc_clk 0.494
   fast all_fall: PASS in 233 s; bounce_pad 0.957 droop_pad 0.380 rail_min 2.496 margin_adc_clk 0.451
   fast lone_rise: PASS in 126 s; bounce_pad 0.065 droop_pad 0.079 quiet_low 0.040 quiet_high 3.551 margin_adc_clk 0.600
     worst hold slack +0.164 ns at dec_csi[0]
   slow setup_rise: PASS in 273 s; bounce_pad 0.029 droop_pad 0.138 rail_min 2.844 margin_adc_clk 0.554
     worst setup slack +3.052 ns at dec_data[5]
   PASS io_noise: 1 corners, package 5.0 nH per pin

.. list-table::
   :header-rows: 1

   * - Corner, pattern
     - IOVSS bounce, IOVDD droop (V)
     - Quiet low, high output (V)
     - Quiet input margin (V)
     - Worst timing at the pins (ns)
   * - fast, ``hold_rise``
     - 0.061, 0.476
     - 0.035, 3.295
     - 0.567
     - hold +0.188 (``dec_csi[0]``)
   * - fast, ``hold_fall``
     - 0.760, 0.166
     - 0.417, 3.497
     - 0.494
     - hold +0.584 (``dec_data[6]``)
   * - fast, all rising
     - 0.105, 0.591
     - switching
     - 0.571
     - hold +0.585
   * - fast, all falling
     - 0.958, 0.380
     - switching
     - 0.451
     - hold +0.530
   * - fast, ``lone_rise``
     - 0.066, 0.080
     - 0.040, 3.551
     - 0.600
     - hold +0.164 (``dec_csi[0]``)
   * - fast, setup edges
     - up to 0.835, 0.549
     - switching
     - 0.486
     - setup +5.816 (``dec_data[5]``)
   * - slow, every pattern
     - up to 0.226, 0.145
     - at most 0.084, at least 2.939
     - 0.548
     - hold +0.965, setup +3.052 (``dec_data[5]``)

Hold does not fail in the way T1 feared. ``dec_clk`` reaches its pad 0.7 ns before the data,
whose paths carry three hold delay cells, so the clock's edge is mostly over when the bus
current rises. The droop also slows the lone falling pin, whose pull-down gate is driven at
IOVDD level, by 0.082 ns against 0.051 ns for the clock. Hold at the pins at the fast corner
is +0.188 ns with the clock and the majority rising against +0.173 ns in sign-off (Liberty
delays, no package), and +0.164 ns when the clock rises with the lone bit alone. The spice
pad delays at 1 nH are 0.06 to 0.09 ns faster than the Liberty tables, which puts hold at
+0.148 ns there. Setup reads 0.51 ns below the timer at the slow corner (+3.052 against
+3.567 ns), 0.36 ns of it the reconvergence credit that the check does not take.

A sweep of the package inductance at the fast corner, in single-pattern runs of the same
script on release 1.3's DEF and run 15's extraction, before the make target existed:

.. list-table::
   :header-rows: 1

   * - Inductance
     - Hold on ``dec_csi[0]``
     - Quiet output
     - Quiet input margin
   * - 1 nH
     - +0.148 / +0.152 ns
     -
     -
   * - 5 nH
     - +0.188 ns
     - high 3.295 V, low 0.417 V
     - 0.494 V
   * - 10 nH
     - +0.237 ns
     - low 0.636 V (bus falling)
     - 0.362 V
   * - 20 nH
     - +0.304 ns
     - high 2.813 V
     - 0.398 V
   * - 40 nH
     - +0.358 ns
     - high 2.468 V
     - 0.261 V
   * - 100 nH
     - +0.175 ns
     - high 1.934 V, below VIH 2.0 V
     - 0.071 V

Hold sets no limit on the package. The limit is the quiet low output when the bus falls,
which reaches the FPGA's VIL of 0.8 V at about 14 nH by interpolation between 5 and 10 nH
(not simulated). The package requirement is therefore at most 5 nH and 0.2 Ohm a pin, the
value that every pattern ran at, with the margins of the integration notes.

``make io_ring_drop`` solves the IOVDD and IOVSS rings at the workload's output currents
(2.739 mA in all, from the sign-off command's instance powers of the recording run)::

   iovdd: 19 outputs, 2.739 mA in all, worst 0.265 mV (0.0080%) at u_pad_dec_clk, 0.189 mV of it in the ring
   iovss: 19 outputs, 2.739 mA in all, worst 0.238 mV (0.0072%) at u_pad_dec_clk, 0.174 mV of it in the ring

``make io_noise_selftest`` runs the check on two bad inputs, and it fails on each::

   early decoder data: FAIL io_noise: fast hold_rise_dec_csi_0: hold slack -0.263 ns at dec_csi[0]
   100 nH package: FAIL io_noise: fast hold_rise_dec_csi_0: quiet high output at 1.934 V, below 2.0 V

Weaknesses and what was not run: the kit's diode models lose their transit time, so stored
charge in forward conduction and overshoot beyond the rails are not modelled, and every node
carries 1 fF more. The package has no mutual inductance between bond wires and no
capacitance, and the board's planes and decoupling are ideal. The rings are resistors at the
technology LEF's typical sheet resistance, joined only in the pad cells. The core-side inputs
are ideal ramps, not cells on a noisy VDD, and the core's own switching current is a
constant. Only 17 of the 39 signal pads are modelled (``spi_miso``, ``irq`` and ``bist_*`` are
taken as quiet). Only ``dec_csi[0]`` was run as the lone victim; the other eleven data pins
were not. No typical corner and no mismatch were run. The FPGA's threshold is taken as half of
IOVDD with LVCMOS33's VIL of 0.8 V and VIH of 2.0 V, and the ADC as a 25 Ohm driver with 5 pF.
The inductance sweep is not repeated by ``make io_noise``, which runs at 5 nH alone.
