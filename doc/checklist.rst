Tape-out checklist
==================

PNIE goes to tape-out as one flat chip, ``pnie_chip``, whose final GDS is judged against
every target of the specification, every limit and goal of the locked sign-off limits, and
every rule that the requirements set on the GDS. Each row below gives the target, the result
that stands against it and the check or run that gave it.

The results come from run 8 (commit 58595a2), a ``make signoff SIGNOFF_ARGS=--record`` in a
fresh clone with an empty build folder. The sign-off command ended with ``SIGNOFF PASS
pnie_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``, and every
project check passed (the run record Decap in the free sites, and sign-off from an empty
build). Names in lower case are checks of the sign-off
command, and ``make check_*`` names the project's own checks, which ``make signoff`` runs on
the final layout. A row whose result no run has produced says so.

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
     - ``SIGNOFF PASS``, every check passed or not applicable
     - 29 passed, 5 not applicable
     - run 8
     - Nothing is frozen, rebuilt or hardened apart, and no fault is planted. The record
       check does not compare in a run that writes the record.
   * - Locked limits
     - The configuration includes the locked limits unchanged
     - passed
     - ``lock``, run 8
     -
   * - Recorded figures
     - Within 2% of the recorded figures
     - 26 figures written to ``runs/signoff.csv``
     - ``record``, run 8
     - Run 6 held all 26 figures of run 5.
   * - Open items
     - No miss listed as pending
     - none pending
     - ``signoff/pending``
     -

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
     - 11 of 11 runs, 16 of 16 items
     - ``bench``, run 8
     -
   * - Gate-level simulation
     - Testbench passes on the synthesized and the final netlist, from three random starts
       and from all ones
     - 22 of 22
     - ``gatesim``, run 8
     - Simulation without cell delays.
   * - PN945 latency
     - At most 42,000 cycles
     - 34,873
     - ``goals``, testbench ``workload``, run 8
     -
   * - PN420 latency
     - At most 42,000 cycles
     - 30,055
     - ``goals``, testbench ``pn420``, run 8
     -
   * - PN945 passes
     - At least 2
     - 2
     - ``goals``, run 8
     -
   * - PN420 passes
     - At least 3
     - 3
     - ``goals``, run 8
     -
   * - PN945 frames lost
     - 0
     - 0
     - ``goals``, run 8
     -
   * - PN420 frames lost
     - 0
     - 0
     - ``goals``, run 8
     -
   * - PN945 frames out
     - At least 3
     - 3
     - ``goals``, run 8
     -
   * - PN420 frames out
     - At least 3
     - 3
     - ``record``, run 8
     - No goal in the limits. The record check holds the figure.
   * - Cells
     - At most 70,000 (specification). Sign-off allows 1.5 times the 70,000 planned logic
       cells.
     - 64,635 synthesized, 59,940 logic cells
     - ``size``, run 8
     - The final layout holds 78,510 cells with scan, clock tree, hold cells and spares.
   * - Coverage
     - At least 90% of lines and of branches
     - 97.1% of lines, 96.0% of branches
     - ``coverage``, run 8
     -
   * - Mutants
     - At least 85% of 30, and 70% of 20 in control logic
     - 28 of 30 (93.3%), 18 of 20 (90%)
     - ``mutants``, run 8
     - The testbench notes (Mutants that no test can catch) give the reason for each
       survivor.
   * - Final netlist against the synthesized one
     - Proved equal
     - Every output, register, clock, reset and macro input proved
     - ``equiv``, run 8
     - Compared with ``test_mode`` and ``scan_en`` low only.
   * - Final netlist against the RTL
     - Proved equal, random cycles where the proof is incomplete
     - Proved but for 25 of 32,950 compare points, with no difference in 64 random runs
       of 20,000 cycles
     - ``rtl``, run 8
     - Functional mode only.
   * - Netlist structure
     - No latch, loop, constant output, unread input or bad driver beyond those listed
     - None unlisted
     - ``structure``, run 8
     - The scan lock-up latches are listed.
   * - Clock-domain crossings
     - Every crossing and asynchronous input has a listed scheme and its structure
     - 14 of 14 schemes
     - ``crossings``, run 8
     - The four schemes of kind "other" rest on their written reasons. The scan mode is
       not searched.
   * - Reset
     - No control output unknown after reset, in a four-state simulation
     - Passed on the RTL and the final netlist
     - ``make check_reset_x``, run 8
     -
   * - Review cases C1 and D1
     - Listed as open in the specification
     - Open. The model's check of the rebuilt body tail fails at -6 dB against 20 dB.
     - Reference model check
     - Not part of ``make signoff``. The integration notes (Known limitations) describe
       both cases.
   * - RTL freeze
     - An RTL change after freeze names its reason
     - One change (67f7ffd), which names the crossings report of the first full sign-off
       run
     - Commit history
     - No check judges it.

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
     - ``sdc``, run 8
     -
   * - Divided clocks
     - ``clk_div4`` and ``dec_clk`` at 34.188 ns
     - Constrained as set
     - ``sdc``, run 8
     -
   * - Sample clock
     - ``adc_clk`` at 132.275 ns
     - Constrained as set
     - ``sdc``, run 8
     -
   * - SPI clock
     - ``spi_sclk`` at 50 ns
     - Constrained as set
     - ``sdc``, run 8
     -
   * - Scan shift clock
     - Every flip-flop on ``clk`` at 40 ns (25 MHz)
     - Constrained as set
     - ``sdc``, run 8
     -
   * - Uncertainty and derate
     - 0.26 ns setup and 0.05 ns hold uncertainty, 5% early and late on cells and nets
     - As set in both modes
     - ``sdc``, run 8
     -
   * - Corners and parasitics
     - A slow corner with maximum RC and a fast one with minimum RC in every mode, with
       extracted parasitics
     - Slow 1.08 V 125 C, typical, fast 1.32 V -40 C. Every loaded net extracted.
     - ``corners``, ``parasitics``, run 8
     - The extraction rules are nominal, so maximum and minimum RC are 1.12 and 0.88 times
       nominal. The kit's SRAM fast views are characterized at -55 C.
   * - Setup, functional
     - No negative slack at any corner
     - +1.303 ns (slow, frame-buffer read)
     - ``slack``, run 8
     -
   * - Hold, functional
     - No negative slack at any corner
     - +0.093 ns (fast, path selector into the CIR macro)
     - ``slack``, run 8
     -
   * - Setup, scan
     - No negative slack at any corner
     - +17.083 ns (slow)
     - ``slack``, run 8
     -
   * - Hold, scan
     - No negative slack at any corner
     - +0.029 ns (fast, ``bist_start`` into its synchronizer)
     - ``slack``, run 8
     - Rests on the scan constraints' minimum input delay of 0 ns on ``bist_start``
       (integration notes, Test).
   * - Recovery, removal, pulse width, outputs
     - No negative slack at any corner
     - 42 of 42 items. Smallest removal +0.207 ns, output hold +0.198 ns.
     - ``slack``, run 8
     -
   * - Bounded paths and exceptions
     - Crossings and asynchronous pins at most 8.5 ns, nothing unconstrained, every
       exception with its reason
     - No unconstrained endpoint. 17 exceptions on 674 endpoints, none blanket.
     - ``constrained``, ``exceptions``, run 8
     - One level, so there is no timing across levels.
   * - Electrical
     - Slew, capacitance and fanout within Liberty's and the constraints' limits
     - No pin over
     - ``electrical``, run 8
     - The 19 output pad pins are held to their delay tables at 10 pF, and their slew is
       not judged.
   * - Clock tree and port skew
     - A built tree with sharp edges, port registers near their mean arrival
     - 10,294 clock pins, slew 62.5 ps. Port skew 0.531 of 3.968 ns (``adc_clk``), 0.042
       of 1.5 ns (``spi_sclk``), 0.460 of 1.2 ns (scan).
     - ``clocks``, run 8
     -
   * - Sample bus
     - Input delay 0 to 26 ns on both edges of ``adc_clk`` at its pin, driven by
       ``sg13g2_buf_4``
     - Timed as set, no negative slack
     - ``sdc``, ``slack``, run 8
     -
   * - Decoder bus
     - Output delay 0 to 8.5 ns on both edges of ``dec_clk`` at its pin, 10 pF
     - Timed as set, output hold +0.198 ns (fast)
     - ``sdc``, ``slack``, run 8
     -
   * - SPI
     - Input and output delay 0 to 20 ns against ``spi_sclk``, ``sg13g2_buf_4``, 10 pF
     - Timed as set, no negative slack
     - ``sdc``, ``slack``, run 8
     - A host that launches MOSI on the falling edge is outside this budget at 20 MHz
       (integration notes, SPI access).
   * - Asynchronous inputs and ``clk``
     - ``clk``, ``rst_n``, ``test_mode``, ``scan_en`` and ``bist_start`` driven by
       ``sg13g2_buf_4``
     - As set
     - ``sdc``, run 8
     -
   * - Asynchronous outputs
     - ``irq``, ``bist_done`` and ``bist_fail`` into 10 pF
     - As set
     - ``sdc``, run 8
     -
   * - Scan ports
     - Input and output delay 0 to 10 ns against ``clk`` at its pin, ``sg13g2_buf_4``,
       10 pF
     - Timed as set, no negative slack
     - ``sdc``, ``slack``, run 8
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
     - Square, fixed at RTL freeze, never grown. Die area at most 8,456,464 um2 (goal).
     - 2,908 um square, 8,456,464 um2
     - ``goals``, ``placement``, ``make check_floorplan``, run 8
     -
   * - Core utilization
     - 52% with spare cells and macros, within 1 point
     - 51.24%
     - ``make check_utilization``, run 8
     - Core 2,144.64 x 2,147.04 um.
   * - Macros
     - Rows A to D as planned, inside the die, on grid, no overlap, views in agreement
     - As planned, no fault
     - ``make check_floorplan`` (placed layout), ``macros``, run 8
     -
   * - Placement
     - Every instance placed legally
     - Clean
     - ``placement``, run 8
     -
   * - Pads and sides
     - 59 pads. Sample bus west, decoder bus east, the other signals south.
     - 59 pads as planned, in bond order
     - ``make check_pads``, run 8
     - Read from the final DEF.
   * - Pad list from the GDS
     - Pad list in bond order read from the final GDS labels, equal to the pad table
     - 59 bond pads, 59 labels, in the table's order and places
     - ``make check_pad_labels``, run 8
     - Written to ``build/handoff/pnie_chip.pads.txt``. LVS found all 43 ports at their
       labels.
   * - Supply pads
     - 6 VDD and 6 VSS, at least one of each on every side, and 8 I/O supply pads
     - 6 VDD and 6 VSS (south 2, east 1, north 2, west 1), 4 IOVDD and 4 IOVSS
     - ``make check_pads``, run 8
     -
   * - Supply grid
     - Every supply net in one piece and fed from outside
     - VDD, VSS, IOVDD and IOVSS fed and connected
     - ``grid``, run 8
     -
   * - Layers
     - Signals on Metal1 to Metal5, grid on Metal5, TopMetal1 and TopMetal2
     - No signal net above Metal5, no supply above TopMetal2
     - ``routing``, ``make check_floorplan``, run 8
     - The grid's layers are not checked beyond the top supply layer.
   * - Routing
     - No open, short or rule violation
     - 0 of 78,184 nets open, no short, no violation
     - ``routing``, run 8
     - The router's own checker skips some enclosure rules of the LEF, which the DRC decks
       cover.
   * - Seal ring
     - Present and clean
     - The kit's seal ring, with no marker of the seal rules
     - ``drc``, run 8
     - No check counts the ring itself. The fill step stops on a layout without one.
   * - Fill and density
     - Metal and active fill within the kit's density rules
     - No marker. Activ 41.86%, GatPoly 23.82%, Metal1 to Metal5 37.72% to 48.66%,
       TopMetal1 50.85%, TopMetal2 46.34%.
     - ``drc`` (density deck), run 8
     - Fill spacing clean since run 5.
   * - Free row sites
     - Decap in every free gap that takes one, fill cells in the rest
     - No empty site outside the macro halos. 135,011 ``sg13g2_decap_8`` and 15,662
       ``sg13g2_decap_4`` in 94.9% of the free sites (5.07 nF), ``sg13g2_fill_2`` and
       ``_1`` in the gaps of one to three sites.
     - ``make check_fill``, run 8
     - Capacitance from an AC analysis of the kit's cell netlists, typical models.
   * - Antennas
     - No violation, no waiver
     - No net over a rule
     - ``antenna``, run 8
     - The inputs of the bond pads and output pad cells are not checked, for want of antenna
       gate area in their LEF. The kit's antenna deck was not run.
   * - DRC
     - Clean with every kit deck, no waiver
     - No counted marker from the front-end, back-end, well, density and six extra-rule
       decks (863 rules)
     - ``drc``, run 8
     - 779 Pad.fR markers where the kit's bond pad meets its own I/O cell lie inside kit
       cells and are noted, not counted. Macros and pad cells are not checked inside.
   * - LVS of the GDS
     - Every pin and port on its net, no waiver
     - 27 of 27 items. 266,068 instances, 79,063 nets, 43 ports, no open, short or port
       fault.
     - ``lvs``, run 8
     - Extracted from the GDS against the layout database. Macros and pad cells are
       compared at their edges.
   * - LVS with the kit's script
     - The kit's ``run_lvs.py`` on the final GDS against the hand-off CDL
     - Not run
     - None
     - One trial on the same layout had not finished its device extraction after 113
       minutes. The sign-off LVS and the hand-off netlist check stand for it.
   * - Hand-off LVS netlist
     - The hand-off CDL and Verilog equal the netlist that passed sign-off
     - Equal to the final DEF that the sign-off LVS compared: 266,068 instances with their
       masters, 43 ports, every net's pins
     - ``make check_lvs_netlist``, run 8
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
     - VDD 0.20% (2.41 mV), VSS 0.16% (1.91 mV) at 38.90 mW
     - ``ir``, ``power``, run 8
     - IOVDD and IOVSS not analysed. The pads' own current is left out.
   * - Idle power
     - Standard cells at most 15% of full load (configured, clocks running, no valid
       samples)
     - 4.8% (1.291 of 26.750 mW)
     - ``make check_idle_power``, run 8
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
     - All ten closed in the idle run and after every case run's last frame, on the RTL
       and the final netlist
     - ``make check_clock_gates``, run 8
     - Outside the sign-off runs, whose bench may not bind into the design.
   * - Spare cells
     - 1.5% of instances (within 0.2 points), groups with two scan flops, inputs tied off,
       every cell within 150 um along x plus y
     - 1.59%, farthest cell 147.3 um
     - ``make check_spares``, run 8
     -
   * - Scan chains
     - Eight chains balanced within one flop, every flop ``sg13g2_sdfrbpq_1``, no chain
       ending on a synchronizer's first stage
     - 8 chains of 1,279 flops, 10,232 in all
     - ``make check_floorplan`` (placed layout), ``make check_scan_shift`` (final
       netlist), run 8
     - The 250 scan flops of the spare cells are on no chain.
   * - Scan shift
     - Shift through every chain at 25 MHz
     - Every chain shifts exactly, and a cut chain is caught
     - ``make check_scan_shift``, run 8
     - Capture is not timed, and no test patterns are generated.
   * - Memory BIST on the final netlist
     - Passes in simulation
     - Passes
     - ``make check_bist_netlist``, ``gatesim`` (``bist`` from four starts), run 8
     - With the kit's behavioural SRAM models.
