Tape-out checklist
==================

PNIE goes to tape-out as one flat chip, ``pnie_chip``, whose final GDS is judged against
every target of the specification, every limit and goal of the locked sign-off limits, and
every rule that the requirements set on the GDS. Each row below gives the target, the result
that stands against it and the check or run that gave it.

Release 2.0 is one layout from synthesis on the frozen 2,817 um outline. Its results come
from run 34 (commit ca8605b), a ``make signoff
SIGNOFF_ARGS=--record`` in a fresh clone with an empty build folder, whose layout,
netlists, extraction and hand-off views equal run 33's byte for byte (the GDS differs in its
record dates alone). That run writes the
bench sources, builds the layout through its sealed and filled GDS and the hand-off views,
writes the figures of ``runs/signoff.csv`` in a recording run, and then runs the sign-off
command's release run of ``signoff/pnie_chip.toml``, a DRC run of its own with the kit's
extra rule decks on the same GDS, the testbench's delay-mode runs at three corners and every
project check. The release run leaves the extra rule decks out for a design of over 10,000
cells. Names in lower case are checks of the release run, and ``make`` targets are the
project's own checks, which ``make signoff`` runs on the final layout, its netlist and the
RTL. A row whose check runs outside ``make signoff`` says so.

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
     - Met. ``SIGNOFF PASS``: 30 passed, 4 not applicable (``frozen``, ``rebuilt``,
       ``levels``, ``faults``)
     - release run
     - Nothing is frozen, rebuilt or hardened apart, and no fault is planted.
   * - Locked limits
     - The configuration includes the locked limits unchanged
     - Passed, 3 of 3 items. The four locked files are unchanged, the locked limits are
       included, and every pending row is on the locked list.
     - ``lock``
     -
   * - Recorded figures
     - Within 2% of the recorded figures
     - 26 figures written to ``runs/signoff.csv`` by the recording run. The release run
       held all of them (28 of 28 items).
     - ``record``
     - Both runs read the same layout, so the comparison shows that the release run
       measured what was recorded, not that a second build repeats it.
   * - Open items
     - No miss listed as pending
     - **Not met.** One row in ``signoff/pending``: ``kit_lvs`` (Layout and final GDS),
       which names no item of the release run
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
     - 12 of 12 runs, 17 of 17 items
     - ``bench``
     - The bench is ``tb/pnie_tb.sv`` with the project's patch (``make bench_sources``).
       Every run with frames also compares the averaged spectrum read over SPI with the
       model's.
   * - Gate-level simulation
     - Testbench passes on the synthesized and the final netlist, from three random starts
       and from all ones
     - 24 of 24: the 12 runs on each netlist, each from the four starts
     - ``gatesim``
     - Simulation without cell delays.
   * - Chip cases outside the sign-off runs
     - ``dtmb420``, ``dtmb945``, ``silent945``, ``gap420`` and ``gap945`` end in ``BENCH
       PASS``
     - 5 of 5 on the RTL
     - ``make check_cases``
     - The sign-off command takes at most 12 runs, which the bench's own runs fill. Each of
       the five fails on release 1.4's RTL (design review, B1 to B3).
   * - Unit benches
     - Every ``tests/unit/*/run.sh`` passes
     - 10 of 10 (8 benches, two of them in both simulators)
     - ``make unit_tests``
     -
   * - Header sequences
     - The headers of GB 20600-2006 in both modes. A constant-phase stream with default
       registers locks, and every body leaves aligned with the transmitted body.
     - h(0) to h(31) of both modes equal to the standard's in the PN table and the model.
       ``dtmb420`` and ``dtmb945`` lock on the first header and send three bodies equal to
       the model's.
     - PN table unit bench (``make unit_tests``), ``model/check_model.py``, ``make
       check_cases``
     - The table bench reads all 1,024 table entries and 64 header bits.
   * - Acquisition rate
     - A sweep of 16 offsets ends within the 247.6 cycles in which its samples arrive. The
       lock follows the last sample of the search span that holds the first header within
       400 cycles.
     - Sweeps of 119 cycles (PN420) and 183 (PN945). Lock 174 cycles after the span in
       PN420, 345 and 346 in PN945, and 314 in ``silent945`` after eight spans without a
       header.
     - Correlator unit bench (``make unit_tests``), ``bench``, ``make check_cases``
     - The testbench checks the bound in every run whose stream is valid from its first
       line to its first frame.
   * - Gap while locked
     - Within one sample period and 12 cycles of the first period with ``adc_valid`` low,
       ``STATUS[0]`` low, ``IRQ_STATUS[2]`` and ``irq`` high, and every frame whose header
       had started counted in ``FRAMES_LOST``
     - Met in ``gap420`` and ``gap945`` (two frames lost each) and at the end of every run
       that ends locked. The lock ends 20 to 21 cycles after the ``adc_clk`` edge that
       begins the period.
     - ``make check_cases``, ``bench``, sequencer and sample interface unit benches
     -
   * - PN945 latency
     - At most 42,000 cycles
     - 28,175
     - ``goals``, testbench ``workload``
     -
   * - PN420 latency
     - At most 42,000 cycles
     - 23,464
     - ``goals``, testbench ``pn420``
     -
   * - PN945 passes
     - At least 2
     - 2
     - ``goals``
     -
   * - PN420 passes
     - At least 3
     - 3
     - ``goals``
     -
   * - PN945 frames lost
     - 0
     - 0
     - ``goals``
     - Read 64 sample lines before the case's last valid sample, while the samples flow.
       After the samples stop, ``FRAMES_LOST`` equals the case's ``lost.hex`` (1), since
       that gap ends the lock and loses the frame whose header has started.
   * - PN420 frames lost
     - 0
     - 0
     - ``goals``
     - As for PN945.
   * - PN945 frames out
     - At least 3
     - 3
     - ``goals``
     -
   * - PN420 frames out
     - At least 3
     - 3
     - ``record``
     - No goal in the limits. The record check holds the figure.
   * - Cells
     - At most 70,000 (specification). Sign-off allows 1.5 times the 70,000 planned logic
       cells.
     - 55,041 synthesized, 50,683 logic cells without buffers and ties
     - ``size``
     - The final layout holds 66,209 cells with scan, clock tree, hold cells
       and spares.
   * - Coverage
     - At least 90% of lines and of branches
     - 97.1% of lines (2,580 of 2,658), 95.4% of branches (1,067 of 1,118)
     - ``coverage``
     -
   * - Mutants
     - At least 85% of 30, and 70% of 20 in control logic
     - 29 of 30 (96.7%), 18 of 20 in control logic (90%)
     - ``mutants``
     - The testbench notes (Mutants that no test can catch) give the reason for each
       survivor that no test at the pads can catch.
   * - Estimates of every pass
     - Every pass's path list of every sent frame equal to the model's
     - 91 estimates of 24 frames equal in 10 runs
     - ``make check_passes``
     - RTL only, because the flat netlists do not keep the names that the watch binds to.
   * - Final netlist against the synthesized one
     - Proved equal
     - Every output, register, clock, reset and macro input proved (19 outputs, 9,269
       registers, 2,230 macro inputs)
     - ``equiv``
     - Compared with ``test_mode`` and ``scan_en`` low only.
   * - Final netlist against the RTL
     - Proved equal, random cycles where the proof is incomplete
     - Proved but for 4 of 30,052 compare points (three bits of the sequencer's
       ``last_active_paths`` and one more), with no difference in 64 random runs of 20,000
       cycles
     - ``rtl``
     - Functional mode only.
   * - Netlist structure
     - No latch, loop, constant output, unread input or bad driver beyond those listed
     - None unlisted, 50 latches listed
     - ``structure``
     - The scan lock-up latches are listed.
   * - Clock-domain crossings
     - Every crossing and asynchronous input has a listed scheme and its structure, and
       every written reason states what holds the crossing
     - 16 of 16 items. 4,220 crossings in 12 listed schemes, none unlisted in the ``func``
       and ``capture`` modes. The four schemes of kind "other" rest on their written
       reasons, which the check does not verify.
     - ``crossings``
     - The sample FIFO's entries are taken no earlier than two ``clk`` edges after the
       first synchronizer stage of the write pointer, with ``set_max_delay 8.5`` on their
       paths. The release of the SPI shift logic by ``spi_cs_n`` has only the 8.5 ns bound,
       which sets the host's minimum lead (integration notes, SPI access). The ``scan`` mode
       is not searched.
   * - Reset
     - No control output unknown after reset, in a four-state simulation
     - Passed, no output unknown after reset
     - ``make check_reset_x``
     - On the RTL and the final netlist.
   * - Decoder bus at a datapath reset or BIST start
     - At each of the four divider phases the pins change only at ``dec_clk`` edges on the
       RTL, and are stable for the 8.5 ns before each capturing edge on the final netlist
       with delays. Every period carries a whole sample or zeros, ``dec_valid`` is low from
       the next period, samples arriving meanwhile are discarded, and BIST finds every
       memory enable low for at least two cycles.
     - The ``resets``, ``bist`` and ``mode`` runs pass on the RTL. Delay mode: the 3 runs
       pass at the slow, typical and fast corners, with every stop at the four phases and
       the bus stable 8.5 ns before every capturing edge. Reset watch: passes on the RTL
       and the final netlist (``dp_run`` changed 40 times, only where ``div_count`` was 3)
       and fails on both planted faults.
     - ``bench``, ``make delays`` (slow, typical and fast delays of the final layout),
       ``make check_reset_watch`` and ``make reset_watch_selftest``
     - The watch binds into the design, so it runs outside the sign-off command.
   * - Lock-loss interrupt
     - Every loss event sets ``IRQ_STATUS`` bit 2 when the chip is locked, and only then
     - Met in every window of the ``resets``, ``bist``, ``mode`` and case runs on the RTL.
       Final netlist: passes (``gatesim``, 24 of 24).
     - ``bench``, ``gatesim``, ``make check_cases``
     - Gaps, sample resets, datapath resets, mode changes, BIST runs and failed lock checks.
   * - RTL freeze
     - An RTL change after freeze names its reason
     - The RTL of release 1.1 (20bc590) is changed in 6d48dd7 (datapath hold at the divider
       wrap and its lock-loss event), b4beb76 (PN table), 6fce3a1 (gap marker), and 86b17a9
       and 10989cd (acquisition sweep). Each commit names the fault and the test that fails
       without the change.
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
   * - Clocks, budgets and derates
     - ``clk`` at 8.547 ns, ``clk_div4`` and ``dec_clk`` at 34.188 ns, ``adc_clk`` at
       132.275 ns, ``spi_sclk`` at 50 ns, every flip-flop on ``clk`` at 40 ns in the scan
       and capture modes. 0.26 ns setup and 0.05 ns hold uncertainty, 5% early and late on
       cells and nets. Every port budget, driver and load of the limits.
     - Held in the ``func``, ``scan`` and ``capture`` modes at three corners (34 of 34
       items)
     - ``sdc``
     -
   * - Corners and parasitics
     - A slow corner with maximum RC and a fast one with minimum RC in every mode, with
       extracted parasitics
     - Slow, typical and fast in all three modes. Every loaded net extracted at each corner
       (65,575), with 745.4 pF of wire capacitance slow and 585.6 pF fast.
     - ``corners``, ``parasitics``
     - Slow 1.08 V 125 C, typical, fast 1.32 V -40 C. The extraction rules are nominal, so
       maximum and minimum RC are 1.12 and 0.88 times nominal. The kit's SRAM fast views
       are characterized at -55 C.
   * - Setup, functional
     - No negative slack at any corner
     - +1.201 ns (slow, the read of frame buffer 2's ``A_DOUT[59]`` into its read
       register)
     - ``slack``
     -
   * - Hold, functional
     - No negative slack at any corner
     - +0.100 ns (fast, a frame-buffer write queue into ``A_DIN[22]`` of bank 3)
     - ``slack``
     -
   * - Setup and hold, scan
     - No negative slack at any corner
     - Setup +17.212 ns (slow, the spectrum read register to ``dec_data[3]``), hold
       +0.100 ns (fast, the same frame-buffer write path)
     - ``slack``
     - The least hold at an input, +0.149 ns (fast, ``bist_start`` into its
       synchronizer), rests on the scan constraints'
       minimum input delay of 0 ns (integration notes, Test).
   * - Setup and hold, capture
     - ``test_mode`` held and ``scan_en`` a tester input (0 to 10 ns, 40 ns), with no
       negative slack at any corner and no exception on a capture path
     - Setup +17.212, +18.281 and +18.801 ns, hold +0.302, +0.169 and +0.100 ns at the
       slow, typical and fast corners. ``scan_en`` hold at the 9,266 scan-enable pins
       +0.718, +0.431 and +0.295 ns.
     - ``slack``, ``make capture_report`` (by class, on the sign-off extraction)
     - The flow times the capture scenes with the other modes, and hold repair puts
       12 delay cells on the first branches of the ``scan_en`` tree, six in series on each
       of the two branches that the pad drives.
   * - Recovery, removal, pulse width, outputs
     - No negative slack at any corner
     - 63 of 63 items. Smallest recovery +1.932 ns, removal +0.250 ns, pulse width
       +3.323 ns, output setup +2.588 ns, output hold +0.194 ns.
     - ``slack``
     -
   * - Reset path to the decoder pins
     - No negative setup or hold slack at any corner, with the clear arcs on for this path
       alone and its multicycle of 2 for setup and 1 for hold
     - Late +0.920, +3.761 and +5.300 ns and early +3.911, +2.248 and +1.380 ns at the
       slow, typical and fast corners, on the sign-off extraction
     - The corner report's section for the ``dp_run`` path (``make final_corner_report``)
     - The multicycle's reason is checked by the reset watch.
   * - Bounded paths and exceptions
     - Crossings and asynchronous pins at most 8.5 ns, nothing unconstrained, every
       exception with its reason
     - No unconstrained endpoint among 67,157 in the three modes. 18 exceptions on 690
       endpoints, each with its reason and a path, none blanket. No bound over 8.5 ns.
     - ``constrained``, ``exceptions``
     - One level, so there is no timing across levels.
   * - Electrical
     - Slew, capacitance and fanout within Liberty's and the constraints' limits
     - No pin over in any mode or corner (28 of 28 items)
     - ``electrical``
     - The 19 output pad pins are held to their delay tables at 10 pF, and their slew is
       not judged.
   * - Clock tree and port skew
     - A built tree with sharp edges, port registers near their mean arrival
     - 9,325 clock pins, slew 54.4 ps. Port skew 0.469 of 3.968 ns (``adc_clk``), 0.058
       of 1.5 ns (``spi_sclk``), 0.598 of 1.2 ns (scan and capture).
     - ``clocks``
     -
   * - Decoder bus
     - Output delay 0 to 8.5 ns on both edges of ``dec_clk`` at its pin, 10 pF
     - Timed as set, output hold +0.194 ns (fast, ``dec_csi[0]``)
     - ``sdc``, ``slack``
     - The FPGA is given no hold time at the pins (integration notes, Pin timing).
   * - SPI
     - Input and output delay 0 to 20 ns against ``spi_sclk``, ``sg13g2_buf_4``, 10 pF
     - Timed as set, no negative slack. ``spi_mosi`` setup +25.170 ns (slow).
     - ``sdc``, ``slack``
     - A host that launches MOSI on the falling edge is outside this budget at 20 MHz
       (integration notes, SPI access).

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
     - Square, fixed at RTL freeze and never grown: 2,817 um, 7,935,489 um2
     - 2,817 um square, 7,935,489 um2, at the goal's limit
     - ``goals``, ``placement``, ``make check_floorplan``
     - The floorplan stops on a design that needs a larger core.
   * - Core utilization
     - The specification's 52% with spare cells and macros: 51% to 52% in the final layout
     - 51.93%
     - ``make check_utilization``
     - Core 2,054.88 x 2,056.32 um. The placed layout stands at 50.46%, inside the 49.5%
       to 50.5% that ``make check_floorplan`` allows with the flow's back-end growth of 6%.
   * - Macros and placement
     - Rows A to D as planned, inside the die, on grid, no overlap, views in agreement, every
       instance placed legally
     - As planned: rows A to D in R0 and MX, keep-outs of 40 um on pin edges and 10 um on
       sides. Every macro inside the die, on grid, without overlap, its views in agreement.
       Every instance placed, ``check_placement`` clean.
     - ``make check_floorplan`` (placed layout), ``macros``, ``placement``
     -
   * - Pads
     - 59 pads in the pad table's order and places: sample bus west, decoder bus east, the
       other signals south; 6 VDD and 6 VSS with at least one of each on every side, and
       8 I/O supply pads
     - 59 pads in the table's order and places: west 16, east 21, south 18, north 4. 6
       VDD and 6 VSS (south 2, east 1, north 2, west 1), 4 IOVDD and 4 IOVSS. The final GDS
       holds 59 bond pads with 59 port labels.
     - ``make check_pads`` (final DEF), ``make check_pad_labels`` (final GDS)
     - The pad list in bond order is read from the GDS labels into
       ``build/handoff/pnie_chip.pads.txt``.
   * - Supply grid
     - Every supply net in one piece and fed from outside
     - VDD, VSS, IOVDD and IOVSS fed and connected, no supply pin or shape cut off (11 of
       11 items)
     - ``grid``
     -
   * - Layers and routing
     - Signals on Metal1 to Metal5, grid on Metal5, TopMetal1 and TopMetal2. No open, short
       or rule violation.
     - 0 of 65,614 signal nets open, no short, no violation. Signals on Metal2 to Metal5
       (4,462,718 um), no signal above Metal5, no supply above TopMetal2.
     - ``routing``, ``make check_floorplan``
     - The router's own checker skips some enclosure rules of the LEF, which the DRC decks
       cover.
   * - Seal ring
     - Present and clean
     - The kit's seal ring, with no marker of the seal rules of the back-end deck or of
       the extra-rule decks
     - ``drc`` and the DRC run with the extra decks
     - No check counts the ring itself. The fill step stops on a layout without one.
   * - Fill and density
     - Metal and active fill within the kit's density rules
     - No marker. Over the chip Activ 41.65%, GatPoly 23.57%, Metal1 to Metal5 37.97% to
       48.76%, TopMetal1 50.90%, TopMetal2 46.62%. The 800 um windows were not measured on
       release 2.0.
     - ``drc`` (density deck)
     - The lowest density in the kit's 800 um windows is a report of ``make
       density_windows``, outside ``make signoff``.
   * - Free row sites
     - Decap in every free gap that takes one, fill cells in the rest
     - 119,637 ``sg13g2_decap_8`` and 14,199 ``sg13g2_decap_4`` in 94.74% of the 943,922
       free sites (4.497 nF), ``sg13g2_fill_2`` and ``_1`` in the other 49,667 sites
     - ``make check_fill``
     - Capacitance from an AC analysis of the kit's cell netlists, typical models.
   * - Antennas
     - No violation, no waiver
     - No net over a rule
     - ``antenna``
     - The inputs of the bond pads and output pad cells are not checked, for want of antenna
       gate area in their LEF. The kit's antenna deck is not run.
   * - DRC
     - Clean with every kit deck, no waiver
     - Front-end, back-end, well and density decks: no counted marker (591 rules). With
       the six extra-rule decks added: no counted marker (863 rules, 2,978 s). Both runs
       noted the same 779 Pad.fR markers.
     - ``drc``, and the DRC run with the extra decks (``make signoff``)
     - Markers inside kit cells (Pad.fR, where the kit's bond pad meets its own I/O cell)
       are noted, not counted. Macros and pad cells are not checked inside.
   * - LVS of the GDS
     - Every pin and port on its net, no waiver
     - 27 of 27 items. 233,778 instances, 66,768 nets and 43 ports compared, no open,
       short or port fault.
     - ``lvs``
     - Extracted from the GDS against the layout database. Macros and pad cells are
       compared at their edges.
   * - Device-level LVS with the kit's deck
     - The kit's LVS deck reports a match on the handed-off GDS against the hand-off CDL
     - **Not met.** Not run on release 2.0's GDS. On release 1.4's GDS, through the held
       LVS copy with the router's vias, pad ring, bond pads and fill cells flattened into
       the top, the deck matched every standard and decap cell but skipped ``pnie_chip``:
       each SRAM macro fails inside, as it does alone in deep mode. With the macros left out
       the top failed only on the kit's pad cells, whose poly resistors the deck does not
       extract. Release 2.0 places the same kit cells. Open in ``signoff/pending``.
     - ``make kit_lvs``, ``make kit_lvs_top`` and ``make kit_lvs_cells``, outside ``make
       signoff`` (runs 27 and 28, release 1.4)
     - The copy's check and the LVS script fail on their wrong inputs, and the supply-pad
       and signal opens fail the top's own comparison with their nets named (``make
       kit_lvs_selftest`` and ``make kit_lvs_opens``, runs 25 and 29). The open of a
       macro's supply is not seen, as that comparison leaves the macros out, a listed miss.
   * - Hand-off LVS netlist
     - The hand-off CDL and Verilog equal the netlist that passed sign-off
     - Equal to the final DEF: 233,778 instances with their masters, 43 ports and every
       net's pins, in the Verilog and in the CDL
     - ``make check_lvs_netlist``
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
     - VDD 0.174% (2.09 mV), VSS 0.135% (1.62 mV) at 35.60 mW
     - ``ir``, ``power``
     - IOVDD and IOVSS not analysed. The pads' own current is left out.
   * - Idle power
     - Standard cells at most 15% of full load (configured, clocks running, no valid
       samples)
     - 4.7% (1.134 of 24.370 mW)
     - ``make check_idle_power``
     - Testbench idle and workload runs on the final netlist, extracted parasitics,
       typical corner. Activity without cell delays, so glitch power is left out.
   * - Electromigration
     - At 1.25 times the workload's current, no grid or signal wire or via above the
       process specification's DC limit (per cut for the cut layers, 105 C). The check
       fails on a narrowed strap and on a one-cut via stack.
     - Worst 0.044 (grid, Metal5 at the clock root), 0.029 a cut (Via1 under the clock
       root), 0.024 (macro supply vias), 0.020 (ring joints at the pads), 0.072 (signal
       nets, a clock net). Failing inputs: the narrowed strap fails at 2.079 and the
       one-cut stack at 1.039, at the places changed, and an empty folder is refused.
     - ``make em_report``, ``make em_selftest``
     - DC current only, with the cell currents of the typical corner.
   * - I/O supplies and decoder bus
     - At a stated package, the skew at the pins between ``dec_clk`` and each data pin
       within the 8.5 ns setup and 0 ns hold budgets at the slow, typical and fast corners,
       with the bounce, droop and quiet-pin noise reported
     - Not run on release 2.0's layout. On release 1.4's, with the same pad ring, I/O cells
       and decoder bus pads, at 5 nH and 0.2 Ohm a pin: hold +0.164 ns (fast, ``dec_csi[0]``
       falling alone), +0.188 ns for the worst other pin, setup +3.052 ns (slow); IOVSS
       bounce up to 0.96 V, quiet low output 0.42 V against 0.8 V.
     - ``make io_noise``, ``make io_noise_victims``, ``make io_noise_selftest``, outside
       ``make signoff`` (runs 23 and 30, release 1.4)
     - The package requirement of at most 5 nH a pin is in the integration notes.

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
     - Every unit clock gate closed in the windows of 11 runs, on the RTL and the final
       netlist
     - ``make check_clock_gates``
     - Outside the sign-off runs, whose bench may not bind into the design.
   * - Spare cells
     - Groups of gates with two scan flops, inputs tied off. Gates and flops, without the
       tie cells, at least 1.5% of the instances. Every standard cell within 150 um along x
       plus y of a group that has free gates.
     - 115 groups, 920 gates and 230 scan flops free, 1.74% of 66,209 instances. No free
       input untied, every group with free gates, farthest cell 148.7 um.
     - ``make check_spares``
     - Each group holds eight gates (two ``nand2``, two ``nor2``, three ``inv_1`` and one
       ``mux2``) and two scan flops, with its one tie cell named apart. The check fails on a short
       group, an untied input, a misnamed tie cell, a thin share, a spent group and an
       unlisted rewired spare (``make check_selftest``, outside ``make signoff``).
   * - Scan chains
     - Eight chains balanced within one flop, every flop ``sg13g2_sdfrbpq_1``, no chain
       ending on a synchronizer's first stage
     - 8 chains, two of 1,159 and six of 1,158 flops, 9,266 in all, with 50 lock-up
       latches
     - ``make check_floorplan`` (placed layout), ``make check_scan_shift`` (final netlist)
     - The scan flops of the spare groups are on no chain.
   * - Scan shift
     - Shift through every chain at 25 MHz
     - Every chain shifts exactly, and a cut in chain 4 is caught
     - ``make check_scan_shift``
     -
   * - Scan test hand-off
     - Scan chains and a load, capture and unload protocol with the pin states of
       ``test_mode``, ``scan_en`` and ``rst_n``, its sequence simulated on the final netlist
       with every unloaded bit against its flop's D at the capture edge
     - ``pnie_chip.scan_chains`` and ``pnie_chip.stil`` in the hand-off. 36,633 bits
       compared in 4 patterns, none wrong, 496 flops behind the SRAMs masked. The
       selftest's four wrong inputs fail.
     - ``make check_scan_capture``, ``make check_scan_capture_selftest``
     - No ATPG tool is installed, so there are no patterns and no fault coverage.
   * - Memory BIST on the final netlist
     - Passes in simulation
     - Passes (589,837 cycles), and ``bist`` passes from all four starts
     - ``make check_bist_netlist``, ``gatesim`` (``bist`` from four starts)
     - With the kit's behavioural SRAM models.
