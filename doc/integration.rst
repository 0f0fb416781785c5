Integration notes
=================

PNIE is delivered as one flat chip, ``pnie_chip``, in IHP SG13G2 with the kit's I/O cells,
bond pads of 70 x 70 um and a seal ring. The die is 2,817 um square. This document gives
what the package, the board, the tester and the system need from the chip. It describes
release 2.0, a layout of every mask from synthesis on the frozen outline. The die and the
bond pads are those of releases 1.2 to 1.4, so their bonding diagram holds. Figures from
layout and sign-off come from run 34 (commit ca8605b), the release run of release 2.0 from
an empty build, which signed it off and rebuilt run 33's layout byte for byte, and the
results against every target are in the tape-out checklist.

Hand-off views
--------------

``make handoff`` builds every view of the release into ``build/handoff/``, and ``make
signoff`` builds them beside the sign-off run:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Content
   * - ``pnie_chip.gds``
     - Final layout, sealed and filled, with the kit's cells and macros
   * - ``pnie_chip.lvs.v``, ``pnie_chip.cdl``
     - LVS netlists with supplies and every physical cell, and the bond pad's empty
       subcircuit (``bondpad_70x70.cdl``) that the CDL names
   * - ``pnie_chip.lef``
     - Abstract of the chip
   * - ``pnie_chip_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - Timing model of each corner, from a session of that corner alone
   * - ``pnie_chip_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - Extracted parasitics of each corner
   * - ``pnie_chip.v``
     - Routed netlist without the pad ring's physical cells
   * - ``pnie_chip.func.sdc``, ``pnie_chip.scan.sdc``, ``pnie_chip.capture.sdc``
     - Constraints of the three modes
   * - ``pnie_chip.scan_chains``, ``pnie_chip.stil``
     - Scan chains and test protocol (Test)
   * - ``pnie_chip.pads.txt``
     - Pad list in bond order, read from the port labels of the final GDS

The sign-off LVS compares the extracted GDS with the final DEF, which it reads as the
layout's netlist. ``make check_lvs_netlist`` holds both hand-off LVS netlists to that DEF:
every instance with its master, every port, and the grouping of pins into nets, with no cell
left out. ``make check_pad_labels`` writes the pad list from the GDS's port labels, which
stand on Metal5 for signals and on TopMetal2 for supplies, and compares it with the table
below.

Device-level LVS with the kit's own deck is not met (tape-out checklist, ``signoff/pending``),
and it was not run on release 2.0's GDS. ``make kit_lvs`` runs the deck on a held copy of the
hand-off GDS in which the router's vias, the pad ring's cells, the bond pads and the fill
cells are flattened into the top cell, since the deck otherwise does not end (65 minutes and
6 GB on one core, run 28). On release 1.4's GDS every standard and decap cell matched, and the deck skipped the top cell, because each SRAM macro fails inside, as it does
alone. With the macros left out (``make kit_lvs_top``) the top was compared and failed on the
pad cells, whose poly resistors the kit's I/O GDS draws without the deck's PolyRes marker.
Release 2.0 places the same kit cells, and a chip that places them will see the same from
this deck until the kit's views are fixed.

In the LEF, the DEF and the GDS, each signal port is a pin on its bond pad's Metal5 shape
and each supply port a pin on its bond pad's TopMetal2 shape. The kit's bond pad has one
pin with a shape on every metal from Metal2 to TopMetal2, so both are the pad itself.

Pads in bond order
------------------

The order runs counter-clockwise from the south-west corner, with bond-pad centres in um
from the die's lower left corner. The pitch is 90 um.

