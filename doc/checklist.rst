Tape-out checklist
==================

PNIE goes to tape-out as one flat chip, ``pnie_chip``, whose final GDS is judged against
every target of the specification, every limit and goal of the locked sign-off limits, and
every rule that the requirements set on the GDS. Each row below gives the target, the result
that stands against it and the check or run that gave it.

The results of release 1.2 come from run 14 (commit 7a9861c), a ``make signoff
SIGNOFF_ARGS=--record`` in a fresh clone with an empty build folder. It ran the sign-off
command three times on the same layout. A recording run, limited to the checks that give
the figures of ``runs/signoff.csv``, wrote that file; the release run (``--release``) then
ran every check against the release bars and ended with ``SIGNOFF PASS pnie_chip: 30
passed; not applicable: frozen, rebuilt, levels, faults``; and a DRC run of its own
(``--only drc``) checked the same GDS with the kit's extra rule decks, which the release run
leaves out for a design of over 10,000 cells. Every project check passed. Names in lower
case are checks of the release run, and ``make check_*`` names the project's own checks,
which ``make signoff`` runs on the final layout. A row that states a fact of an earlier
release names its run (run 8 for release 1.0, run 12 for release 1.1), and a row whose
result no run has produced says so. Release 1.3, the metal-only ECO on release 1.2, is judged in
its own section against the same rows and its own, with the results of run 15, and release
1.4, the second metal-only ECO, with the tape-out review's items in the last section, with
the results of runs 18 to 24.

Sign-off as a whole
-------------------

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 16 24

   * - Item
     - Target
     - Result
     - Check or run
     - Remark
   * - Sign-off command
     - ``SIGNOFF PASS`` in the release run, every check passed or not applicable
     - ``SIGNOFF PASS``. 30 passed, 4 not applicable.
     - release run, run 14
     - Nothing is frozen, rebuilt or hardened apart, and no fault is planted.
   * - Locked limits
     - The configuration includes the locked limits unchanged
     - passed
     - ``lock``, run 14
     -
   * - Recorded figures
     - Within 2% of the recorded figures
     - 26 figures written to ``runs/signoff.csv`` by the recording run. The release run
       held all of them (28 of 28 items).
     - ``record``, run 14
     - Both runs read the same layout, so the comparison shows that the release run
       measured what was recorded, not that a second build repeats it.
   * - Open items
     - No miss listed as pending
     - none pending
     - ``signoff/pending`` at 7a9861c
     - A release run admits no pending item.

