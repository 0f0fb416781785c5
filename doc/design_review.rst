Design review
=============

The plan was reviewed against the requirements before design work, and again later by
reading the plan and the requirements. Each finding below was worked through as a concrete
case. The table gives the case, its severity, the fix or the reason for none, and the test
or run that covers it. Run names are testbench runs (``+test=...``) or flow stages.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - PN420 with three passes. Writing each pass's cleaned header back into the ring makes
       the next pass subtract the body tail twice, so later estimates are no better.
     - serious
     - Received samples stay untouched until the final correction. Each pass writes the
       cleaned header head into the FFT workspace, and the correlator reads it from there.
     - ``multipath`` (output and the final estimate read over SPI against the model)
   * - R2
     - In PN420 the 255-chip m-sequence makes lag 255 equal to lag 0, and the phantom path
       always beats the 24th true path.
     - serious
     - Lag 255 is computed but never selected in PN420.
     - ``lag0`` and the path selector's unit test
   * - R3
     - SPI clock stops between transfers, so a synchronized reset, a late acknowledge or a
       write taken after ``spi_cs_n`` rises are lost or shifted.
     - serious
     - Shift logic reset asynchronously by ``spi_cs_n`` high or ``rst_n`` low. A completed
       write is held with a toggle outside that reset. Read data returns within the dummy
       bits.
     - ``spi_first``, ``resets``
   * - R4
     - The smoothed CIR and the averaged spectrum start from unwritten SRAM, so the first
       averages are unknown and reach ``dec_data`` and ``dec_csi``.
     - serious
     - After a reset, loss of lock, mode change or BIST the first update writes without
       averaging, and no unit reads a word that has not been written since.
     - ``mode``, gate-level runs from random memory contents, four-state reset check
   * - R5
     - ``bist_start`` during a pass raises ``A_BIST_EN`` with ``A_MEN`` high, and a shared
       512-address sequencer reports false failures on the 256-word macros.
     - serious
     - BIST holds the datapath and sample interface in reset, keeps every ``A_MEN`` low two
       cycles before and after ``A_BIST_EN`` changes, and each collar checks only its own
       addresses.
     - ``bist`` on RTL and on the final netlist
   * - R6
     - A datapath reset leaves the sample interface pushing samples into a FIFO whose reader
       is in reset, and frame timing keeps a stale lock.
     - serious
     - The datapath reset holds the sample interface too. A separate sample reset holds only
       the ADC side. Lock is lost by either.
     - ``resets``
   * - R7
     - Row B leaves no room for keep-outs and the corridor has too few tracks if six read
       words cross it.
     - serious
     - Core recomputed from synthesis. Regional pre-select lets at most two words cross.
     - Global route of the first placement with the corridor's congestion map
   * - R8
     - Falling-edge capture uses inverted clocks, so with the test mux ahead of the inverter
       those flops shift on the falling edge.
     - minor
     - Test clock mux after the local inverter. Lock-up latches between trees.
     - Scan shift simulation through every chain
   * - R9
     - A 200 um spare grid leaves cells up to 200 um away along x plus y, and pockets beside
       the macros outside the grid.
     - minor
     - Grid pitch at most 150 um over every area that holds cells.
     - Spare-cell distance script
   * - R10
     - SRAM input hold is larger than the plan first quoted.
     - minor
     - Figures corrected and about 1,200 hold cells counted in the area.
     - Hold at the slow and fast corners after the clock tree

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The body tail that leaks into the next header is rebuilt from received samples,
       which already contain the channel. With paths of gain 1 at lag 0 and 0.5 at lag 100
       the error is only 6 dB below the tail itself, and no pass removes it.
     - serious
     - Closed in release 1.1. The body tail is the received head of the next header less
       its rebuilt header (overlap-add), which holds no channel error.
     - ``model/check_targets.py``, T1: -30.6 dB in the two-path check and -28.3 dB in
       ``multipath`` (-6.5 and -0.6 dB at release 1.0, limit -20 dB). ``check_model.py``
       (``check_body_tail_against_transmitter``)
   * - C2
     - "I on the rising edge" does not say whether the edge launches or captures, so the
       chip could pair Q(n-1) with I(n).
     - serious
     - Launch and capture edge of each half stated for both buses, with waveforms, in the
       interface document.
     - Every testbench run drives and captures the buses as stated
   * - C3
     - The first frame after an acquisition has no spectrum for its weights.
     - serious
     - That frame is sent with the default weight (``AVERAGING[15:12]``) on every carrier.
       The same holds after each event that clears the spectrum.
     - ``pn420``, ``workload``, ``mode`` (first frame after each lock)
   * - C4
     - A one-sample gap in ``adc_valid`` while locked shifts frame timing by one sample and
       turns the first path into a 254-sample echo.
     - serious
     - A gap while locked ends the lock and the chip re-acquires. A frame whose next header
       was complete before the gap is still sent.
     - ``resets`` (one-sample gap while locked)
   * - C5
     - ``rst_n`` released in the middle of an SPI read leaves exactly 24 clocks, which the
       shift logic decodes as a write.
     - serious
     - After ``rst_n`` the shift logic stays in reset until ``spi_cs_n`` has been high.
     - ``spi_first`` (release at every bit of a transfer)
   * - C6
     - Datapath reset and idle gating reach the divider that makes ``dec_clk``, giving a
       short pulse or stopping the forwarded clock.
     - serious
     - Divider on the ungated core clock, reset only by ``rst_n``. ``dec_clk`` never stops
       while ``rst_n`` is high.
     - ``idle``, ``resets``, ``bist`` (``dec_clk`` period checked throughout)

