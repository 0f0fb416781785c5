Revision 1.2: the outline at 52% and its release run
====================================================

Release 1.1 (run 12) was signed off on the outline frozen at release 1.0, which its smaller
design filled to 47.27% against the specification's 52%. Revision 1.2 fixes the outline again
for the release 1.1 RTL (frozen at 20bc590) and changes no RTL, no test, no macro and no pad's
order or side. Run 13 is the first layout on the new outline, run 14 the release run. All
runs ran on this machine: 15 cores, 47 GB.

The outline
-----------

The floorplan now prints the outline that the netlist gives before the frozen one is applied
(e1f3798). On the release 1.1 netlist::

   floorplan: cells 858414 um2, scan growth 132437 um2, placed 1050302 um2, final 1123823 um2, macros 1071411 um2, core side 2054.7 um
   floorplan: derived die 2817 um (7935489 um2), core 2054.88 x 2056.32 um at (381.12, 381.78) to (2436.00, 2438.10)

That outline is frozen in the flow's settings (3a24d12): a 2,817 um die, 7,935,489 um2, 6.2%
less than release 1.1's 8,456,464 um2, with a core of 2,054.88 x 2,056.32 um (544 rows). The
corridor between FB2 and the CIR macro is 465.9 um inside the side keep-outs (555.7 um at
release 1.1).

Placement and global route before the freeze
--------------------------------------------

Each trial below ran the flow from the floorplan to the routed database (about four minutes a
trial on eight threads) and was judged on the route stage's global route of the repaired
design, whose overflow gate stops the flow at any track over. L_N kept release 1.0's height
from the first trial on: the north share of 0.455 gives 505 um between its keep-outs (0.42
would give 467 um) and L_S 606 um.

.. list-table::
   :header-rows: 1

   * - Trial
     - Spare group, corridor, route stage holds back (Metal2, Metal3)
     - Repaired global route
     - Where
   * - 1
     - 8 cells, none, 0.2 and 0.25
     - no overflow; tightest area 117% of what detailed routing can fill
     - beside FB2 in the corridor, (1267, 1526) um
   * - 2
     - 9 cells (and-or-invert), none, 0.2 and 0.25
     - no overflow
     -
   * - 3
     - 9 cells (inverter), none, 0.2 and 0.25
     - 1 track over, vertical
     - beside FB2 in the corridor, (1224, 1534) um
   * - 4
     - 9 cells, 40% density, 0.2 and 0.25
     - 1 track over, horizontal
     - under FB3's south-east corner, (1159, 1246) um
   * - 5
     - 9 cells, 70% density, 0.2 and 0.25
     - 2 tracks over, horizontal
     - under row C's pin edge at FB3 and at the spectrum macro
   * - 6
     - 9 cells, 70% density, 0.2 and 0.2
     - 1 track over, vertical
     - at FB2's north-east corner, (1166, 1656) um
   * - 7
     - 9 cells, 70% density, 0.15 and 0.2
     - no overflow
     -

Every trial's detailed route ended with no violation. The overflow moved with each small
change and stood at the macros' corners and pin edges around the corridor, where the routes
between L_N and L_S turn: the smaller core brings the corridor's cells closer together (49%
density against 36 to 38% in L_N and L_S in trial 1), and the held-back share leaves one
track too few at a few edges. A blockage at 40% density emptied the corridor (18.7%) and
pushed the overflow to FB3's pin edge; at 70% the corridor stands at 32.6%. Trial 7's
settings were frozen. The first global route of the placed layout (``grt`` stage, with more
held back: 0.65, 0.5 and 0.15) finds 71 tracks over the adjusted capacity on 63 edges in run
14, all with free tracks (15 on 15 edges in run 12), and its tightest area is 103% at
(1685, 1339) um beside the workspace macro (107% beside FB2 in run 12).

The repaired route of run 14 ends with no overflow in its congestion table. Its report file
lists one horizontal edge at FB2's north-east corner, (1159, 1678) um inside FB2's pin
keep-out, at 25 of its 25 tracks, so that edge is full to the share that the route stage
holds back (0.2 of Metal3 and 0.25 of Metal5). The router's last progress line reads one
track there, as run 12's also did before its table read none. The tightest area is 116% at
(1267, 1454) um in the corridor (run 12: 112%, also in the corridor), and 0.2% of the die
stands above 100% in both.

