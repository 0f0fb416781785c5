Revision 1.1 and its release run
================================

Revision 1.1 removes at their cause the three limitations that release 1.0 listed or that
its review found: the body tail rebuilt from received samples (review case C1), paths
beyond the prefix under-estimated (case D1), and PN420 pre-echoes taken as late paths
(V3). Runs 9 and 10 took the first revision 1.1 layouts through the sign-off checks that
need no DRC or LVS deck and through the project's checks, and run 11 is the release run.

Model first
-----------

``model/check_targets.py`` judges each target of the revision against the case's true taps
and against a genie run given them, on the release 1.0 model and on 1.1 (commit 3e8acc0,
unchanged since). The rows that fail at 1.0 were the reason for the RTL change (a73c80b).

.. list-table::
   :header-rows: 1

   * - Target
     - Case
     - Release 1.0
     - Release 1.1
     - Limit
   * - Body tail against the transmitted tail
     - two-path check, ``multipath``
     - -6.5 dB, -0.6 dB
     - -30.6 dB, -28.3 dB
     - -20 dB
   * - Estimate error after the last pass
     - ``multipath``, ``pn420``, ``workload``, ``echoes``
     - -13.0, -9.0, -26.2, -13.4 dB
     - -43.1, -24.7, -29.0, -37.0 dB
     - -20 dB
   * - Path at lag 250
     - ``multipath``, ``echoes``
     - 68.2%, 68.7% off
     - 1.6%, 3.4% off
     - 5%
   * - Median bin against the genie run (16-bit spectrum)
     - ``multipath``, ``pn420``, ``workload``
     - -1.0, -2.0, +0.1 dB
     - +0.0, +0.0, +0.0 dB
     - +3 dB
   * - Interferer bin against the genie run
     - ``pn420``, ``workload``
     - +0.2, +0.1 dB
     - -1.2 dB (miss), -0.1 dB
     - +-1 dB
   * - First 256 output samples against the genie run
     - ``multipath``, ``pn420``, ``workload``, ``echoes``
     - -0.9, -1.6, +0.0, +1.0 dB
     - +0.7, +0.3, +0.2, +1.2 dB (miss)
     - +1 dB
   * - Body head error against the true head
     - ``preecho``, ``echoes``
     - +3.8, -2.4 dB
     - -33.5, -27.6 dB
     - -20 dB
   * - Residual rms (information)
     - ``multipath``, ``pn420``, ``workload``
     - 61.1, 148.8, 207.2 LSB
     - 2.5, 27.1, 40.3 LSB
     - none

At 1.0 the genie run shares the 1.0 errors (it takes its body tail from received samples
too), so the comparisons against it pass there by construction. The absolute rows show
the change. Two rows miss at 1.1 and stay listed. The ``pn420`` interferer bin reads
1.2 dB low because the 24 paths estimated from positions 164 to 418 take up part of the
tone that the residual reads from the same positions; a power correction by the number of
active paths scales both runs alike and does not close it. The ``echoes`` head is 0.2 dB
over, from the 3.4% error that the lag-250 path keeps after three passes. Without the
chip's rounding the median bin stands 0.4, 5.5 and 7.1 dB above the genie run's in
``multipath``, ``pn420`` and ``workload``: with 24 active paths the estimate error left
after the passes is above the noise, and the chip's 16-bit spectrum, whose noise floor is
below 1 LSB^2, cannot show it. The specification lists all three.

RTL and testbench
-----------------