.. list-table::
   :header-rows: 1

   * - Side
     - Pads, in order
   * - South (y = 105)
     - VDD, VSS, ``bist_fail``, ``bist_done``, ``bist_start``, ``test_mode``, ``scan_en``,
       IOVDD, ``rst_n``, ``clk``, IOVSS, ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``,
       ``spi_miso``, ``irq``, VDD, VSS (x = 644 to 2,174)
   * - East (x = 2,712)
     - IOVDD, ``dec_csi[0]``, ``dec_csi[1]``, ``dec_data[0]`` to ``[2]``, IOVSS,
       ``dec_data[3]``, ``dec_data[4]``, VSS, ``dec_clk``, VDD, ``dec_valid``, ``dec_sof``,
       IOVDD, ``dec_data[5]`` to ``[7]``, IOVSS, ``dec_data[8]``, ``dec_data[9]``
       (y = 375 to 2,175)
   * - North (y = 2,712)
     - VSS, VDD (x = 2,158 and 2,068), VSS, VDD (x = 749 and 659)
   * - West (x = 105)
     - IOVDD, ``adc_data[9]`` to ``[5]``, VDD, ``adc_valid``, ``adc_clk``, VSS,
       ``adc_data[4]`` to ``[0]``, IOVSS (y = 2,442 to 1,092)

``dec_clk`` sits in the middle of the decoder bus and ``adc_clk`` in the middle of the
sample bus, so that each clock's bond wire is close in length to its data's.

Supplies
--------

.. list-table::
   :header-rows: 1

   * - Supply
     - Pads
     - Nominal
     - Timed at
     - Feeds
   * - VDD, VSS
     - 6 and 6, two of each on the south and north sides, one on the east and west
     - 1.2 V
     - 1.08 to 1.32 V
     - Core logic, the nine SRAM macros and the core side of every I/O cell
   * - IOVDD, IOVSS
     - 4 and 4, two of each on the east side, one on the south and west
     - 3.3 V
     - 3.0 to 3.6 V
     - Pad side of every I/O cell: input receivers, output drivers and protection diodes

Every signal pin is an I/O cell of the kit, ``sg13g2_IOPadIn`` for inputs and
``sg13g2_IOPadOut16mA`` for outputs. Each cell takes all four supplies. Its core side works
from VDD and its pad side from IOVDD, with the level shifter inside the cell, so every signal
pin is a 3.3 V pin. The four supplies run as rings through every pad cell, pad filler and
corner cell, and each supply pad joins its bond pad to one of them. The north side has no
I/O supply pad and takes IOVDD and IOVSS through the ring. A core ring on TopMetal1 and
TopMetal2 joins the six VDD and six VSS pads to the core grid. The input cells have no pull
resistor, so every input must be driven or tied on the board.

Every supply pad must be bonded. The static drop of 0.174% on VDD and 0.135% on VSS at the
workload's power holds with every core supply pad fed. The free row sites hold 4.50 nF of
decap cells between VDD and VSS (specification, Power). At the workload the outputs draw
2.7 mA from IOVDD on average, and the I/O rings drop 0.27 mV (0.008%) on IOVDD and 0.24 mV
on IOVSS (run 23, release 1.4, whose pad ring release 2.0 keeps).

I/O supplies and package
~~~~~~~~~~~~~~~~~~~~~~~~

The package must keep every signal and supply pin at or below 5 nH and 0.2 Ohm, which is
typical of a 64-lead wire-bonded package for this die. The board decouples IOVDD at each
supply pin. At that package, with the decoder outputs switching into 10 pF at the fast
corner, IOVDD droops by up to 0.59 V and IOVSS rises by up to 0.96 V (all 15 outputs
falling), and the pins keep these margins at the slow, typical and fast corners, with each of
the 12 data pins in turn as the pin that switches alone or against the others. The figures
come from transient simulation with the kit's I/O cells on release 1.4's layout (runs 23 and
30), which has the pad ring, I/O cells and decoder bus pads of release 2.0. The simulation
was not run on release 2.0's layout.