Found during design
-------------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - A path beyond the prefix (lag l > Np) meets body samples, not header chips, in the
       first l - Np positions of the estimate window. Removing the rebuilt body tail leaves
       those positions without the path's chips, so the cyclic correlation gives about
       (Nm - (l - Np)) / Nm of the gain (34% at lag 250 in PN420), and the passes do not
       restore it. In the ``multipath`` case three passes lower the estimate error only
       from 1.40e6 to 1.20e6.
     - serious
     - Closed in release 1.1. The window starts at 164 (PN420) and 255 (PN945), and before
       each PN420 re-estimate positions 164 to 255 hold the header rebuilt from the current
       estimate, so each pass shrinks every path's error by 0.36.
     - ``check_targets.py``, T2: estimate error after the last pass -43.1 dB (``multipath``),
       -24.7 dB (``pn420``), -29.0 dB (``workload``), lag 250 within 1.6%. The testbench
       compares every pass's path list with the model (``make check_passes``)

Review of revision 1.1
----------------------

Revision 1.1 was reviewed by reading its plan against the requirements, the released
specification and the reference model. The figures are those of ``model/check_targets.py``
on the committed cases, at release 1.0 and at 1.1.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - A reference run whose bodies are zeros puts zeros, not chips, into the 86 window
       positions that the lag-250 path of ``multipath`` reaches, so it shares the late-path
       error. Estimate and residual targets judged against it would pass by construction.
     - serious
     - Estimates are judged against the case's true taps at the estimate's scale, over the
       true and active paths together, with the lag-250 path named. Residual and body head
       are judged against a genie run given the true taps.
     - ``check_targets.py`` T2 to T4 on ``multipath``, ``pn420``, ``workload`` and
       ``echoes``; ``make check_passes`` on the RTL
   * - V2
     - Neither a body tail from received samples nor an inverse of the channel meets an
       absolute body-head target. With exact estimates the ``workload`` head carries the
       interferer of the body and of the next header's head, coherently, 5.1 dB over a 4 dB
       limit. The inverse diverges for a channel that is not minimum phase and has no
       storage.
     - serious
     - The body-head target is stated against the genie run (at most 1 dB above it). The
       inverse is dropped and overlap-add taken.
     - T4: +0.7, +0.3 and +0.2 dB in ``multipath``, ``pn420`` and ``workload``. In
       ``echoes`` +1.2 dB, a listed miss (Known limitations)
   * - V3
     - In PN420 a pre-echo shows at the top of the lag range. Release 1.0 takes it as a late
       path, subtracts a header tail that was never received from the body head and adds a
       body tail, and a restoration would add its chips twice.
     - serious
     - ``ECHO_BOUNDARY`` (default 252): a lag at or above it is a pre-echo, with no tail
       terms and no restoration at the window start. A deeper pre-echo's end positions are
       restored into workspace addresses below 164. Its correction at the body's end stays
       open.
     - T5: the ``preecho`` head error -33.5 dB against the true head (+3.8 dB at 1.0), and
       ``echoes`` -27.6 dB, where a late path at 250 and a pre-echo at 254 meet under the
       default boundary
   * - V4
     - With overlap-add the cleaned head equals the rebuilt header, so the restoration
       factor holds for every active path, not only for the late ones.
     - minor
     - The specification states 0.36 per pass for every path.
     - T2 and the per-pass lists of ``make check_passes``
   * - V5
     - A third cancellation lane adds about 4,500 cells against about 2,000 free on the
       frozen die.
     - minor
     - ``CANCEL_LANES`` stays 2. The restoration sweep fits the schedule.
     - Latency measured by the testbench (``workload``, ``pn420``)
   * - V6
     - A window start of 165 puts the next body's first sample into the ``preecho`` window
       and moves its lock power by about 0.8%, the margin to the lock threshold.
     - minor
     - The PN420 window starts at 164.
     - ``preecho`` (lock power against ``LOCK_THRESHOLD``, checked by ``gen_cases.py``)