The RTL change (a73c80b) moved the estimate window, added ``ECHO_BOUNDARY`` and the path
bounds scan, rebuilt the PN420 window positions before each re-estimate, replaced the
body-sample multipliers of the cancellation array by the overlap-add tail and moved the
residual to the header's last 256 positions. The cases were regenerated from the model,
with ``echoes`` added, and two checks joined the testbench: every pass's path list against
the model (``make check_passes``) and the averaged spectrum over SPI at the end of every
case run. The spectrum check caught two residual-unit mutants that the weights hid, and
found a fault of the new RTL: nine of the eleven cases stop their samples at the last
header sample, where the packer had not yet written the header's last word, so the
residual read up to two stale samples (``resets``: spectrum bin 0 reads 13, the model 8).
The sample interface now writes a partial word 44 cycles after its last sample
(20bc590), where the RTL of release 1.1 is frozen.

Runs 9 and 10
-------------

Run 9 built the first revision 1.1 layout (a73c80b) in the work tree with the unchanged
flow and ran every check of the sign-off command that needs no DRC or LVS deck. Timing, the
clock tree, power and IR drop passed, but ``crossings`` failed::

   fail synchroniser/u_core.u_spi_regs.write_toggle: u_core.u_spi_regs.read_toggle to
   u_core.u_spi_regs.u_read_sync.stage1: stage 1 of 2 must feed one flip-flop of its own
   clock and nothing else, and feeds scan_lockup_6_49, u_core.u_spi_regs.u_read_sync.stage2

The scan stitch ordered the chains by location and then moved each synchronizer's second
stage behind its first by trading places, one pair after another. A later trade could move
a pair apart again, which release 1.0's placement had happened to avoid. The stitch now
orders each pair as one member at the first stage's place and opens it up once the chains
are ordered (fc48c08). All 14 pairs then stood together.

Run 10 repeated run 9 on the frozen RTL (20bc590) and passed the same 20 checks, and the
project's checks on its layout passed but two. ``check_spares`` found the spare cells at
1.91% of the instances against 1.5% +-0.2: the 150 um reach fixes the number of groups
(125), while the design had lost 13,000 instances. Each group now holds a nand2, a nor2, a
mux2, two scan flops and three tie cells, eight instances instead of ten (1,000 spare cells,
1.53%). ``check_floorplan`` held the placed utilization to 50.1% +-1, a band that only the
design that sized the core can meet (45.83%); it is now a ceiling, as ``check_utilization``
is (04c86d0). A trial layout of that commit passed both.

Runs 11 and 12, the release runs
--------------------------------

Each took a fresh clone with ``build/`` linked to a new, empty folder and ran ``make signoff
SIGNOFF_ARGS=--record`` on eight layout threads: every stage from synthesis to the sealed
and filled GDS, the hand-off views, a recording run of the checks that give
``runs/signoff.csv`` its figures, the release run of the sign-off command, the corner
reports on its extraction, the IR maps and the project's checks. A release run compares
its figures with the record and allows nothing open, and it leaves the kit's extra rule
decks out for a design of over 10,000 cells.

Run 11 (04c86d0) passed 29 checks, the record check 28 of 28, and failed ``drc`` on the
kit's local density rule for Metal3::

   fail rule/M3Fil.h: 2 of '5.18. M3Fil.h: Min. Metal3 and Metal3:filler coverage ratio
   for any 800.0 x 800.0 um2 chip area [%]: 25.00' at (1600.00, 1200.00), (1600.00, 2000.00)
   window (1200, 800) - (2000, 1600): ratio_percent 24.809
   window (1200, 1600) - (2000, 2400): ratio_percent 24.377

Over the middle of the core the Metal3 wires, fewer than at release 1.0, leave gaps too
narrow for the fill's 2 to 4 um squares, while the layer's global density was 45.99%.
Metal3 now also takes 4 x 1, 1 x 4 and 1 x 1 um shapes in what the squares leave, as
Metal2 does (3e2f801). A one-off KLayout computation of the deck's windows (800 um at
400 um steps, metal and fill together), which gave the deck's 24.81% and 24.38% on run
11's GDS, found the lowest Metal3 window at 26.40% after the change, with the Metal3 fill
at 17.7% of the die instead of 16.3%; the lowest windows of Metal2, Metal4 and Metal5 were
25.95%, 28.31% and 30.85%. Every other check and every project check of run 11 passed.