Function and verification
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 16 24

   * - Item
     - Target
     - Result
     - Check or run
     - Remark
   * - Testbench on the RTL
     - Every run passes
     - 12 of 12 runs, 17 of 17 items
     - ``bench``, run 14
     -
   * - Gate-level simulation
     - Testbench passes on the synthesized and the final netlist, from three random starts
       and from all ones
     - 24 of 24
     - ``gatesim``, run 14
     - Simulation without cell delays.
   * - Averaged spectrum
     - Every bin read over SPI after the last frame of a case run equal to the model's
     - Equal in every run with frames, on the RTL and on both netlists
     - ``bench``, ``gatesim``, run 14
     - The testbench reads the spectrum 8,000 cycles after the last frame ends.
   * - Estimates of every pass
     - Every pass's path list of every sent frame equal to the model's
     - 91 estimates of 24 frames equal in 10 runs
     - ``make check_passes``, run 14
     - RTL only, because the flat netlists do not keep the names that the watch binds to.
   * - PN945 latency
     - At most 42,000 cycles
     - 28,174
     - ``goals``, testbench ``workload``, run 14
     -
   * - PN420 latency
     - At most 42,000 cycles
     - 23,467
     - ``goals``, testbench ``pn420``, run 14
     -
   * - PN945 passes
     - At least 2
     - 2
     - ``goals``, run 14
     -
   * - PN420 passes
     - At least 3
     - 3
     - ``goals``, run 14
     -
   * - PN945 frames lost
     - 0
     - 0
     - ``goals``, run 14
     -
   * - PN420 frames lost
     - 0
     - 0
     - ``goals``, run 14
     -
   * - PN945 frames out
     - At least 3
     - 3
     - ``goals``, run 14
     -
   * - PN420 frames out
     - At least 3
     - 3
     - ``record``, run 14
     - No goal in the limits. The record check holds the figure.
   * - Cells
     - At most 70,000 (specification). Sign-off allows 1.5 times the 70,000 planned logic
       cells.
     - 52,951 synthesized, 48,599 logic cells
     - ``size``, run 14
     - The final layout holds 65,329 cells with scan, clock tree, hold cells and spares.
   * - Coverage
     - At least 90% of lines and of branches
     - 97.3% of lines, 95.7% of branches
     - ``coverage``, run 14
     -
   * - Mutants
     - At least 85% of 30, and 70% of 20 in control logic
     - 29 of 30 (96.7%), 17 of 20 (85%)
     - ``mutants``, run 14
     - The testbench notes (Mutants that no test can catch) give the reason for each
       survivor.
   * - Final netlist against the synthesized one
     - Proved equal
     - Every output, register, clock, reset and macro input proved
     - ``equiv``, run 14
     - Compared with ``test_mode`` and ``scan_en`` low only.
   * - Final netlist against the RTL
     - Proved equal, random cycles where the proof is incomplete
     - Proved but for 5 of 29,626 compare points, with no difference in 64 random runs
       of 20,000 cycles
     - ``rtl``, run 14
     - Functional mode only.
   * - Netlist structure
     - No latch, loop, constant output, unread input or bad driver beyond those listed
     - None unlisted
     - ``structure``, run 14
     - The 58 latches found are scan lock-up latches, all listed.
   * - Clock-domain crossings
     - Every crossing and asynchronous input has a listed scheme and its structure
     - 14 of 14 schemes
     - ``crossings``, run 14
     - The four schemes of kind "other" rest on their written reasons. The scan mode is
       not searched.
   * - Reset
     - No control output unknown after reset, in a four-state simulation
     - Passed on the RTL and the final netlist
     - ``make check_reset_x``, run 14
     -
   * - Review cases C1 and D1
     - Closed in release 1.1 by the model checks of the revision's targets
     - Closed. The error of the subtracted body tail is 30.6 dB below the transmitted tail
       in the two-path check and 28.3 dB in ``multipath`` (at least 20 dB needed, 6.5 and
       0.6 dB at release 1.0). The lag-250 path of ``multipath`` is within 1.6% of its
       gain after three passes (5% needed).
     - Reference model checks, ``make check_passes``
     - The model checks are not part of ``make signoff``. The design review (Second review)
       gives both cases. The specification's Known limitations section lists what stays
       open: the ``pn420`` interferer bin (1.2 dB low against 1 dB), the ``echoes`` body
       head (1.2 dB against 1 dB) and the pre-echo error at the body's end.
   * - RTL freeze
     - An RTL change after freeze names its reason
     - The RTL of release 1.1 is frozen at 20bc590. Revision 1.1 changed the RTL in a73c80b,
       which names the model checks that failed at release 1.0, and in 20bc590, which names
       the stale header end that the spectrum check found. Revision 1.3 leaves it frozen and
       changes copies of it by a patch in ``eco/`` (48fd562), whose commit names the
       decoder bus at a datapath reset and the lock-loss event.
     - Commit history
     - No check judges it. The specification (RTL freeze and outline, Revision 1.3) gives
       the changes.