Review of revision 1.2
----------------------

Revision 1.2, the outline at 52% for the release 1.1 design, was reviewed by reading its
plan against the requirements, the released specification, the flow's floorplan scripts and
release 1.1's run record. Run 13 is the first layout on the new outline (3a24d12), run 14
the release run (run record Revision 1.2).

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - The flow places every bond pad 105 um from the die's edge, so on the 2,817 um die
       the east and north pads stand at 2,712 instead of 2,803 um and the south and west
       pads shift along their sides. The pad table that ``check_pad_labels`` reads held the
       2,908 um die's coordinates, so the check would fail and the package would get the
       old bonding diagram.
     - serious
     - The pad table in the integration notes, the check's wrong-input fixture, the
       checklist and the README follow the new die in the commit that freezes it
       (3a24d12); the specification states that release 1.2 has a new bonding diagram.
     - ``make check_pad_labels`` on the 1.2 GDS: failed on 33 pads against the old table
       (run 13's layout), passes with the new one (runs 13 and 14)
   * - O2
     - At the old north share of 0.42 the new outline gives L_N 467 um and the corridor
       465.9 um, below the routing margin that cleared the one overflow of run 3 at the
       corridor corner of FB2.
     - serious
     - North share 0.455 (L_N 505 um, L_S 606 um). The first placements still ended their
       repaired global route one track over, beside FB2 in the corridor and then at the
       FB3 and FB2 corners, each time with free physical tracks and a clean detailed
       route. The corridor is now held at 70% density while the cells are spread, and the
       route stage holds back 0.15 of Metal2 and 0.2 of Metal3 (0.2 and 0.25 before).
     - ``make region_report`` and the route stage's overflow gate (runs 13 and 14): no
       overflow, and the FB2 corner's use beside release 1.1's in the run record
   * - O3
     - The plan's outline skipped the row-grid rounding (a die of about 2,815 um), and the
       flow overrode the derived outline with the frozen one before printing it.
     - minor
     - The floorplan prints the derived outline before the override (e1f3798); the plan
       and the flow's settings carry the grid-rounded 2,054.88 x 2,056.32 um core and
       2,817 um die.
     - The floorplan log of runs 13 and 14: derived die 2817 um (7935489 um2)
