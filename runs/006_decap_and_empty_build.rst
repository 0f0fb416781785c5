Decap in the free sites, and sign-off from an empty build
=========================================================

Runs 7 and 8 each took a fresh clone with ``build/`` linked to a new, empty folder and ran
``make signoff SIGNOFF_ARGS=--record`` on eight threads: every stage from synthesis to the
sealed and filled GDS, the hand-off views, the sign-off command in full with the kit's extra
DRC rules, the corner reports on the sign-off extraction and the project's own checks. Run 7
was at commit 1152881, run 8 at commit 58595a2, which adds the clock-gate check and the
documents. Both ended in ``SIGNOFF PASS pnie_chip: 29 passed; not applicable: frozen,
rebuilt, levels, faults, record``, with every project check passing. The signoff/pending
list was empty in both.

Changes since run 6
-------------------

* The locked limits gained the frozen outline as a goal (die area at most 8,456,464 um2).
  The goals check passed 8 of 8 items with the 2,908 um die.
* Every free gap of four sites or more in the rows now holds a decap cell (below).
* ``make signoff`` builds the hand-off views and holds them to the signed-off layout
  (``check_lvs_netlist``, ``check_pad_labels``), checks decap and fill in every free site
  (``check_fill``), reports the worst path of each class and every clock's insertion at each
  corner on the sign-off extraction, and draws the IR maps.
* Run 8 adds ``check_clock_gates``, which holds every unit clock gate closed while the chip
  has nothing to do, on the RTL and on the final netlist.

Decap
-----

The flow's settings kept decap cells out of the row fill with the note that, placed before
the router, they break Metal1 spacing. That note had not been tried on this design. Two
trials on run 6's clock-tree database settled it. In the first, the row fill took
``sg13g2_decap_8`` and ``sg13g2_decap_4`` ahead of the fill cells before detailed routing,
as the flow now does. In the second, the fill cells of run 6's routed database were
replaced by the same mix after detailed routing, as a fill step after the router would do.
The kit's Metal1 rule table (``run_drc.py --table=metal1``, rules M1.a to M1.i) reported no
marker on either GDS, and the kit's density deck none on the first. The flow routes signals
on Metal2 to Metal5 only, which is the likely reason: no router Metal1 lies in a free site
for the decap cells' supply fingers to come near. The detailed routes came out nearly
as in run 6 (4,700,404 against 4,700,400 um of wire, 598,139 against 598,145 vias), and
every slack of the sign-off command was the same to the picosecond.

The decap cells stand in the rows before detailed routing, so that the router would treat
their fingers as obstructions if it ever used Metal1 there. No kit rule kept a decap cell out
of any site. Fill cells remain only where a gap is narrower than the four sites of
``sg13g2_decap_4``, or in the remainder beside a decap cell.

From ``check_fill`` in run 8::

   sg13g2_decap_4        15662   17.92 fF each
   sg13g2_decap_8       135011   35.46 fF each
   sg13g2_fill_1         19002
   sg13g2_fill_2         17600
   free sites 1061927, decap in 1007725 (94.90%), fill in 54202
   decap capacitance 5.069 nF
   PASS check_fill