Timing
------

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 16 24

   * - Item
     - Target
     - Result
     - Check or run
     - Remark
   * - Core clock
     - ``clk`` at 8.547 ns (117 MHz)
     - Constrained as set
     - ``sdc``, run 14
     -
   * - Divided clocks
     - ``clk_div4`` and ``dec_clk`` at 34.188 ns
     - Constrained as set
     - ``sdc``, run 14
     -
   * - Sample clock
     - ``adc_clk`` at 132.275 ns
     - Constrained as set
     - ``sdc``, run 14
     -
   * - SPI clock
     - ``spi_sclk`` at 50 ns
     - Constrained as set
     - ``sdc``, run 14
     -
   * - Scan shift clock
     - Every flip-flop on ``clk`` at 40 ns (25 MHz)
     - Constrained as set
     - ``sdc``, run 14
     -
   * - Uncertainty and derate
     - 0.26 ns setup and 0.05 ns hold uncertainty, 5% early and late on cells and nets
     - As set in both modes
     - ``sdc``, run 14
     -
   * - Corners and parasitics
     - A slow corner with maximum RC and a fast one with minimum RC in every mode, with
       extracted parasitics
     - Slow 1.08 V 125 C, typical, fast 1.32 V -40 C. Every loaded net extracted.
     - ``corners``, ``parasitics``, run 14
     - The extraction rules are nominal, so maximum and minimum RC are 1.12 and 0.88 times
       nominal. The kit's SRAM fast views are characterized at -55 C.
   * - Setup, functional
     - No negative slack at any corner
     - +1.041 ns (slow, a register of the cancellation array)
     - ``slack``, run 14
     -
   * - Hold, functional
     - No negative slack at any corner
     - +0.103 ns (fast, a frame-buffer write queue into bank 2)
     - ``slack``, run 14
     -
   * - Setup, scan
     - No negative slack at any corner
     - +17.439 ns (slow)
     - ``slack``, run 14
     -
   * - Hold, scan
     - No negative slack at any corner
     - +0.103 ns (fast, the same frame-buffer write path)
     - ``slack``, run 14
     - The least at an input, +0.108 ns from ``adc_data[3]``, the scan input of chain 3,
       rests on the scan constraints' minimum input delay of 0 ns (integration notes,
       Test). It was +0.069 ns on ``adc_data[7]`` in run 12 and +0.029 ns on
       ``bist_start`` at release 1.0 (run 8).
   * - Recovery, removal, pulse width, outputs
     - No negative slack at any corner
     - 42 of 42 items. Smallest recovery +1.866 ns, removal +0.217 ns, output hold
       +0.172 ns.
     - ``slack``, run 14
     - At release 1.1 the recovery of the datapath reset into the correlator had the least
       setup-side slack (+0.882 ns, run 12); in release 1.2 it is a setup path of the
       cancellation array, which the record holds as ``setup_slack_ns``.
   * - Bounded paths and exceptions
     - Crossings and asynchronous pins at most 8.5 ns, nothing unconstrained, every
       exception with its reason
     - No unconstrained endpoint. 17 exceptions on 690 endpoints, none blanket.
     - ``constrained``, ``exceptions``, run 14
     - One level, so there is no timing across levels.
   * - Electrical
     - Slew, capacitance and fanout within Liberty's and the constraints' limits
     - No pin over
     - ``electrical``, run 14
     - The 19 output pad pins are held to their delay tables at 10 pF, and their slew is
       not judged.
   * - Clock tree and port skew
     - A built tree with sharp edges, port registers near their mean arrival
     - 9,191 clock pins, slew 60.3 ps. Port skew 0.480 of 3.968 ns (``adc_clk``), 0.064
       of 1.5 ns (``spi_sclk``), 0.534 of 1.2 ns (scan).
     - ``clocks``, run 14
     -
   * - Sample bus
     - Input delay 0 to 26 ns on both edges of ``adc_clk`` at its pin, driven by
       ``sg13g2_buf_4``
     - Timed as set, no negative slack
     - ``sdc``, ``slack``, run 14
     -
   * - Decoder bus
     - Output delay 0 to 8.5 ns on both edges of ``dec_clk`` at its pin, 10 pF
     - Timed as set, output hold +0.172 ns (fast)
     - ``sdc``, ``slack``, run 14
     -
   * - SPI
     - Input and output delay 0 to 20 ns against ``spi_sclk``, ``sg13g2_buf_4``, 10 pF
     - Timed as set, no negative slack
     - ``sdc``, ``slack``, run 14
     - A host that launches MOSI on the falling edge is outside this budget at 20 MHz
       (integration notes, SPI access).
   * - Asynchronous inputs and ``clk``
     - ``clk``, ``rst_n``, ``test_mode``, ``scan_en`` and ``bist_start`` driven by
       ``sg13g2_buf_4``
     - As set
     - ``sdc``, run 14
     -
   * - Asynchronous outputs
     - ``irq``, ``bist_done`` and ``bist_fail`` into 10 pF
     - As set
     - ``sdc``, run 14
     -
   * - Scan ports
     - Input and output delay 0 to 10 ns against ``clk`` at its pin, ``sg13g2_buf_4``,
       10 pF
     - Timed as set, no negative slack
     - ``sdc``, ``slack``, run 14
     -

