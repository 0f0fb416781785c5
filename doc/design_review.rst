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
     - Open. The model and the chip both take the received body tail, so the testbench
       cannot show the error. An estimate of the transmitted tail needs its own cycles and
       storage in the schedule.
     - Listed as open in the specification. ``model/check_model.py``
       (``check_body_tail_against_transmitter``) shows the error against a transmitter and
       channel model and fails.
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
     - Open. A pass would have to add the rebuilt header chips back into those positions
       before it estimates again. The model shares the approximation.
     - Listed as open in the specification