``make region_report`` on the ``cts`` database (the tree and the spares in, the route stage's
global route next) reroutes it globally at the route stage's settings and reads OpenROAD's
routing heat map in 100 x 200 um windows at the two corridor corners. Use of the adjusted
capacity, mean / 90th percentile:

.. list-table::
   :header-rows: 1

   * - Window
     - Run 12 (0.2 and 0.25 held back)
     - Run 14 (0.15 and 0.2 held back)
   * - FB2's north corner, horizontal
     - 51.7% / 70.6%
     - 47.8% / 76.5%
   * - FB2's north corner, vertical
     - 71.8% / 90.0%
     - 76.2% / 90.0%
   * - FB3's south corner, horizontal
     - 53.0% / 73.5%
     - 50.6% / 86.1%
   * - FB3's south corner, vertical
     - 77.7% / 93.3%
     - 75.5% / 90.0%
   * - Corridor, horizontal
     - 45.6% / 58.8%
     - 38.6% / 50.0%
   * - Corridor, vertical
     - 54.3% / 86.7%
     - 61.8% / 86.7%

The same report gives each logic region's cell density over its rows: L_N 38.0% (29.2% in
run 12), the corridor 32.6% (42.9%) and L_S 38.2% (33.4%). L_S holds its units: the
residual unit (76,268 um2 of 77,919 in L_S), the cancellation array (35,245 of 58,107, with
12,955 in L_N beside the frame buffer) and the correlator (101,162 of 132,914) stand there,
and the sample interface, the sequencer and the SPI registers stay in L_N.

Run 13, the first layout
------------------------

Run 13 took a fresh clone at 3a24d12 with ``build/`` linked to a new folder through the flow
and the GDS (10 minutes), and started ``signoff run --only drc`` with the kit's extra rule
decks on it. Its density deck found no marker (25 minutes), and ``make density_windows``
read the lowest 800 um windows at Activ 36.81%, Metal1 39.78%, Metal2 27.81%, Metal3 28.97%,
Metal4 29.89% and Metal5 32.51% against 25%, and the highest at 56.12% (Metal5) against 75%.
The front-end deck and three of the six extra decks had also ended with no marker when the
kernel stopped one of its KLayout runs for want of memory: three DRC runs of four decks at a
time had started side by side (this one, the one on release 1.1's GDS below, and one that a
dry run of the new ``make signoff`` started by mistake in the work tree), which took more
than the machine's 47 GB. Run 13 was stopped there. ``make signoff`` now starts its own DRC
run with the extra decks only after the release run (7a9861c). The flow's inputs did not
change between 3a24d12 and 7a9861c, and run 14's final DEF equals run 13's.

Run 14, the release run
-----------------------

Run 14 took a fresh clone at 7a9861c with ``build/`` linked to a new, empty folder and ran
``make signoff SIGNOFF_ARGS=--record``: the flow to the sealed and filled GDS, the hand-off
views, the recording run, the release run, then the DRC run with the extra rule decks
beside the corner reports, the IR maps and the project's checks. The recording run renewed
``runs/signoff.csv`` (26 figures), and the release run ended::

   SIGNOFF PASS pnie_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