Layout and final GDS
--------------------

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 16 24

   * - Item
     - Target
     - Result
     - Check or run
     - Remark
   * - Die
     - Square, fixed for each release at its RTL freeze, never grown. Release 1.2: 2,817 um
       square, 7,935,489 um2 (release 1.1's goal: at most 8,456,464 um2).
     - 2,817 um square, 7,935,489 um2, as the floorplan derives it from the release 1.1
       netlist (release 1.1: 2,908 um, 8,456,464 um2)
     - ``goals``, ``placement``, ``make check_floorplan``, run 14
     -
   * - Core utilization
     - The specification's 52% with spare cells and macros: 51% to 52% in the final layout
     - 51.55%
     - ``make check_utilization``, run 14
     - Core 2,054.88 x 2,056.32 um. The placed layout stood at 50.00% between 49.3% and
       50.3% (``make check_floorplan``). Release 1.1 filled its larger core to 47.27%.
   * - Macros
     - Rows A to D as planned, inside the die, on grid, no overlap, views in agreement
     - As planned, no fault
     - ``make check_floorplan`` (placed layout), ``macros``, run 14
     -
   * - Placement
     - Every instance placed legally
     - Clean
     - ``placement``, run 14
     -
   * - Pads and sides
     - 59 pads. Sample bus west, decoder bus east, the other signals south.
     - 59 pads as planned, in bond order
     - ``make check_pads``, run 14
     - Read from the final DEF.
   * - Pad list from the GDS
     - Pad list in bond order read from the final GDS labels, equal to the pad table
     - 59 bond pads, 59 labels, in the table's order and places
     - ``make check_pad_labels``, run 14
     - Written to ``build/handoff/pnie_chip.pads.txt``. LVS found all 43 ports at their
       labels.
   * - Supply pads
     - 6 VDD and 6 VSS, at least one of each on every side, and 8 I/O supply pads
     - 6 VDD and 6 VSS (south 2, east 1, north 2, west 1), 4 IOVDD and 4 IOVSS
     - ``make check_pads``, run 14
     -
   * - Supply grid
     - Every supply net in one piece and fed from outside
     - VDD, VSS, IOVDD and IOVSS fed and connected
     - ``grid``, run 14
     -
   * - Layers
     - Signals on Metal1 to Metal5, grid on Metal5, TopMetal1 and TopMetal2
     - No signal net above Metal5, no supply above TopMetal2
     - ``routing``, ``make check_floorplan``, run 14
     - The grid's layers are not checked beyond the top supply layer.
   * - Routing
     - No open, short or rule violation
     - 0 of 65,171 signal nets open, no short, no violation
     - ``routing``, run 14
     - The router's own checker skips some enclosure rules of the LEF, which the DRC decks
       cover.
   * - Seal ring
     - Present and clean
     - The kit's seal ring, with no marker of the back-end deck's seal rules
     - ``drc``, run 14
     - No check counts the ring itself. The fill step stops on a layout without one. The
       extra-rule decks' seal rules found no marker either (run 14's DRC run with them).
   * - Fill and density
     - Metal and active fill within the kit's density rules
     - No marker. Over the chip Activ 41.66%, GatPoly 23.63%, Metal1 to Metal5 38.10% to
       48.63%, TopMetal1 50.90%, TopMetal2 46.62%. In 800 um windows the lowest are Activ
       36.81%, Metal1 39.78%, Metal2 27.81%, Metal3 28.97%, Metal4 29.89%, Metal5 32.51%
       against 25% (``make density_windows``, run 13's GDS, whose layout equals run 14's).
     - ``drc`` (density deck), run 14
     - In run 11 two 800 x 800 um windows over the middle of the core held 24.81% and 24.38%
       of Metal3 against at least 25% (M3Fil.h). The fill step puts narrow shapes between
       the Metal3 wires there since 3e2f801.
   * - Free row sites
     - Decap in every free gap that takes one, fill cells in the rest
     - No empty site outside the macro halos. 121,690 ``sg13g2_decap_8`` and 13,494
       ``sg13g2_decap_4`` in 95.07% of the 952,818 free sites (4.56 nF), ``sg13g2_fill_2``
       and ``_1`` in the gaps of one to three sites.
     - ``make check_fill``, run 14
     - Capacitance from an AC analysis of the kit's cell netlists, typical models.
   * - Antennas
     - No violation, no waiver
     - No net over a rule
     - ``antenna``, run 14
     - The inputs of the bond pads and output pad cells are not checked, for want of antenna
       gate area in their LEF. The kit's antenna deck was not run.
   * - DRC
     - Clean with every kit deck, no waiver
     - No counted marker from the front-end, back-end, well and density decks (591 rules),
       nor with the six extra-rule decks added (863 rules).
     - ``drc``, run 14, and its DRC run with the extra decks (``make signoff``)
     - The release run leaves the kit's extra rules out for a design of over 10,000 cells,
       so ``make signoff`` runs the sign-off command's DRC with them on the same GDS. At
       release 1.0 they ran with the rest (863 rules, no counted marker, run 8). 779
       Pad.fR markers where the kit's bond pad meets its own I/O cell lie inside kit cells
       and are noted, not counted. Macros and pad cells are not checked inside.
   * - LVS of the GDS
     - Every pin and port on its net, no waiver
     - 27 of 27 items. 232,433 instances, 65,175 nets, 43 ports in the final DEF, no open,
       short or port fault.
     - ``lvs``, run 14
     - Extracted from the GDS against the layout database. Macros and pad cells are
       compared at their edges.
   * - LVS with the kit's script
     - The kit's ``run_lvs.py`` on the final GDS against the hand-off CDL
     - No result: stopped after 3 h 24 min in its ESD device extraction
     - ``make kit_lvs`` on run 14's GDS
     - A trial on the release 1.0 layout was stopped after 113 minutes too. The sign-off LVS
       and the hand-off netlist check stand for it.
   * - Hand-off LVS netlist
     - The hand-off CDL and Verilog equal the netlist that passed sign-off
     - Equal to the final DEF that the sign-off LVS compared: 232,433 instances with their
       masters, 43 ports, every net's pins
     - ``make check_lvs_netlist``, run 14
     - Net names are not compared.