.. list-table::
   :header-rows: 1

   * - Item
     - At 5 nH and 0.2 Ohm a pin
   * - Quiet low output (FPGA's VIL 0.8 V)
     - at most 0.42 V
   * - Quiet high output (FPGA's VIH 2.0 V)
     - at least 3.29 V at the fast corner, 3.14 V at the typical one, 2.94 V at the slow one
   * - Sample-bus inputs
     - 0.45 V left to the input cell's trip point (0.61 V at the pad, fast corner)
   * - Decoder bus hold at the pins
     - +0.164 ns or more (``dec_csi[0]`` at the fast corner; +0.188 ns for the worst other
       pin, ``dec_data[6]``)
   * - Decoder bus setup against 8.5 ns
     - +3.05 ns or more (slow corner; +4.81 ns at the typical one)

A quiet low output reaches 0.64 V at 10 nH, so a package above 5 nH a pin must be simulated
again before it is accepted. The simulation leaves out mutual inductance between bond wires
and the package's capacitance.

At the typical corner the sustained PN945 workload draws 35.60 mW, 9.05 mW of it in the I/O
cells driving their 10 pF loads, and the idle chip (clocks running, no samples) draws
4.77 mW, 3.63 mW of it in the I/O cells. Both come from simulations without cell delays, so
glitch power is not included.

Electromigration margins
------------------------

The core grid and every routed signal net were checked for electromigration at 1.25 times
the current of the sustained PN945 workload, the IR-drop limit's condition, against the DC
limits of the kit's process specification (SG13G2 Process Specification, Maximum Current
Densities), which hold for 11 years at 105 C. The technology LEF gives the cut layers' limits
in an area unit, but the specification states them per cut: 0.4 mA for a Via1 to Via4 cut,
1.4 mA for TopVia1 and 10 mA for TopVia2. Metal1 carries 1 mA per um of width (0.36 mA flat
below 0.36 um), Metal2 to Metal5 2 mA per um (0.6 mA flat below 0.3 um), TopMetal1 15 and
TopMetal2 16 mA per um. The worst ratios of current to limit on release 2.0's layout:

.. list-table::
   :header-rows: 1

   * - Part
     - Worst ratio
     - Where
   * - Grid wires
     - 0.044
     - Metal5 at the clock root, (1416, 1452) um
   * - Rail-to-strap via stacks
     - 0.029 a cut
     - Via1 under the clock root's large buffers
   * - Macro supply vias
     - 0.024
     - TopVia1 over the spectrum macro
   * - Ring joints at the supply pads
     - 0.020
     - TopMetal1 next to the west VSS pad
   * - Signal nets
     - 0.072
     - a 184 fF clock net at 117 MHz, Metal1 of 0.16 um (0.221 on the worst net if
       every net switched at 117 MHz)

The grid therefore carries 22 times the judged current before any wire or via reaches its
limit. The I/O supply rings inside the kit's pad cells, the board loads on the pad cells (up
to 0.97 mA average on ``dec_clk``) and peak or RMS currents are outside this check. ``make
em_report`` gives the figures, and ``make em_selftest`` shows the check failing on a
narrowed strap and on a one-cut via stack.

Power-up and reset
------------------

The kit's I/O library states no power-up order between VDD and IOVDD, and no order has been
simulated for PNIE. Pin levels are defined only once both supplies are within range, so the
board holds ``rst_n`` low until then. The start-up sequence is:

#. Raise VDD and IOVDD with ``rst_n`` low, ``spi_cs_n`` high, ``spi_sclk`` low, and
   ``test_mode`` and ``scan_en`` low.
#. Start ``clk`` and ``adc_clk``. ``rst_n`` clears the chip asynchronously and is released
   through two-stage synchronizers, so ``clk`` must run when ``rst_n`` rises. The testbench
   holds ``rst_n`` low for 1 us with both clocks running, and shorter pulses were not
   simulated.
#. Raise ``rst_n``. The core leaves reset two ``clk`` edges later and ``dec_clk`` restarts
   with a full period. The sample interface follows two rising ``adc_clk`` edges after the
   core has released it, so samples are taken only while ``adc_clk`` runs.
#. Keep ``spi_cs_n`` high for at least 100 ns after ``rst_n`` rises, then write the
   configuration over SPI. Every writable register has a reset value. The header mode
   (``CONTROL[0]``) must match the transmitter, whose headers must be those of
   GB 20600-2006 (specification, Frame format). In PN420, ``ECHO_BOUNDARY`` sets the
   deepest pre-echo the chip expects (three samples by default), and lags from it up to 254
   are not taken as late paths. ``PN_INV`` has no effect.