Run 12 (3e2f801) is the release run of release 1.1. It ended in ``SIGNOFF PASS pnie_chip:
30 passed; not applicable: frozen, rebuilt, levels, faults``, with the record check 28 of
28 against the figures that its own recording run had written, the DRC check clean with
the main and density decks (591 rules), LVS 27 of 27, and every project check passing.
Every sign-off figure but the DRC count equals run 11's, since the two differ only in the
fill of the GDS. The density deck gives Metal3 47.40% over the die (45.99% in run 11).

In run 12, on this machine's 15 cores and 47 GB, the flow from synthesis to the final
database took 4 minutes, the GDS 4, the hand-off views under 1, the recording run 22 (its
routing check 22 of them), the release run 42 (its LVS check 42) and the project's checks
20, 93 minutes in all. A separate ``signoff run --only drc`` on run 12's GDS with the extra rule
decks ran beside it on two cores, and run 11's project checks shared the machine for the
first 15 minutes.

Release 1.0 against 1.1
-----------------------

Release 1.0 figures are from run 8, release 1.1 figures from run 12. The function rows
come from ``model/check_targets.py`` (above) and the testbench.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 8)
     - Release 1.1 (run 12)
   * - Body tail against the transmitted tail (two-path, ``multipath``)
     - -6.5, -0.6 dB
     - -30.6, -28.3 dB
   * - Estimate error after the last pass (``multipath``, ``pn420``, ``workload``)
     - -13.0, -9.0, -26.2 dB
     - -43.1, -24.7, -29.0 dB
   * - ``multipath`` path at lag 250
     - 68.2% off
     - 1.6% off
   * - Residual rms (``multipath``, ``pn420``, ``workload``)
     - 61.1, 148.8, 207.2 LSB
     - 2.5, 27.1, 40.3 LSB
   * - ``preecho`` body head error against the true head
     - +3.8 dB
     - -33.5 dB
   * - Latency, PN420 with 3 passes and PN945 with 2
     - 30,055 and 34,873 cycles
     - 23,467 and 28,174 cycles
   * - Frames lost in sustained traffic
     - 0
     - 0
   * - Testbench runs, mutants, coverage
     - 11 runs; 28 of 30, 18 of 20; 97.1% and 96.0%
     - 12 runs; 29 of 30, 17 of 20; 97.3% and 95.7%
   * - Cells at synthesis (sign-off count), flip-flops
     - 64,635, 10,232
     - 52,951, 9,124
   * - Cells in the final layout, standard-cell area
     - 78,510, 1,288,052 um2
     - 65,448, 1,105,120 um2
   * - Core utilization with spares and macros
     - 51.24%
     - 47.27%
   * - Spare cells
     - 1.59%, farthest cell 147.3 um
     - 1.53% (125 groups of 8), farthest cell 143.2 um
   * - Decap
     - 150,673 cells, 94.9% of the free sites, 5.07 nF
     - 165,201 cells, 96.0% of the free sites, 5.62 nF
   * - Worst setup, func (slow / typical / fast)
     - +1.303 / +2.371 / +2.902 ns
     - +0.882 / +2.826 / +3.255 ns
   * - Worst hold, func and scan (fast)
     - +0.093, +0.029 ns
     - +0.097, +0.069 ns
   * - Power at the workload, typical corner
     - 38.90 mW
     - 34.70 mW
   * - Idle standard-cell power against full load
     - 4.8% (1.291 of 26.750 mW)
     - 5.9% (1.386 of 23.580 mW)
   * - Static IR drop, VDD and VSS
     - 0.20% (2.41 mV), 0.16% (1.91 mV)
     - 0.19% (2.28 mV), 0.14% (1.70 mV)
   * - Wire length, vias
     - 4,700,404 um, 598,139
     - 4,256,219 um, 514,497
   * - DRC, LVS
     - clean with the extra rule decks, 27 of 27
     - clean with the main and density decks (extra rule decks: not run), 27 of 27