The capacitance of each cell comes from an AC analysis of the kit's cell netlist with its
typical models at 1.2 V (``scripts/decap/decap_capacitance.sp``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 6
     - Run 8
   * - Decap cells in the free sites
     - none (fill cells only)
     - 150,673, 94.9% of the free sites
   * - Decap capacitance, VDD to VSS
     - 0
     - 5.07 nF
   * - Power at the workload, typical corner
     - 38.79 mW (leakage 0.02 mW)
     - 38.90 mW (leakage 0.13 mW)
   * - Idle standard-cell power against full load
     - 4.4% (1.177 of 26.610 mW)
     - 4.8% (1.291 of 26.750 mW)
   * - Static IR drop, VDD and VSS
     - 0.21% (2.48 mV), 0.16% (1.96 mV)
     - 0.20% (2.41 mV), 0.16% (1.91 mV)
   * - Worst setup and hold slack
     - +1.303 ns (func, slow), +0.029 ns (scan, fast)
     - +1.303 ns (func, slow), +0.029 ns (scan, fast)
   * - DRC with every kit deck, LVS
     - clean, 27 of 27
     - clean, 27 of 27

The decap cells add 0.11 mW of leakage at the typical corner, which shows in both power
figures. The static drop moved by less than 0.1 mV on either rail.

Static IR drop
--------------

The sign-off command's drop analysis feeds each rail from its six pads on TopMetal2 and
takes the cell currents of the workload at the typical corner, 29.1 mW in the core cells
and macros of the 38.90 mW in all (the pads' own current is left out). The worst drop is
2.41 mV (0.20%) on VDD and 1.91 mV (0.16%) on VSS, against 1.6%. The maps below
(``make ir_figures``, from the sign-off command's voltage tables) show each rail's worst drop
per bin, the worst point marked.

.. image:: ../doc/figures/ir_vdd.png
   :width: 240

.. image:: ../doc/figures/ir_vss.png
   :width: 240

Idle power
----------

``make check_idle_power`` simulates the testbench's ``workload`` and ``idle`` runs on the
final netlist without cell delays, cuts each dump to the window that the run prints
(``workload`` from 1,721,229 to 3,101,398 ns, ``idle`` from 13,132 to 542,232 ns), and
takes the power at the typical corner (1.20 V, 25 C) with the flow's extracted SPEF of the
final layout. From run 8::

   sequential full load 16.600 mW, idle 0.328 mW
   combinational full load 2.960 mW, idle 0.015 mW
   clock full load 7.190 mW, idle 0.948 mW
   macro full load 2.850 mW, idle 0.003 mW
   pad full load 9.690 mW, idle 3.630 mW
   standard cells full load 26.750 mW, idle 1.291 mW
   idle ratio 4.8%

The decap cells' leakage (0.11 mW) appears in the clock group of this report, which is why
that group's idle power rose from 0.834 mW in run 6.

Timing by class
---------------

Worst slack of each mode and corner, from the sign-off command's timing reports (ns)::

   func slow  setup +1.303  hold +0.283      scan slow  setup +17.083  hold +0.214
   func typ   setup +2.371  hold +0.157      scan typ   setup +18.097  hold +0.085
   func fast  setup +2.902  hold +0.093      scan fast  setup +18.628  hold +0.029

The corner report (``make final_corner_report``) reads the sign-off command's extracted
SPEF of each corner, one session for each mode and corner. Slacks in ns, setup and hold:

.. list-table::
   :header-rows: 1

   * - Class, func
     - Slow
     - Typical
     - Fast
     - Worst setup path, worst hold path
   * - SRAM read
     - 1.302, 4.325
     - 4.126, 2.548
     - 5.732, 1.525
     - bank 3 ``A_DOUT[26]`` to its read register; spectrum RAM ``A_DOUT[6]`` to its read
       register
   * - SRAM write and address
     - 2.186, 0.283
     - 4.702, 0.157
     - 6.099, 0.094
     - ``u_fb/correction_data_sel`` to bank 1 ``A_DIN[46]``; path selector to the CIR RAM
       ``A_DIN``
   * - SRAM BIST port
     - 4.577, 0.503
     - 6.009, 0.270
     - 6.762, 0.162
     - collar data bit to bank 2 ``A_BIST_DIN[63]``; FFT collar to the FFT RAM
   * - Registers of ``clk``
     - 1.299, 0.357
     - 2.336, 0.208
     - 2.881, 0.124
     - BIST collar of bank 5 to the lock-up latch ``scan_lockup_0_1``
   * - Registers of ``adc_clk``, ``clk_div4``, ``spi_sclk``
     - 16.027, 0.400
     - 16.339, 0.228
     - 16.514, 0.134
     - smallest of the three; ``u_ddr_out`` and the sample interface
   * - Clocked inputs
     - 26.246, 0.864
     - 27.574, 0.494
     - 28.317, 0.316
     - ``spi_mosi`` to ``is_read``; ``adc_data[8]`` to ``fall_i[8]``
   * - Clocked outputs
     - 3.850, 1.158
     - 5.368, 0.504
     - 6.247, 0.198
     - ``rise_i[3]`` to ``dec_data[3]``; ``dec_csi[0]``
   * - Asynchronous inputs and outputs
     - 1.389, none
     - 4.118, none
     - 5.631, none
     - ``rst_n`` to the ADC reset mux; bounded by set_max_delay, no hold check
   * - Crossings
     - 2.980, 0.434
     - 5.309, 0.266
     - 6.534, 0.158
     - SPI read address into ``read_data``; ``out_i[3]`` into the DDR register of
       ``clk_div4``
   * - Scan shift, every register (40 ns)
     - 17.025, 0.214
     - 18.063, 0.085
     - 18.608, 0.029
     - register paths; ``bist_start`` to its synchronizer's first stage

The report's timer puts the worst ``func`` setup path, into a lock-up latch, at 1.299 ns,
where the sign-off command reports it as a latch setup of 1.357 ns; its worst is the SRAM
read at 1.303 ns. Every other figure equals the sign-off command's to the picosecond.

The hold slack of +0.029 ns in scan mode, the smallest of the run, rests on the tester
driving ``bist_start`` no earlier than the rising edge of ``clk`` at the pin: the scan
constraints give every input a minimum input delay of 0 ns. The integration notes state it
as a rule for the tester.

Clock arrivals at their sinks (late, ns, least / mean / most and skew):

.. list-table::
   :header-rows: 1

   * - Clock and sinks
     - Slow
     - Typical
     - Fast
   * - ``clk``, 9,969 registers
     - 2.458 / 2.940 / 3.531, 1.073
     - 1.572 / 1.892 / 2.221, 0.649
     - 1.077 / 1.297 / 1.478, 0.401
   * - ``clk``, 18 SRAM clock pins
     - 2.487 / 2.660 / 2.811, 0.323
     - 1.605 / 1.721 / 1.826, 0.221
     - 1.097 / 1.174 / 1.248, 0.151
   * - SRAM clock advance over the SRAM's registers (planned 0.3 to 0.6 at slow)
     - 0.431 to 0.575
     - 0.266 to 0.341
     - 0.165 to 0.225
   * - ``clk_div4``, 42 registers
     - 3.636 / 3.654 / 3.673, 0.037
     - 2.299 / 2.312 / 2.326, 0.027
     - 1.558 / 1.565 / 1.572, 0.014
   * - ``dec_clk`` at its output port
     - 8.155
     - 5.049
     - 3.492
   * - ``adc_clk``, 202 registers
     - 1.828 / 1.949 / 2.510, 0.682
     - 1.165 / 1.236 / 1.585, 0.419
     - 0.778 / 0.822 / 1.051, 0.273
   * - ``spi_sclk``, 72 registers
     - 1.620 / 1.681 / 1.729, 0.108
     - 1.018 / 1.054 / 1.080, 0.063
     - 0.670 / 0.692 / 0.709, 0.039
   * - Shift clock (``clk`` in scan mode), 10,285 registers
     - 2.458 / 2.938 / 3.531, 1.073
     - 1.572 / 1.890 / 2.221, 0.649
     - 1.077 / 1.296 / 1.478, 0.401

The skew of ``clk`` over its registers includes the planned lead of the registers on the
SRAM paths and of the gated branches. The sign-off command's clock checks (13 of 13, port
skew 0.531 ns) passed.

Run times
---------

In run 8 the flow from synthesis to the final database took 3 minutes, the GDS 3 and the
hand-off views 1. The sign-off command took 79 minutes, bounded by its DRC check, whose extra
rule deck of the metals runs on one core, and the project's checks took 20, eight of them in
``check_clock_gates``. Run 7 took 114 minutes in all, with 93 in the sign-off command while
other work shared the machine.

Runs 7 and 8 wrote the same final DEF and hand-off netlists byte for byte, and their GDS
files differ only in the structures' time stamps. Every figure of the sign-off command was
the same in both, apart from the simulation time.

Not run
-------

* The kit's own LVS script on the hand-off CDL. One trial on run 7's GDS, with the hand-off
  CDL joined to the kit's SPICE netlists of the cells and pads and the CDL of the macros, in
  the script's deep mode, had not finished its ESD device extraction after 113 minutes and
  was stopped, so it has no result. The sign-off LVS (27 of 27) compares the GDS with the
  final DEF, and ``check_lvs_netlist`` shows that the hand-off netlists equal it. Note that
  the script printed a status of PASS on an earlier attempt whose netlist it could not read,
  so its summary line alone is no verdict.
* Drop and simultaneous switching on IOVDD and IOVSS, which feed no core cell.
* A stricter antenna deck than the kit's own; the sign-off antenna check passed.
* The ``tail_valid`` test of the frame buffer's queue that the mutant asks for: the queue
  never holds a second word at the specified sample rate, so no reset can be timed to meet
  one. The testbench notes give the measurement.