#. Send samples. Acquisition starts at the next valid sample, and the first frame leaves with
   the default weight on every carrier.

Besides ``rst_n`` there are three partial resets and the hold of a BIST run. The interface
document's Resets section gives what each one clears. What the board sees is:

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - Reset
     - Asserted by
     - Effect at the pins
   * - ``rst_n``
     - pin low
     - Every register returns to its reset value. Outputs are low and ``dec_clk`` stops
       until release. SPI is held in reset until ``spi_cs_n`` has been high after release.
   * - Datapath reset
     - ``CONTROL[1]`` written 1
     - Takes effect at the core edge that makes ``dec_clk`` fall, one to four core cycles
       after the write, so the sample in flight leaves whole. ``dec_valid`` falls at the
       next ``dec_clk`` period, which carries zeros, and ``dec_clk`` runs on. Samples
       arriving meanwhile are discarded, lock is lost and ``FRAMES_OUT``, ``FRAMES_LOST``
       and ``LAST_FRAME`` are cleared. A lock that ends sets ``IRQ_STATUS`` bit 2. The other
       registers and SPI are untouched. Writing 0 releases it, and the chip acquires from
       the first sample the sample interface then takes (interface, Sample bus).
   * - Sample reset
     - ``CONTROL[2]`` written 1
     - No samples reach the core and lock is lost. A frame already complete is still sent.
       Writing 0 releases it, and the first sample taken after release (interface, Sample
       bus) counts as after a gap.
   * - SPI reset
     - ``spi_cs_n`` high
     - The SPI shift register and bit counter only. A completed write is kept.
   * - BIST
     - ``bist_start`` rising or ``BIST[0]`` written 1
     - As the datapath reset for the length of the run, then re-acquisition.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 8 14 12 52

   * - Clock
     - Dir
     - Frequency
     - Period (ns)
     - Use
   * - ``clk``
     - in
     - 117 MHz
     - 8.547
     - Core, SRAMs, BIST and registers. Shift clock at up to 25 MHz in scan mode.
   * - ``adc_clk``
     - in
     - 7.56 MHz
     - 132.275
     - From the ADC. Both edges carry data.
   * - ``spi_sclk``
     - in
     - up to 20 MHz
     - 50.0
     - SPI, running only during a transfer.
   * - ``dec_clk``
     - out
     - 29.25 MHz
     - 34.188
     - ``clk`` divided by four and forwarded beside the decoder data. Runs whenever ``clk``
       runs and ``rst_n`` is high.

The three input clocks are mutually asynchronous. Sign-off took each with a 50% duty cycle,
0.26 ns of setup and 0.05 ns of hold uncertainty, and 5% on-chip variation, so the period
jitter of the board's sources has to fit within that uncertainty. ``adc_clk`` carries data on
both edges, and its budget below assumes the 50% duty cycle.

Pin timing
----------

The budgets below are those of the functional constraints, and sign-off times the chip
against them at every corner. Each is what the board and the device at the other
end may use, measured at the chip's pins against the named clock at its own pin.

.. list-table::
   :header-rows: 1
   :widths: 26 20 54

   * - Pins
     - Reference
     - Budget at the pins
   * - ``adc_data[9:0]``, ``adc_valid``
     - both edges of ``adc_clk``
     - Valid at most 26 ns after the edge that launches the value and held until the next
       edge (input delay 0 to 26 ns of the 66.1 ns half period).
   * - ``dec_data[9:0]``, ``dec_csi[1:0]``, ``dec_valid``, ``dec_sof``
     - both edges of ``dec_clk``
     - Each value is valid at least 8.5 ns before its capturing edge, for board skew and
       the FPGA's setup, and changes no earlier than that edge (output delay 0 to 8.5 ns of
       the 17.094 ns half period).
   * - ``spi_mosi``
     - rising ``spi_sclk``
     - Launched by the host from a rising edge, valid at most 20 ns after it and not changed
       before it (input delay 0 to 20 ns). Captured at the next rising edge. A mode 0 host
       that changes MOSI on the falling edge at 20 MHz arrives 25 ns after the rising edge
       plus its board delay, outside this budget. The capture path has 25.170 ns of setup
       slack at the slow corner against the 20 ns budget, but sign-off covers only the
       20 ns budget.
   * - ``spi_miso``
     - rising ``spi_sclk``
     - Launched by the chip from a rising edge and valid 20 ns before the next rising edge,
       for board delay and the host's setup. Held until after the launching edge (output
       delay 0 to 20 ns).
   * - ``rst_n``, ``spi_cs_n``, ``bist_start``
     - none
     - Asynchronous. The paths inside the chip are bounded to 8.5 ns.
   * - ``irq``, ``bist_done``, ``bist_fail``
     - none
     - Levels that the host reads at any time. The paths inside the chip are bounded to
       8.5 ns.