Power
-----

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 16 24

   * - Item
     - Target
     - Result
     - Check or run
     - Remark
   * - Static IR drop
     - At most 1.6% per rail at the workload's power (2% at 1.25 times it)
     - VDD 0.16% (1.96 mV), VSS 0.14% (1.69 mV) at 34.81 mW
     - ``ir``, ``power``, run 14
     - IOVDD and IOVSS not analysed. The pads' own current is left out.
   * - Idle power
     - Standard cells at most 15% of full load (configured, clocks running, no valid
       samples)
     - 5.4% (1.280 of 23.640 mW)
     - ``make check_idle_power``, run 14
     - Testbench idle and workload runs on the final netlist, extracted parasitics,
       typical corner. Activity without cell delays, so glitch power is left out.

Test
----

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 16 24

   * - Item
     - Target
     - Result
     - Check or run
     - Remark
   * - Unit clock gates
     - Every unit's gate closed while the chip has nothing to do
     - All ten closed in the idle run and after every case run's last frame (11 runs), on
       the RTL and the final netlist
     - ``make check_clock_gates``, run 14
     - Outside the sign-off runs, whose bench may not bind into the design.
   * - Spare cells
     - 1.5% of instances (within 0.2 points), groups with two scan flops, inputs tied off,
       every cell within 150 um along x plus y
     - 1.63% (1,062 of 65,329 cells in 118 groups), every input tied off, farthest cell
       144.0 um
     - ``make check_spares``, run 14
     - Each group holds nine cells: a nand2, a nor2, a mux2, an inv2, two scan flops and
       three tie cells.
   * - Scan chains
     - Eight chains balanced within one flop, every flop ``sg13g2_sdfrbpq_1``, no chain
       ending on a synchronizer's first stage
     - 8 chains of 1,140 and 1,141 flops, 9,124 in all
     - ``make check_floorplan`` (placed layout), ``make check_scan_shift`` (final
       netlist), run 14
     - The 236 scan flops of the spare cells are on no chain.
   * - Scan shift
     - Shift through every chain at 25 MHz
     - Every chain shifts exactly, and a cut chain is caught
     - ``make check_scan_shift``, run 14
     - Capture is timed in the ``capture`` mode from release 1.4 (last section). No test
       patterns are generated.
   * - Memory BIST on the final netlist
     - Passes in simulation
     - Passes
     - ``make check_bist_netlist``, ``gatesim`` (``bist`` from four starts), run 14
     - With the kit's behavioural SRAM models.

Revision 1.3
------------

Revision 1.3 is a metal-only ECO on release 1.2 and is judged on the ECO's layout by its own
sign-off configuration, with the same locked limits and a frozen table against release 1.2's
final database. Its results come from run 15 (commit d9a59fa), a ``make signoff
SIGNOFF_ARGS=--record`` in a fresh clone with an empty build folder, which rebuilt release
1.2's final database (its DEF equal to run 14's), built the ECO on it, and ran the ECO
configuration's recording run, its release run (``SIGNOFF PASS pnie_chip_eco1: 31 passed;
not applicable: rebuilt, levels, faults``), the DRC run with the kit's extra rule decks and
every project check on the ECO layout. The rows below give the targets of the revision
itself. Names in lower case are checks of the ECO's configuration.