with the record check 28 of 28, ``drc`` clean with the main and density decks (591 rules,
the 779 Pad.fR markers inside the kit's cells noted and not counted) and ``lvs`` 27 of 27.
The DRC run with the kit's extra rule decks on the same GDS (``build/signoff_drc_extra``)
passed: 863 rules (main, density and the six extra decks), no counted marker, the same 779
Pad.fR markers noted. Every project check passed: ``check_floorplan`` (50.00% placed, between
49.3% and 50.3%), ``check_utilization`` (51.55%), ``check_pads``, ``check_spares``,
``check_fill``, ``check_idle_power``, ``check_reset_x``, ``check_scan_shift``,
``check_bist_netlist``, ``check_clock_gates``, ``check_passes``, ``check_lvs_netlist`` and
``check_pad_labels`` on the new bond-pad coordinates.

Release 1.1 against 1.2
-----------------------

Release 1.1's figures are from run 12, release 1.2's from run 14; both are release runs of
``make signoff SIGNOFF_ARGS=--record`` from an empty build on this machine.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 12)
     - Release 1.2 (run 14)
   * - Die, die area
     - 2,908 um square, 8,456,464 um2
     - 2,817 um square, 7,935,489 um2 (-6.2%)
   * - Core
     - 2,144.64 x 2,147.04 um, 4,604,628 um2
     - 2,054.88 x 2,056.32 um, 4,225,491 um2
   * - Corridor between FB2 and the CIR macro, L_N, L_S
     - 555.7, 505, 697 um
     - 465.9, 505, 606 um
   * - Core utilization with spares and macros
     - 47.27%
     - 51.55%
   * - Cells at synthesis (sign-off count), in the final layout
     - 52,951, 65,448
     - 52,951, 65,329
   * - Standard-cell area in the final layout
     - 1,105,120 um2
     - 1,106,882 um2
   * - Wire length, vias
     - 4,256,218 um, 514,497
     - 4,459,981 um, 516,781
   * - Global route of the placed layout (held back 0.65, 0.5, 0.15)
     - 15 tracks over on 15 edges, all with free tracks
     - 71 tracks over on 63 edges, all with free tracks
   * - Global route of the repaired design (route stage)
     - no overflow; tightest area 112%
     - no overflow; one edge at FB2's corner full to its adjusted capacity; tightest area
       116%
   * - Worst setup, func (slow / typical / fast), sign-off
     - +0.882 / +2.826 / +3.255 ns
     - +1.041 / +2.647 / +3.127 ns
   * - Worst hold, func and scan (fast), sign-off
     - +0.097, +0.069 ns
     - +0.103, +0.103 ns
   * - Clock slew, port skew (``adc_clk``, scan)
     - 64.9 ps; 0.480, 0.429 ns
     - 60.3 ps; 0.480, 0.534 ns
   * - Power at the workload, typical corner
     - 34.70 mW
     - 34.81 mW
   * - Idle standard-cell power against full load
     - 5.9% (1.386 of 23.580 mW)
     - 5.4% (1.280 of 23.640 mW)
   * - Static IR drop, VDD and VSS
     - 0.19% (2.28 mV), 0.14% (1.70 mV)
     - 0.16% (1.96 mV), 0.14% (1.69 mV)
   * - Decap
     - 165,201 cells, 96.0% of 1,162,749 free sites, 5.62 nF
     - 135,184 cells, 95.07% of 952,818 free sites, 4.56 nF
   * - Spare cells
     - 1.53%, 125 groups of 8, farthest cell 143.2 um
     - 1.63%, 118 groups of 9, farthest cell 144.0 um
   * - Lowest local density (800 um windows)
     - Metal2 25.95% (after the Metal3 fill of 3e2f801)
     - Metal2 27.81%
   * - DRC, main and density decks (release run)
     - clean, 591 rules
     - clean, 591 rules
   * - DRC, the kit's extra rule decks
     - clean, 863 rules with the main and density decks (checked in revision 1.2 on the rebuilt GDS)
     - clean, 863 rules with the main and density decks (run 14's own DRC run)
   * - LVS (sign-off)
     - 27 of 27
     - 27 of 27
   * - Latency, PN420 and PN945; frames lost
     - 23,467 and 28,174 cycles; 0
     - 23,467 and 28,174 cycles; 0
   * - Mutants, coverage
     - 29 of 30, 17 of 20; 97.3%, 95.7%
     - 29 of 30, 17 of 20; 97.3%, 95.7%

The worst setup check is no longer the recovery of the datapath reset (+1.866 ns now) but a
path of the cancellation array, ``s2_path[2]`` to ``gain_q[5]``, +1.041 ns. The worst hold,
+0.103 ns at the fast corner in both modes, is a frame-buffer write queue register into
bank 2's ``A_DIN[26]``; the least at an input is +0.108 ns from ``adc_data[3]`` in scan
mode, which rests on the scan constraints' minimum input delay of 0 ns.

Timing by class
---------------

The corner report (``make final_corner_report``) reads the sign-off command's extracted SPEF
of each corner, one session for each mode and corner. Worst slack of each class in ``func``,
setup and hold (ns), run 14 with run 12 in brackets:

.. list-table::
   :header-rows: 1

   * - Class
     - Slow
     - Typical
     - Fast
   * - SRAM read
     - 1.275, 4.299 (1.330, 4.241)
     - 4.104, 2.521 (4.144, 2.496)
     - 5.712, 1.497 (5.733, 1.494)
   * - SRAM write and address
     - 1.959, 0.352 (2.106, 0.308)
     - 4.541, 0.191 (4.626, 0.178)
     - 5.981, 0.103 (6.024, 0.097)
   * - SRAM BIST port
     - 3.690, 0.543 (3.092, 0.622)
     - 5.470, 0.289 (5.091, 0.323)
     - 6.467, 0.164 (6.196, 0.163)
   * - Registers of ``clk``
     - 1.039, 0.362 (0.879, 0.354)
     - 2.612, 0.205 (2.791, 0.213)
     - 3.106, 0.120 (3.234, 0.108)
   * - Registers of ``adc_clk``, ``clk_div4``, ``spi_sclk``
     - 15.977, 0.360 (15.871, 0.421)
     - 16.309, 0.204 (16.265, 0.239)
     - 16.495, 0.119 (16.487, 0.139)
   * - Clocked inputs
     - 26.113, 1.152 (25.346, 1.326)
     - 27.562, 0.699 (27.071, 0.791)
     - 28.358, 0.467 (28.008, 0.520)
   * - Clocked outputs
     - 3.567, 1.010 (3.214, 1.090)
     - 5.188, 0.441 (5.002, 0.473)
     - 6.118, 0.173 (6.016, 0.190)
   * - Asynchronous inputs and outputs (setup only)
     - 1.569 (1.404)
     - 4.234 (4.113)
     - 5.714 (5.618)
   * - Crossings
     - 3.912, 0.537 (2.392, 0.396)
     - 5.809, 0.337 (4.958, 0.261)
     - 6.826, 0.218 (6.357, 0.192)

Worst slack of each mode and corner from the same reports: ``func`` setup +1.039, +2.612,
+3.106 and hold +0.352, +0.191, +0.103 at the slow, typical and fast corners; ``scan``
setup +17.316, +18.339, +18.832 and hold +0.348, +0.191, +0.103. The report's timer puts the
worst ``func`` setup at 1.039 ns where the sign-off command reports 1.041 ns.

Clock skew by group of sinks
----------------------------

Late arrivals of ``clk``, ns, least / most and skew, run 14 (run 12 below each):

.. list-table::
   :header-rows: 1

   * - Sinks of ``clk``
     - Slow
     - Typical
     - Fast
   * - All 8,862 registers
     - 2.411 / 3.484, 1.073 (2.857 / 3.844, 0.987)
     - 1.534 / 2.206, 0.672 (1.815 / 2.414, 0.599)
     - 1.046 / 1.481, 0.434 (1.230 / 1.598, 0.368)
   * - Ungated registers (34; 33 in run 12)
     - 2.850 / 3.006, 0.157 (0.329)
     - 1.804 / 1.902, 0.098 (0.169)
     - 1.220 / 1.283, 0.063 (0.063)
   * - Widest gated branch (frame buffer, 897 registers)
     - 3.199 / 3.484, 0.285 (0.430)
     - 2.048 / 2.206, 0.159 (0.210)
     - 1.395 / 1.481, 0.086 (0.100)
   * - The other nine gated branches, skew
     - 0.051 to 0.231 (0.105 to 0.394)
     - 0.035 to 0.129 (0.060 to 0.204)
     - 0.027 to 0.075 (0.031 to 0.108)
   * - The clock divider's register
     - 2.411 (2.857)
     - 1.534 (1.815)
     - 1.046 (1.230)
   * - 1,027 registers facing the SRAMs
     - 2.801 / 3.484, 0.682 (0.729)
     - 1.793 / 2.206, 0.413 (0.409)
     - 1.204 / 1.481, 0.277 (0.225)
   * - 18 SRAM clock pins
     - 2.461 / 2.853, 0.393 (0.248)
     - 1.587 / 1.836, 0.249 (0.164)
     - 1.073 / 1.250, 0.177 (0.103)
   * - SRAM clock advance over the SRAM's registers (planned 0.3 to 0.6 at slow)
     - 0.455 to 0.544 (0.394 to 0.544)
     - 0.279 to 0.326 (0.229 to 0.340)
     - 0.185 to 0.227 (0.151 to 0.232)

The smaller core shortens the tree: insertion at the slow corner falls by about 0.36 ns. Of
the 1.073 ns over all registers, the divider's register, which the tree takes early on
purpose, stands 0.35 ns before the earliest other register, and the frame buffer's branch
holds the latest sinks; no branch spreads by more than 0.285 ns within itself.

Static IR drop and idle power
-----------------------------

The sign-off command feeds each rail from its six pads on TopMetal2 and takes the cell
currents of the workload at the typical corner: 1.96 mV (0.16%) on VDD at a clock buffer
at (849, 628) um, and 1.69 mV (0.14%) on VSS, against 1.6%. The maps (``make ir_figures``)
are in doc/figures; since revision 1.3 they are run 15's maps of the ECO layout, whose drops
are the same.

.. image:: ../doc/figures/ir_vdd.png
   :width: 240

.. image:: ../doc/figures/ir_vss.png
   :width: 240

``make check_idle_power`` on the final netlist, typical corner, extracted SPEF, in the
windows that the runs print (``workload`` from 1,663,964 to 3,044,133 ns, ``idle`` from
13,132 to 542,232 ns)::

   sequential full load 14.700 mW, idle 0.316 mW
   combinational full load 1.940 mW, idle 0.021 mW
   clock full load 7.000 mW, idle 0.943 mW
   macro full load 2.460 mW, idle 0.003 mW
   pad full load 9.060 mW, idle 3.630 mW
   standard cells full load 23.640 mW, idle 1.280 mW
   idle ratio 5.4%

Release 1.1's layout and the extra rule decks
---------------------------------------------

Release 1.1's GDS was rebuilt at 3e2f801 in a clone of its own with ``build/`` in a new
folder: its final DEF equals run 12's byte for byte, and the GDS files differ only in the
dates of their library and cell records. Three ``signoff run --only drc`` runs (main,
density and extra decks) were started on it:

* The first, on 6 cores from the start of the session, was stopped by the kernel for want
  of memory after 62 minutes, when three DRC runs stood side by side (run 13 above). The
  extra deck's first part had not ended; every other part had ended with no counted marker.
* The second, queued to start after run 14, started while run 14's own DRC run was still
  going, and was stopped after 15 minutes to keep that one from the same fate.
* The third ran alone after run 14 and passed: 863 rules, no counted marker, the same 779
  Pad.fR markers inside the kit's cells noted, in 72 minutes.

Release 1.1's layout is therefore clean with the extra rule decks too, and its GDS needs no
change.

The kit's own LVS script
------------------------

``make kit_lvs`` joins the hand-off CDL to the kit's SPICE netlists of the standard and
I/O cells and the CDL of the macros (``scripts/kit_lvs_netlist.py``) and runs the kit's
``run_lvs.py`` in its deep mode on the hand-off GDS. On run 14's GDS, on one core and in
3.3 GB, it ran its layer derivations and reached the ESD device extraction (``diodevdd_4kv``) 35
minutes in, was still there when it was stopped after 3 h 24 min, and gave no comparison.
The release 1.0 trial (run record 006) had passed that step within seconds on run 7's GDS:
its log shows it applying the RF MOS model mapping when it was stopped after 113 minutes,
not in the ESD extraction as that record says. The sign-off LVS (27 of 27) compares the GDS
with the final DEF, and ``check_lvs_netlist`` holds the hand-off netlists to that DEF.

Run times
---------

Run 14 on this machine's 15 cores and 47 GB, from the clone to the end of ``make signoff``:
140 minutes. The flow from synthesis to the final database took 3 minutes, the GDS 3, the
hand-off views under 1, the recording run 23 (its routing check 22), the release run 40 (its
LVS check 40, its DRC 35), and the DRC run with the extra decks 72 (the extra deck's
first part, which holds the rules outside the latch-up and metal groups, most of it),
beside which the corner reports, IR maps and the project's checks took 30. The kit's own
LVS script shared the machine throughout, and CI (10.5 minutes) during the recording run. Run 12 took 93
minutes without the extra decks.

Not run
-------

Drop and simultaneous switching on the I/O supplies, scan capture and test patterns, and a
power-up sequence between VDD and IOVDD were not run. The function figures of the revision
1.1 targets come from the reference model, unchanged since release 1.1. The kit's own LVS
script gave no result (above). ``make region_report`` reads each layout at its own route
stage's held-back shares, so the two columns of the corner table are not at equal capacity;
run 14's layout was not read at release 1.1's shares.