Every output was timed into 10 pF with the delay tables of ``sg13g2_IOPadOut16mA``, which
reach 15 pF. The cell's own Liberty capacitance limit is lower (2.1 pF at the slow corner),
so sign-off holds the load to the delay tables and does not judge the edge rate at the pins.
Every input was timed as driven by the kit's ``sg13g2_buf_4``, and slower board edges were
not analysed.

The decoder bus gives the FPGA no hold time at the pins. Its data change at the earliest
0.194 ns after the ``dec_clk`` edge (fast corner, ``dec_csi[0]``). With the package above
and the bus switching, the earliest change was 0.164 ns after the edge on release 1.4's
layout (``dec_clk`` rising while ``dec_csi[0]`` falls alone, run 23). The board must
therefore match the trace lengths of ``dec_clk`` and its data, and the FPGA must capture
with a hold requirement of at most 0 ns at its pins.

SPI access
----------

The SPI port is a mode 0 slave, most significant bit first, at up to 20 MHz. The interface
document's SPI section gives the bit order of a transfer. The host keeps to these rules:

* ``spi_sclk`` stays low while ``spi_cs_n`` is high.
* A write is 24 clocks (read/write bit 0, 7-bit address, 16 data bits). It takes effect once
  its 24th bit has been sampled, and ``spi_cs_n`` may rise any time after the 24th rising
  edge.
* A read is 32 clocks (read/write bit 1, address, eight dummy bits, 16 data bits). The host
  samples data bit 15 at rising edge 17. The value is taken in one core cycle, about 30 ns
  after the rising edge that samples the last address bit, and is consistent over all 16
  bits.
* A transfer cut short by ``spi_cs_n`` changes nothing.
* ``spi_cs_n`` stays high for at least 100 ns between transfers and after ``rst_n`` rises.
* ``spi_cs_n`` falls at least 8.5 ns before the first rising edge of ``spi_sclk``. The
  shift logic is released up to 8.5 ns after the falling edge, so a shorter lead can lose
  the read/write bit, and a read then becomes a write of its dummy bits. The testbench host
  leads by half a period (25 ns).
* SPI stays available during the datapath reset, the sample reset and BIST.

``spi_miso`` is driven at all times, low outside the read data bits, so it cannot share a
line with another device's MISO without a buffer that the board enables by ``spi_cs_n``.

Sign-off times MOSI as launched from the rising edge, as the chip launches MISO. A host that
shifts MOSI out on the falling edge, as many mode 0 hosts do, puts it at the pin 25 ns or more
after the rising edge at 20 MHz, outside the 20 ns budget, so such a host is not covered by
sign-off at that rate. The testbench host works that way, which shows the function and not the
timing.

Test
----

Scan
~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Pin
     - Use in scan
   * - ``test_mode``
     - 1 for the whole test. Every flip-flop is clocked by ``clk`` and every reset comes
       from ``rst_n``.
   * - ``scan_en``
     - 1 to shift, 0 for the capture edge.
   * - ``clk``
     - Shift clock, at up to 25 MHz (40 ns).
   * - ``rst_n``
     - Clears every flip-flop directly while ``test_mode`` is high.
   * - ``adc_data[7:0]``
     - Scan inputs of chains 0 to 7.
   * - ``dec_data[7:0]``
     - Scan outputs of chains 0 to 7.