.. list-table::
   :header-rows: 1
   :widths: 16 30 30 24

   * - Item
     - Target
     - Result
     - Check
   * - E1, decoder bus at a datapath reset or BIST start
     - At each of the four divider phases, the pins change only at ``dec_clk`` edges on the
       RTL and are stable for the 8.5 ns before each capturing edge on the netlist with
       delays. Every period carries a whole sample or zeros, ``dec_valid`` falls at the next
       period, samples arriving during the reset are discarded, and BIST finds every memory
       enable low for at least two cycles.
     - Passes on the patched RTL (``bench`` 17 of 17) and on the ECO netlist (``gatesim`` 24
       of 24; ``eco_delays`` with slow-corner delays, 3 runs, every stop at the four
       phases); the watch passes on the patched RTL and the ECO netlist. Fails on release
       1.2's RTL (bench, run 15; watch, run 16) and on its final netlist with delays (bus
       changed 4.277 ns before a ``dec_clk`` edge, run 16).
     - The patched testbench on the RTL (``bench``) and on the ECO netlist with delays, and
       its watch on ``dp_run`` (``make check_reset_watch``)
   * - E2, lock-loss interrupt
     - Every loss event sets ``IRQ_STATUS`` bit 2 when the chip is locked, and only then
     - Passes on the patched RTL and the ECO netlist; fails on release 1.2's RTL at every
       datapath reset and BIST while locked (run 15)
     - The patched testbench on the RTL and the ECO netlist
   * - Reset path to the decoder pins
     - No negative setup or hold slack at any corner, with the clear arcs on for this path
       alone and its multicycle of 2 for setup and 1 for hold
     - Late +2.206, +4.566, +5.846 ns and early +2.735, +1.529, +0.893 ns at the slow,
       typical and fast corners, on the sign-off extraction
     - The corner report's section for the ``dp_run`` path
   * - Cells
     - None added, removed, moved or resized
     - 0, 0, 0, 0; 65,329 cells as in release 1.2
     - ``goals``, ``frozen``
   * - Base layers and placement
     - Base layers, placement, clock tree, ports, pins, pin order and outline as in release
       1.2's final database, and TopMetal1, TopMetal2 and their vias unchanged
     - 11 of 11 items with 0 changes; 20 nets rerouted, no other net's routing changed
       (``make eco_routes``)
     - ``frozen``
   * - Masks
     - Only metal and via masks change, aimed at Metal1 to Metal4 with Via1 to Via3. Metal5
       and Via4 change only where a net that uses them is split. The list names each
       changed layer and why.
     - Changed: Metal2, Metal3, Metal4 (drawing and fill), Via1, Via2, Via3, Via4 (0.217 um2
       removed), Metal5 (9.006 um2 removed, from the two split nets that used it) and its
       fill. Unchanged: every base layer, Metal1, TopVia1, TopMetal1, TopVia2, TopMetal2.
       Reasons in the run record.
     - Layer-by-layer comparison of release 1.2's and release 1.3's GDS, fill included
       (``make compare_layers``)
   * - Antennas
     - No violation, and none cleared by a diode
     - 0 nets break an antenna rule; no cell added
     - ``antenna``, ``frozen``
   * - Spare cells
     - The used spares keep their names and are listed. The rest make up 1.5% of the
       instances with every cell within 150 um of a group.
     - 6 used and listed under their names; 1,056 free, 1.62%, farthest cell 144.0 um; the
       fixture with an unlisted rewired spare fails
     - ``make check_spares`` with the ECO's list, and its fixture with a rewired spare left
       off the list, which must fail (``make check_selftest``)
   * - ECO start
     - The ECO starts from the database that release 1.2 signed off
     - The rebuilt final DEF has run 14's digest; a changed DEF fails
     - ``make eco_start_check``, ``make check_selftest``
   * - Release 1.2's targets on the ECO layout
     - Every row above
     - Worst setup +1.041 ns, hold +0.103 ns; IR drop 0.16% and 0.14%; idle power 5.4%;
       utilization 51.55%; decap 95.07%, 4.557 nF; scan 8 chains; BIST on the ECO netlist
       passes; DRC main and density decks clean, LVS 27 of 27; latencies 23,464 and 28,175
       cycles with the patched bench
     - Release run and project checks of run 15
   * - Sign-off
     - ``SIGNOFF PASS`` of the ECO's configuration with the release bars, the kit's extra
       rule decks clean, and every project check passing on the ECO layout
     - ``SIGNOFF PASS``, 31 passed, 3 not applicable; extra rule decks clean (863 rules, no counted marker); every
       project check passed
     - Release run of the ECO's configuration and the project's checks, run 15

