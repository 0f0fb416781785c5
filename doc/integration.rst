Integration notes
=================

PNIE is delivered as one flat chip, ``pnie_chip``, in IHP SG13G2 with the kit's I/O cells,
bond pads of 70 x 70 um and a seal ring. The die is 2,908 um square. This document gives
what the package, the board and the system need from the chip.

Hand-off views
--------------

``make handoff`` writes every view into ``build/handoff/``: the final GDS (sealed and
filled), the LEF abstract, a Liberty timing model for each of the three corners, the routed
netlist (also the LVS netlist), the extracted SPEF for each corner and the two SDC files of
``constraints/``. ``make check_pads`` writes the pad list in bond order with each bond pad's
centre. The chip's own figures are in the README and in ``runs/``.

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
       ``spi_miso``, ``irq``, VDD, VSS (x = 689 to 2,219)
   * - East (x = 2,803)
     - IOVDD, ``dec_csi[0]``, ``dec_csi[1]``, ``dec_data[0]`` to ``[2]``, IOVSS,
       ``dec_data[3]``, ``dec_data[4]``, VSS, ``dec_clk``, VDD, ``dec_valid``, ``dec_sof``,
       IOVDD, ``dec_data[5]`` to ``[7]``, IOVSS, ``dec_data[8]``, ``dec_data[9]``
       (y = 375 to 2,175)
   * - North (y = 2,803)
     - VSS, VDD (x = 2,226 and 2,136), VSS, VDD (x = 772 and 682)
   * - West (x = 105)
     - IOVDD, ``adc_data[9]`` to ``[5]``, VDD, ``adc_valid``, ``adc_clk``, VSS,
       ``adc_data[4]`` to ``[0]``, IOVSS (y = 2,533 to 1,183)

``dec_clk`` sits in the middle of the decoder bus and ``adc_clk`` in the middle of the
sample bus, so that each clock's bond wire is close in length to its data's.

Supplies
--------

The core runs at 1.2 V from six VDD and six VSS pads, at least one of each on every side,
joined by a core ring on TopMetal1 and TopMetal2. The I/O cells run at 3.3 V from four IOVDD
and four IOVSS pads on the west, east and south sides; the north side has none because it has
no signal pads. Every supply pad must be bonded. The static drop at the workload's power was
0.21% on VDD and 0.16% on VSS with every core supply pad fed.

Board
-----

Every output drives 10 pF and is timed for it. The sample bus and ``dec_*`` follow the
interface document's timing, with ``dec_clk`` forwarded beside its data, so the FPGA
captures on ``dec_clk`` with an input delay of at most 8.5 ns before each edge and a hold of
0 ns. ``rst_n``, ``bist_start``, ``test_mode`` and ``scan_en`` are asynchronous to every
clock. ``test_mode`` and ``scan_en`` must be tied low in the application. The interface
document gives the registers and the start-up sequence.

Test
----

With ``test_mode`` and ``scan_en`` high, eight scan chains of 1,279 flip-flops shift from
``adc_data[7:0]`` to ``dec_data[7:0]`` on ``clk`` at up to 25 MHz, with 10 ns input and output
budgets against ``clk`` at its pad. ``rst_n`` then clears every flip-flop directly. Memory BIST
runs from the ``bist_start`` pad or the ``BIST`` register and reports on ``bist_done`` and
``bist_fail``.