Eight chains of 1,158 and 1,159 flip-flops hold all 9,266 flip-flops of the design (final
netlist). The 230 scan flip-flops of the spare groups are on no chain. Every flip-flop
shifts on the rising edge of ``clk``, and no chain inverts its data. The longest chain loads
in 1,159 shift cycles, 46.4 us at 25 MHz. ``make check_scan_shift`` simulates shift through
every chain of the final netlist.

Sign-off times shift in the ``scan`` mode, with ``scan_en`` held at 1, and the capture cycle
in the ``capture`` mode, with ``test_mode`` alone held and ``scan_en`` timed as a tester input
with the same budgets as every other input. In that cycle every test clock mux selects
``clk``, so the paths between the functional domains are timed as paths on one clock, with
no exception. A change of ``scan_en`` at the capture edge would reach the scan-enable pins
nearest its pad before the capture edge reaches their flops, so the layout flow times the
capture mode beside the others, and its hold repair delays the first branches of the
``scan_en`` tree. The tester may therefore change ``scan_en`` from the capture edge on, as
the budgets allow.

The scan constraints time every input but ``clk`` against the rising edge of ``clk`` at its
pin, with an input delay of at most 10 ns and at least 0 ns, and leave the tester 10 ns of
the 40 ns period on every output (output delay 0 to 10 ns), with 10 pF loads. A tester must
therefore change no input before the rising edge of ``clk`` at the pin, and must have the
new value there within 10 ns after it. This covers the scan inputs ``adc_data[7:0]``, which
take new data in every shift cycle. The smallest hold slack of the scan mode at an input,
+0.149 ns from ``bist_start`` to its synchronizer at the fast corner, rests on that minimum
input delay of 0 ns, so scan data that changes ahead of the edge is outside what sign-off
timed.

``adc_clk`` and ``spi_sclk`` are not used in scan mode. After a scan test, ``test_mode`` and
``scan_en`` go low and ``rst_n`` is pulsed before the chip is configured, because shifting
leaves test data in every register.

Scan test hand-off
~~~~~~~~~~~~~~~~~~

Every flip-flop of the core is an ``sg13g2_sdfrbpq_1`` on one of eight scan chains, from
``adc_data[7:0]`` to ``dec_data[7:0]``. With ``test_mode`` high, every test clock mux selects
the ``clk`` pin, every reset bypass takes ``rst_n``, every unit clock gate is open and
``dec_data[7:0]`` show the ends of the chains. The chains shift on the rising edge of
``clk`` while ``scan_en`` is high, and a capture is one rising edge with ``scan_en`` low.
Two files describe this to an ATPG tool. ``scripts/sim/scan_chains.py`` writes both from the
hand-off netlist, and their first lines name that netlist and its SHA-256.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Content
   * - ``pnie_chip.scan_chains``
     - For each chain its scan-in and scan-out pin, its length, its lock-up latches and its
       output polarity, then its flops in shift order from the scan input, with the lock-up
       latches in place. Flops that must be masked in capture are marked ``macro``. The
       file's comment lines give the format.
   * - ``pnie_chip.stil``
     - Test protocol in STIL (IEEE 1450): signals and groups, the chains with their cells,
       the tester cycle, the ``test_setup`` macro and the ``load_unload`` (with ``Shift``)
       and ``capture`` procedures.

.. list-table:: Chains
   :header-rows: 1

   * - Chain
     - Scan in
     - Scan out
     - Flops
     - Lock-up latches
   * - 0 to 7
     - ``adc_data[0]`` to ``[7]``
     - ``dec_data[0]`` to ``[7]``
     - 1,159 (chains 0 and 1), 1,158 (chains 2 to 7)
     - 50 (5, 5, 11, 8, 11, 5, 2 and 3)

No chain inverts its data. A load or unload takes as many shift cycles as the longest chain
holds flops, and a shorter chain drops the first bits of each load. A lock-up latch
(``scan_lockup_<chain>_<n>``, an ``sg13g2_dllrq_1``) stands where a chain passes between
clock-gate branches or muxed clock trees. It is transparent while its launching flop's clock
is low and holds no bit, so an ATPG tool treats it as part of the scan path.