Tape-out review and revision 1.4
--------------------------------

The tape-out review adds four items that no earlier release ran: the timing of the scan
capture cycle, device-level LVS with the kit's own deck, electromigration, and switching
noise on the I/O supplies. The capture cycle failed on release 1.3, and revision 1.4, a
second metal-only ECO on release 1.3's database, fixes it. Revision 1.4 is judged by its own
configuration (``signoff/pnie_chip_eco2.toml``) with the locked limits, now with the
``capture`` mode, and a frozen table against release 1.3's ECO database. Its results come
from run 24 (commit b38593f), a ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone
with an empty build folder, which rebuilt release 1.2's final database and release 1.3's
ECO database (each DEF equal to its release run's), built revision 1.4's ECO on it, and ran
the recording run, the release run (``SIGNOFF PASS pnie_chip_eco2: 31 passed; not applicable: rebuilt, levels, faults``), the DRC run with the kit's extra rule decks
and every project check on the new layout. The items that run outside ``make signoff`` name
their own runs.

.. list-table::
   :header-rows: 1
   :widths: 16 30 30 24

   * - Item
     - Target
     - Result
     - Check
   * - Capture cycle (T4, E4)
     - The ``capture`` mode, ``test_mode`` held and ``scan_en`` a tester input (0 to 10 ns,
       40 ns), with no negative setup or hold slack at any corner and no exception on a
       capture path; every failing path listed by class and fixed at its cause
     - Release 1.3 failed hold at 1,077, 1,379 and 1,741 scan-enable pins (-2.066, -1.384,
       -0.984 ns; run 18), and nothing else failed. Release 1.4: setup +13.773, +18.373,
       +18.853 ns and hold +0.348, +0.191, +0.103 ns at the slow, typical and fast
       corners; the scan enable's hold +1.348, +0.704, +0.353 ns; worst crossing +0.127 ns
       (fast)
     - ``slack`` of the release run with the ``capture`` mode, and ``make capture_report``
       by class on its extraction, run 24
   * - Scan test hand-off
     - Scan chains (order, length, scan-in and scan-out pins) and a load, capture and unload
       protocol with the pin states of ``test_mode``, ``scan_en`` and ``rst_n``; its sequence
       simulated on the final netlist, every unloaded bit against its flop's D at the capture
       edge
     - ``pnie_chip.scan_chains`` and ``pnie_chip.stil`` in the hand-off; 8 chains of 1,141 (4) and 1,140 (4) flops with 58 lock-up latches; 35,453 bits compared in 4 patterns, none wrong, 496 flops behind the SRAMs masked; the selftest's four bad inputs fail
     - ``make check_scan_capture`` and ``make check_scan_capture_selftest``, run 24. No ATPG
       tool is installed, so no patterns and no fault coverage.
   * - Device-level LVS (T2)
     - The kit's LVS deck reports a match on the handed-off GDS against the hand-off CDL
     - **Not met.** Through its held LVS copy (router vias, pad ring, bond pads and fill
       cells flattened into the top) the deck ends on release 1.4's GDS in 65 minutes and
       compares every circuit, but skips ``pnie_chip``: each SRAM macro fails inside, as it
       does alone in deep mode. With the macros left out the top's own comparison fails
       only on the kit's pad cells, whose poly resistors the deck does not extract, as each
       of those pad cells alone shows. Every standard and decap cell matches. Open in
       ``signoff/pending``.
     - ``make kit_lvs``, ``make kit_lvs_top``, ``make kit_lvs_cells``, runs 22 and 25 to 28
   * - Device LVS checks (L1 to L5)
     - The LVS copy held to the hand-off GDS; the LVS script refusing implicit nets and a
       skipped top; three real opens seen by the comparison
     - The copy's check passes and fails on a removed via and on a macro cell flattened; the
       script fails on both of its inputs; the supply-pad and signal opens fail the top's
       own comparison with their nets named, the macro-supply open is not seen, as that
       comparison leaves the macros out (a listed miss)
     - ``make kit_lvs_selftest``, ``make kit_lvs_opens``, runs 25 and 29
   * - Electromigration (T3)
     - At 1.25 times the workload's current, no grid or signal wire or via above the
       process specification's DC limit (per cut for the cut layers, 105 C); the check
       fails on a narrowed strap and on a one-cut via stack
     - Worst 0.040 (Metal5 at the clock root), 0.026 a cut (Via1 under the clock root),
       0.024 (macro supply vias), 0.019 (ring joints at the pads), 0.064 (signal nets); the
       two failing inputs fail at 2.079 and 1.039
     - ``make em_report`` and ``make em_selftest``, runs 20 and 24
   * - I/O supplies and decoder bus (T1)
     - At a stated package, the skew at the pins between ``dec_clk`` and each data pin
       within the 8.5 ns setup and 0 ns hold budgets at the slow and fast corners, the
       bounce, droop and quiet-pin noise reported, and the package inductance stated as a
       requirement
     - At 5 nH and 0.2 Ohm a pin: hold +0.164 ns (fast), setup +3.052 ns (slow); IOVSS
       bounce up to 0.96 V, IOVDD droop up to 0.59 V, quiet low output 0.42 V against
       0.8 V, 0.45 V left at the sample inputs; I/O ring static drop 0.27 mV. With each of
       the 12 data pins as the victim at the slow, typical and fast corners every deck
       passes, and the worst other pin is ``dec_data[6]`` at +0.188 ns. Requirement of at
       most 5 nH a pin in the integration notes.
     - ``make io_noise``, ``make io_noise_victims``, ``make io_ring_drop`` and ``make
       io_noise_selftest``, runs 23 and 30
   * - Delay-mode stops at every corner
     - The patched bench's stops in delay mode at the typical and fast corners too
     - Every stop at the four divider phases, in 3 runs at each of the slow, typical and fast corners: the bus stable 8.5 ns before every capturing edge (``dec_clk`` 8.353, 5.179 and 3.557 ns after ``clk``)
     - ``make eco_delays`` (slow, typical and fast SDF of release 1.4), run 24
   * - Cells
     - None added, removed, moved or resized
     - 0, 0, 0, 0; 65,329 cells
     - ``goals``, ``frozen``, run 24
   * - Base layers and placement
     - Base layers, placement, clock tree, ports, pins, pin order and outline of release
       1.3's ECO database, and the top metals with their vias, unchanged
     - 11 of 11 items with 0 changes; 49 nets rerouted, no other net's routing changed
       (``make eco2_routes``)
     - ``frozen``, run 24
   * - Masks
     - Only metal and via masks change, and each changed layer is listed
     - Changed against release 1.3: Metal2, Metal3, Metal4 (drawing and fill), Via1, Via2,
       Via3. Unchanged: every base layer, Metal1, Via4, Metal5, TopVia1, TopMetal1,
       TopVia2, TopMetal2.
     - ``make eco2_layers``, run 24
   * - Spare cells
     - The used spares keep their names and are listed; the rest make up 1.5% of the
       instances with every cell within 150 um of a group
     - 38 used and listed under their names (6 of release 1.3, 32 of release 1.4); 1,024 free, 1.57%, farthest cell 144.6 um
     - ``make check_spares`` with the list of both ECOs, run 24
   * - ECO start
     - Release 1.4 starts from the ECO database that release 1.3 signed off
     - The rebuilt ECO DEF has run 15's digest
     - ``make eco2_start_check``, run 24
   * - Release 1.3's targets on release 1.4's layout
     - Every row of the earlier sections
     - Worst setup +1.041 ns, hold +0.103 ns; IR drop 0.16% and 0.14%; idle power 5.4%; utilization 51.55%; decap 95.07%, 4.557 nF; scan 8 chains; BIST on the final netlist passes; DRC main and density decks clean, LVS 27 of 27; latencies 23,464 and 28,175 cycles; mutants 29 of 30 and 17 of 20
     - Release run and project checks of run 24
   * - Sign-off
     - ``SIGNOFF PASS`` of release 1.4's configuration with the release bars, the kit's extra
       rule decks clean, and every project check passing
     - ``SIGNOFF PASS``, 31 passed, 3 not applicable; extra rule decks clean (863 rules, no
       counted marker, 4,118 s); every project check passed. Device LVS with the kit's deck
       is the one item not met, listed in ``signoff/pending``.
     - Release run of ``pnie_chip_eco2`` and the project's checks, run 24