The worst setup check of release 1.1 is no longer the SRAM read (+1.330 ns at the slow
corner) but the recovery of the datapath reset (``dp_run``) at a correlator read-address
register, +0.882 ns. The idle ratio rose because the full-load power fell with the
cancellation array's multipliers, while the idle power rose by 0.1 mW, in the clock group
(1.050 against 0.948 mW), which holds the ungated tree and the decap cells' leakage. The worst hold slack, +0.069 ns in scan mode at the fast corner, is
``adc_data[7]`` into a sample FIFO register; like ``bist_start`` at release 1.0 it rests on
the scan constraints' minimum input delay of 0 ns, which the integration notes state as a
rule for the tester.

Timing by class
---------------

The corner report (``make final_corner_report``) reads the sign-off command's extracted
SPEF of each corner, one session for each mode and corner. Worst slack of each class in
``func``, setup and hold (ns):

.. list-table::
   :header-rows: 1

   * - Class
     - Slow
     - Typical
     - Fast
     - Worst setup path, worst hold path (slow)
   * - SRAM read
     - 1.330, 4.241
     - 4.144, 2.496
     - 5.733, 1.494
     - bank 3 ``A_DOUT[61]`` to its read register; spectrum RAM ``A_DOUT[3]``
   * - SRAM write and address
     - 2.106, 0.308
     - 4.626, 0.178
     - 6.024, 0.097
     - ``u_fb/correction_data_sel`` to bank 1 ``A_DIN[33]``; the sample queue to bank 3
       ``A_DIN[42]``
   * - SRAM BIST port
     - 3.092, 0.622
     - 5.091, 0.323
     - 6.196, 0.163
     - collar data bit to bank 2 ``A_BIST_DIN[0]``; FFT collar to the FFT RAM
   * - Registers of ``clk``
     - 0.879, 0.354
     - 2.791, 0.213
     - 3.234, 0.108
     - recovery of ``dp_run`` at ``u_correlator/fb_rd_addr[1]``; correlator magnitude
   * - Registers of ``adc_clk``, ``clk_div4``, ``spi_sclk``
     - 15.871, 0.421
     - 16.265, 0.239
     - 16.487, 0.139
     - smallest of the three; ``u_ddr_out`` into lock-up latches
   * - Clocked inputs
     - 25.346, 1.326
     - 27.071, 0.791
     - 28.008, 0.520
     - ``spi_mosi`` to ``read_addr[0]``; ``adc_valid`` to ``fall_valid``
   * - Clocked outputs
     - 3.214, 1.090
     - 5.002, 0.473
     - 6.016, 0.190
     - ``rise_i[6]`` to ``dec_data[6]``; ``dec_csi[0]``
   * - Asynchronous inputs and outputs
     - 1.404, none
     - 4.113, none
     - 5.618, none
     - ``rst_n`` to the SPI reset mux; bounded by set_max_delay, no hold check
   * - Crossings
     - 2.392, 0.396
     - 4.958, 0.261
     - 6.357, 0.192
     - SPI read address into ``read_data``; ``out_valid`` into the DDR register

Worst slack of each mode and corner from the same reports: ``func`` setup +0.879, +2.791,
+3.234 and hold +0.308, +0.178, +0.097 at the slow, typical and fast corners; ``scan``
setup +17.546, +18.500, +18.949 and hold +0.304, +0.169, +0.069. The report's timer puts
the worst ``func`` setup at 0.879 ns where the sign-off command reports 0.882 ns.

Clock skew by group of sinks
----------------------------

The report now gives the arrivals of ``clk`` within each group of sinks, so that the tree's
own imbalance stands apart from the planned SRAM clock advance and the lead of the gated
branches. Late arrivals, ns, least / most and skew:

.. list-table::
   :header-rows: 1

   * - Sinks of ``clk``
     - Slow
     - Typical
     - Fast
   * - All 8,862 registers (the single figure of release 1.0)
     - 2.857 / 3.844, 0.987
     - 1.815 / 2.414, 0.599
     - 1.230 / 1.598, 0.368
   * - 33 ungated registers
     - 3.147 / 3.475, 0.329
     - 1.996 / 2.166, 0.169
     - 1.357 / 1.420, 0.063
   * - Gated branches, widest (frame buffer, 898 registers)
     - 3.414 / 3.844, 0.430
     - 2.204 / 2.414, 0.210
     - 1.498 / 1.598, 0.100
   * - Gated branches, the other nine
     - skew 0.105 to 0.394
     - 0.060 to 0.204
     - 0.031 to 0.108
   * - The clock divider's register
     - 2.857
     - 1.815
     - 1.230
   * - 1,027 registers facing the SRAMs
     - 3.115 / 3.844, 0.729
     - 2.005 / 2.414, 0.409
     - 1.372 / 1.598, 0.225
   * - 18 SRAM clock pins
     - 2.843 / 3.091, 0.248
     - 1.833 / 1.997, 0.164
     - 1.251 / 1.354, 0.103
   * - SRAM clock advance over the SRAM's registers (planned 0.3 to 0.6 at slow)
     - 0.394 to 0.544
     - 0.229 to 0.340
     - 0.151 to 0.232

Of the 0.987 ns over all registers at the slow corner, the divider's register, which the
tree takes early on purpose, stands 0.21 ns before the earliest other register, and the
frame buffer's branch, which holds the latest sinks, runs 0.26 ns behind the mean of the
other branches' means. No branch spreads by more than 0.430 ns within itself. The registers facing
the SRAMs spread over several branches, the frame buffer's included. The sign-off
command's clock checks passed 13 of 13 items (port skew 0.480 of 3.968 ns on ``adc_clk``,
clock slew 64.9 ps).

Static IR drop and idle power
-----------------------------

The sign-off command feeds each rail from its six pads on TopMetal2 and takes the cell
currents of the workload at the typical corner. The worst drop is 2.28 mV (0.19%) on VDD,
at a clock buffer near the die's centre, and 1.70 mV (0.14%) on VSS, against 1.6%. The maps
(``make ir_figures``) are in doc/figures.

.. image:: ../doc/figures/ir_vdd.png
   :width: 240

.. image:: ../doc/figures/ir_vss.png
   :width: 240

``make check_idle_power`` simulates the ``workload`` and ``idle`` runs on the final netlist
without cell delays, in the windows that the runs print (``workload`` from 1,663,964 to
3,044,133 ns, ``idle`` from 13,132 to 542,232 ns), at the typical corner with the flow's
extracted SPEF::

   sequential full load 14.700 mW, idle 0.308 mW
   combinational full load 1.940 mW, idle 0.028 mW
   clock full load 6.940 mW, idle 1.050 mW
   macro full load 2.460 mW, idle 0.003 mW
   pad full load 9.060 mW, idle 3.630 mW
   standard cells full load 23.580 mW, idle 1.386 mW
   idle ratio 5.9%

Not run
-------

The kit's extra rule decks, which the release run leaves out for a design of over 10,000
cells, were not run on release 1.1's layout. They were run in revision 1.2 on release 1.1's GDS rebuilt at 3e2f801 (its final DEF equal
to run 12's): clean, 863 rules, no counted marker (run record Revision 1.2). The kit's own LVS script on the hand-off CDL was not run again (one
trial on release 1.0 did not finish). Drop and simultaneous switching on the I/O supplies,
scan capture and test patterns, and a power-up sequence between VDD and IOVDD were not
run. The function figures above come from the reference model. The testbench shows that
the RTL equals the model, pass by pass and in the averaged spectrum, but it judges no
target against a transmitted signal.