Tester cycle
^^^^^^^^^^^^

Shift and capture use the same 40 ns cycle (25 MHz). ``clk`` rests high between pulses, so
each pulse is 20 ns low and 20 ns high, the waveform that the scan constraints time.

.. list-table::
   :header-rows: 1

   * - Event
     - Time in the cycle
     - Against the rising edge of ``clk``
   * - Every input but ``clk`` changes
     - 0 ns
     - 5 ns after the previous edge (budget 0 to 10 ns)
   * - ``clk`` falls
     - 15 ns
     -
   * - Outputs are strobed
     - 25 ns
     - 10 ns before the edge (budget 10 ns)
   * - ``clk`` rises (shift or capture edge)
     - 35 ns
     -

The capture procedure is one cycle. ``scan_en`` falls 5 ns after the last shift edge and
has 30 ns to reach every scan-enable pin before the capture edge. It rises in the first
cycle of the next ``load_unload``, 5 ns after the capture edge. The capture mode is timed
with ``scan_en`` rising at the capture edge itself, so the 5 ns are margin.

Pin states
^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Pins
     - ``test_setup``
     - ``load_unload``
     - ``capture``
   * - ``test_mode``
     - 1
     - 1
     - 1
   * - ``rst_n``
     - 0, then 1
     - 1
     - 1
   * - ``scan_en``
     - 0
     - 1
     - 0
   * - ``clk``
     - 0, then 1
     - one pulse a cycle
     - one pulse
   * - ``adc_data[7:0]``
     - 0
     - scan data in
     - set by the ATPG tool
   * - ``adc_data[9:8]``, ``adc_valid``, ``spi_mosi``
     - 0
     - 0
     - set by the ATPG tool
   * - ``adc_clk``, ``spi_sclk``, ``bist_start``
     - 0
     - 0
     - 0
   * - ``spi_cs_n``
     - 1
     - 1
     - 1
   * - ``dec_data[7:0]``
     - not strobed
     - scan data out
     - strobed
   * - Every other output
     - not strobed
     - not strobed
     - strobed

``test_setup`` raises ``test_mode`` with ``clk`` low, so no test clock mux makes a rising
edge, then raises ``clk`` to its resting level and releases ``rst_n``. ``rst_n`` held high
keeps the clear of the 2,581 flops that have one inactive through every load, capture and
unload. In test mode ``adc_clk`` and ``spi_sclk`` reach only the unselected inputs of the
test clock muxes, and they are held low to keep the functional trees quiet. ``spi_cs_n`` and
``bist_start`` each reach only the first stage of their synchronizer and are held at their
idle levels, which gives up only the faults on those two pad paths.

Masked flops
^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 36 10 54

   * - Flops
     - Count
     - Treatment in capture
   * - Read registers of the nine SRAM macros (64 for each frame buffer and the CIR
       memory, 32 for the FFT workspace, 16 for the spectrum)
     - 496
     - Masked. Their D is the macro's read data, which depends on its contents. The macros
       are modelled as black boxes with unknown outputs, and these flops are the only ones
       that such an output reaches.
   * - First stages of the 15 synchronizers
     - 15
     - Compared. In test mode each takes a flop on ``clk``, a held pin or a constant.
   * - Flops with an asynchronous clear
     - 2,581
     - Compared. Every clear follows ``rst_n``, which stays high.
   * - Spare-cell flops
     - 230
     - On no chain. Clock and clear are tied low and the outputs are unconnected.

The ten clock-gate latches are forced open by ``test_mode``. The macros themselves are
tested by memory BIST, not by scan.

Protocol simulation
^^^^^^^^^^^^^^^^^^^

``make check_scan_capture`` runs the protocol's sequence on the hand-off netlist in the
simulator, four-state at zero delay with the kit's cell and macro models: ``test_setup``,
four pseudo-random loads, each followed by a capture, and each unload overlapped with the
next load. At every capture edge the testbench samples each chain flop's D input through a
hierarchical reference 0.1 ns before the edge. Every unloaded bit must equal it, and every
flop must hold its loaded bit just before the edge. A flop whose D is unknown at the edge is
listed and not compared, and an unknown at a flop that is not marked ``macro`` fails the run.
No output may be unknown at a capture strobe. ``make check_scan_capture_selftest`` shows
that the check fails on a chain file with two flops swapped, on a chain file with no flop
marked ``macro``, on a capture with ``scan_en`` held high and on a netlist with one flop's
clear taken from another flop.

.. list-table:: Hand-off netlist
   :header-rows: 1

   * - Figure
     - Result
   * - Chain flops compared in 4 patterns
     - 36,633 of 37,064 captures, none wrong, no unknown bit unloaded
   * - Unknown at D
     - 431 captures, all at flops marked ``macro``
   * - Load and outputs
     - No load error, no clear or scan enable wrong at a capture edge, no output unknown at
       a capture strobe

No ATPG tool is installed on these machines, so no test patterns and no fault coverage
exist for PNIE, and no ATPG tool or STIL reader has read the two files. The simulation runs
the sequence that ``pnie_chip.stil`` describes with the same cycle, but from its own
testbench and not by reading the STIL file.

Memory BIST
~~~~~~~~~~~

BIST runs March C- on all nine macros in about 5,200 ``clk`` cycles (44 us at 117 MHz). It
starts on a rising edge of ``bist_start``, held high for at least 100 ns, or when 1 is
written to ``BIST[0]``. ``bist_start`` passes a synchronizer on ``clk``, so ``clk`` must run.
During the run the datapath and the sample interface are held, ``dec_valid`` is low,
``STATUS[3]`` is high, SPI stays available and a further start is ignored. The hold starts
at the core edge that makes ``dec_clk`` fall, and a run that ends a lock sets
``IRQ_STATUS[2]``. At the end the chip acquires again and
``IRQ_STATUS[3]`` is set.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - ``bist_done``
     - ``bist_fail``
     - Meaning
   * - 0
     - not valid
     - No run has ended since ``rst_n`` or the last start.
   * - 1
     - 0
     - Every macro passed.
   * - 1
     - 1
     - At least one macro failed.

``bist_done`` is a level, cleared by the next start or by ``rst_n``. The same results read
as ``STATUS[4]`` and ``STATUS[5]``. ``make check_bist_netlist`` runs BIST in simulation of the
final netlist with the kit's behavioural SRAM models.

Known limitations
-----------------

The chip supports the constant-phase header mode only, and the header mode (PN420 or PN945)
is set over SPI and not detected.

A pre-echo puts the first chips of the next header into the last samples of the body,
which the chip does not remove. In PN420 the interferer's share that the 24 path
estimates take up lowers its bin by about 1 dB against a run given the true channel (1.2 dB
in the ``pn420`` case), and with 24 active paths the estimate error left after the passes
keeps the residual spectrum's floor above the noise. A late path near the end of the lag
range keeps a few percent of estimate error after the passes (3.4% at lag 250 in the
``echoes`` case), which puts the first 256 body samples 1.2 dB further from the channel's
cyclic convolution than a run given the true channel. The specification's Known limitations
section gives the figures.

The chip does not track timing drift. A gap in ``adc_valid`` or a failed lock check ends the
lock, and the chip acquires again. A gap does so within about one sample period of the
first period with ``adc_valid`` low, whether or not samples follow (20 to 21 core cycles
after the ``adc_clk`` edge that begins that period). ``STATUS[0]`` falls,
``IRQ_STATUS[2]`` and ``irq`` (if enabled) rise, and every frame whose header had started
but whose next header was not complete is counted in ``FRAMES_LOST``. A pre-echo stronger
than the main path is taken as the main path. The first frame after every acquisition
carries the default weight on every carrier.

``AVERAGING`` and ``LOCK_THRESHOLD`` are used as they stand and not latched for each frame,
so a write during a body changes the weights of the carriers after it. The host writes them
while the datapath reset is held. A sample clock that stops altogether is not seen as a
gap, so the lock persists. Where the ADC can stop its clock, the host sets and clears the
sample reset before samples resume. The interface document states both as the chip
behaves.

Sign-off items still open on the final GDS are listed in the tape-out checklist.
