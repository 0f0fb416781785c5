PNIE interface
==============

PNIE has 39 signal pads, a 16-bit SPI register file and three memory users that can meet on
one resource. This document gives what is seen at the ports and registers, with the outcome
wherever two requests meet. Clock periods and port budgets are those of the specification's
timing targets. It describes release 2.0.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 10 64

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     - own
     - Core clock, 117 MHz (8.547 ns).
   * - ``rst_n``
     - in
     - async
     - Chip reset, active low. Asserted asynchronously, released through a synchronizer.
   * - ``adc_clk``
     - in
     - own
     - Sample clock from the ADC, 7.56 MHz (132.275 ns).
   * - ``adc_valid``
     - in
     - ``adc_clk``
     - Sample present. Low in any ``adc_clk`` period means no sample (a gap).
   * - ``adc_data[9:0]``
     - in
     - ``adc_clk``
     - I on the rising-edge half, Q on the falling-edge half, two's complement. Scan in on
       bits 7 to 0 in scan mode.
   * - ``dec_clk``
     - out
     - ``clk_div4``
     - Forwarded decoder clock, 29.25 MHz, ``clk`` divided by 4. Runs whenever ``clk``
       runs and ``rst_n`` is high.
   * - ``dec_valid``
     - out
     - ``dec_clk``
     - Body sample present. Same value in both halves of a ``dec_clk`` period.
   * - ``dec_sof``
     - out
     - ``dec_clk``
     - First sample of a body. Same value in both halves.
   * - ``dec_data[9:0]``
     - out
     - ``dec_clk``
     - I, then Q of one body sample. Scan out on bits 7 to 0 in scan mode.
   * - ``dec_csi[1:0]``
     - out
     - ``dec_clk``
     - Weight bits 3:2 with I, then bits 1:0 with Q.
   * - ``spi_sclk``
     - in
     - own
     - SPI clock, up to 20 MHz, runs only during a transfer.
   * - ``spi_cs_n``
     - in
     - async
     - SPI select, active low. High holds the SPI shift logic in reset.
   * - ``spi_mosi``
     - in
     - ``spi_sclk``
     - Sampled on rising ``spi_sclk``.
   * - ``spi_miso``
     - out
     - ``spi_sclk``
     - Changes just after rising ``spi_sclk``. Low outside read data bits.
   * - ``irq``
     - out
     - async
     - OR of the enabled interrupt status bits. A level.
   * - ``bist_start``
     - in
     - async
     - Memory BIST start on a rising edge. Held at least 100 ns.
   * - ``bist_done``
     - out
     - async
     - BIST finished. A level, cleared by the next start or by ``rst_n``.
   * - ``bist_fail``
     - out
     - async
     - BIST found a fault. Valid while ``bist_done`` is high.
   * - ``test_mode``
     - in
     - static
     - Scan mode. Every flip-flop is clocked by ``clk`` and every reset comes from ``rst_n``.
   * - ``scan_en``
     - in
     - static
     - Scan shift enable in scan mode, low for the capture edge of a scan test. Must be
       low in functional mode. It may change from a ``clk`` edge to 10 ns after it, the
       capture edge included.

Sample bus
----------

The ADC launches I(n) and ``adc_valid`` with the rising edge of ``adc_clk`` and Q(n) with the
following falling edge. Each is valid from at most 26 ns after its edge until the next edge.
The chip captures I(n) and ``adc_valid`` on the falling edge and Q(n) on the next rising
edge, and that rising edge completes sample n. Q(n) and I(n) are therefore always taken from
the same ``adc_clk`` period, starting with its rising edge::

   adc_clk    __/‾‾‾‾‾‾\______/‾‾‾‾‾‾\______
   adc_data   ==X= I(n) =X= Q(n) =X=I(n+1)=X
   adc_valid  ==X==== 1 (n) ======X== (n+1)
   captured        ^I(n)     ^Q(n): sample n complete

A period with ``adc_valid`` low carries no sample and is a gap. The first sample after a gap
or after a reset of the sample interface is marked. After ``rst_n``, a datapath reset, a
sample reset or BIST, the sample interface takes samples from the ``adc_clk`` period that
begins at the second rising edge of ``adc_clk`` after the core releases it, and discards a
sample of an earlier period. Where ``adc_clk`` is stopped at the release, these are its
first two rising edges after it starts again. The release is asynchronous to ``adc_clk``,
so a rising edge that comes within a flip-flop's recovery time of it may not count, and the
first sample taken is then one period later. A gap while the chip is locked ends the
lock within about one sample period of the first period with ``adc_valid`` low, whether or
not samples follow (see Acquisition and lock below).

Gaps are found on ``adc_clk`` edges, so a sample clock that stops altogether is not seen as
a gap. Lock persists, and frame timing resumes with the next sample when the clock starts
again, as though no sample had been missed. Where the ADC can stop its clock, the host sets
and clears the sample reset (``CONTROL[2]``) before samples resume, which ends the lock and
makes the chip acquire again.

Decoder bus
-----------

``dec_clk`` is the core clock divided by four. The chip shows I(n), weight bits 3:2,
``dec_valid`` and ``dec_sof`` while ``dec_clk`` is low and the FPGA captures them at the
rising edge. It shows Q(n), weight bits 1:0 and the same ``dec_valid`` and ``dec_sof`` while
``dec_clk`` is high, and the FPGA captures them at the falling edge. One rising edge and the
falling edge after it carry one sample::

   dec_clk    ____/‾‾‾‾‾‾‾\_______/‾‾‾‾‾‾‾\___
   dec_data   =X== I(n) ==X== Q(n) ==X=I(n+1)=
   dec_csi    =X== w[3:2] X== w[1:0] X========
   dec_valid  =X======= 1 for sample n =====X=
   FPGA           ^I(n)        ^Q(n)

Data change only at ``dec_clk`` edges and are stable for the whole half period before the
capturing edge, less the output budget of 8.5 ns. A body leaves as 3,780 consecutive
samples, one per ``dec_clk`` period, with ``dec_sof`` high on sample 0 and ``dec_valid`` high
on all. Sample n carries the weight of carrier n. Between bodies ``dec_valid`` and
``dec_sof`` are low and ``dec_data`` and ``dec_csi`` are 0. ``dec_clk`` keeps running
through idle, the datapath reset, the sample reset and BIST.

A datapath reset or a BIST start stops the bus only between two samples. It takes effect at
the core clock edge that makes ``dec_clk`` fall, which ends a period, so the sample in flight
is completed and the next period carries zeros with ``dec_valid`` and ``dec_sof`` low. The
zeros reach the pins after that edge within the output budget, as any other change of the
bus does. The bus stays at its idle value until the chip has acquired again and sends its
next body.

SPI
---

The SPI port is a mode 0 slave, most significant bit first. A transfer is a read/write bit
(1 for read), a 7-bit address and, on a write, 16 data bits. A read has eight dummy bits
between the address and the 16 data bits. The chip samples MOSI on each rising edge of
``spi_sclk`` and changes MISO just after the rising edge, so the host samples MISO on the
next rising edge and each direction has a full clock period. On a read, data bit 15 is
launched after rising edge 16 and sampled by the host at rising edge 17.

A write takes effect once its 24th bit has been sampled. ``spi_cs_n`` may rise at any time
after the 24th rising edge, and the write is not lost. A transfer cut short by ``spi_cs_n``
changes nothing. ``spi_cs_n`` must be high for at least 100 ns between transfers, and must
fall at least 8.5 ns before the first rising edge of ``spi_sclk``. The shift logic is
released up to 8.5 ns after the falling edge, so a shorter lead can lose the read/write bit.
Address bit 6, which is always 0, then takes its place, and a read becomes a write of its
dummy bits.

Registers
---------

All registers are 16 bits. Unlisted addresses read 0 and ignore writes. Reserved bits read 0.

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 10 56

   * - Addr
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - R
     - 0x5049
     - Chip identifier.
   * - 0x01
     - ``CONTROL``
     - RW
     - 0x0000
     - [0] header mode (0 PN420, 1 PN945). [1] datapath reset. [2] sample reset.
   * - 0x02
     - ``PASSES``
     - RW
     - 0x0023
     - [1:0] cancellation passes in PN420. [5:4] passes in PN945.
   * - 0x03
     - ``PN_INV``
     - RW
     - 0x8000
     - Reads back what was written and has no effect, because the body tail is rebuilt
       from the next header's samples.
   * - 0x04
     - ``ACQ_THRESHOLD``
     - RW
     - 0x0040
     - Acquisition peak threshold.
   * - 0x05
     - ``LOCK_THRESHOLD``
     - RW
     - 0x0100
     - Per-frame lock check threshold.
   * - 0x06
     - ``PATH_THRESHOLD``
     - RW
     - 0x0004
     - A selected path is active at or above this magnitude.
   * - 0x07
     - ``AVERAGING``
     - RW
     - 0x8422
     - [1:0] CIR smoothing shift. [5:4] spectrum averaging shift. [11:8] CSI shift.
       [15:12] default weight.
   * - 0x08
     - ``IRQ_ENABLE``
     - RW
     - 0x0000
     - [0] frame sent. [1] lock acquired. [2] lock lost. [3] BIST done. A frame is sent
       when the last sample of its body leaves, so a body cut by a reset is not counted.
   * - 0x09
     - ``IRQ_STATUS``
     - R/W1C
     - 0x0000
     - Event bits as in ``IRQ_ENABLE``. Writing 1 clears a bit.
   * - 0x0A
     - ``STATUS``
     - R
     - 0x0002
     - [0] locked. [1] acquiring, 1 whenever the datapath runs and the chip is not locked,
       with or without samples. [2] spectrum valid. [3] BIST running. [4] BIST done.
       [5] BIST fail. [6] header mode in use, 0 while the datapath reset or BIST holds the
       datapath.
   * - 0x0B
     - ``FRAMES_OUT``
     - R
     - 0x0000
     - Frames sent, wraps at 2^16. A frame is sent when the last sample of its body
       leaves, so a body cut by a reset is not counted. Cleared by ``rst_n``, the datapath
       reset and BIST.
   * - 0x0C
     - ``FRAMES_LOST``
     - R
     - 0x0000
     - Frames lost, wraps at 2^16, counted at the event that loses them. Cleared like
       ``FRAMES_OUT``.
   * - 0x0D
     - ``BIST``
     - W
     - n/a
     - [0] writing 1 starts memory BIST. Reads 0.
   * - 0x0E
     - ``SPECTRUM_ADDR``
     - RW
     - 0x0000
     - [7:0] spectrum bin for ``SPECTRUM_DATA``.
   * - 0x0F
     - ``SPECTRUM_DATA``
     - R
     - n/a
     - Averaged interference power of the bin. 0 while the spectrum is not valid.
   * - 0x10
     - ``CIR_ADDR``
     - RW
     - 0x0000
     - [7:0] lag for ``CIR_I`` and ``CIR_Q``.
   * - 0x11
     - ``CIR_I``
     - R
     - n/a
     - In-phase part of the current estimate at the lag. Reading it also latches ``CIR_Q``.
       Undefined from a datapath reset or BIST until the next final estimate.
   * - 0x12
     - ``CIR_Q``
     - R
     - n/a
     - Quadrature part latched by the last ``CIR_I`` read. Undefined from a datapath reset
       or BIST until the next final estimate.
   * - 0x13
     - ``LAST_FRAME``
     - R
     - 0x0000
     - [1:0] passes run on the last frame sent. [15:8] active paths of its final estimate.
       Cleared like ``FRAMES_OUT``.
   * - 0x14
     - ``ECHO_BOUNDARY``
     - RW
     - 0x00FC
     - [7:0] lowest PN420 lag taken as a pre-echo of delay lag - 255. Values below 165 act
       as 165, and 255 takes no lag as a pre-echo. PN945 ignores it.

Changing the header mode while acquiring or locked ends the lock. The frame being sent is
finished, work on other frames is dropped, and acquisition starts again in the new mode.

``PASSES`` and ``ECHO_BOUNDARY`` are taken when a frame's processing starts and hold for all
of its passes. The other fields are not latched. Each unit uses the value that stands when
it reads the field, so a write takes effect at the next read:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Field
     - Read
   * - ``ACQ_THRESHOLD``
     - At the end of each searched span
   * - ``LOCK_THRESHOLD``
     - At the end of each frame's first estimate, for its lock check
   * - ``PATH_THRESHOLD``
     - By every estimate, as each path enters the list
   * - ``AVERAGING[1:0]``
     - By every estimate, for the CIR smoothing
   * - ``AVERAGING[5:4]``
     - By every spectrum update, after a body has left
   * - ``AVERAGING[11:8]``, ``AVERAGING[15:12]``
     - For each carrier's weight, as the body leaves

A write of ``AVERAGING`` during a body therefore changes the weights of the carriers that
follow it in that body, and a write of ``LOCK_THRESHOLD`` applies to the next lock check,
whichever frame it belongs to. Values written while the datapath reset is held apply to
every frame after its release.

Acquisition and lock
--------------------

After any event that ends the lock, the chip searches Nf = 4,200 (PN420) or 4,725 (PN945)
sample positions from the next sample S for the start of the header's m-sequence,
correlating L = 128 (PN420) or 256 (PN945) chips at each position, so a search covers the
Nf + L samples from S. The strongest position locks the frame timing if it reaches
``ACQ_THRESHOLD``. Otherwise the search starts again at S + Nf + L. The first frame
processed is the first whose header begins after the Nf + L samples. Each later frame is
processed once its next header has arrived, and is lost if its first estimate falls below
``LOCK_THRESHOLD``. Lock then ends too. The chip does not track timing drift. Lock ends on
a gap in ``adc_valid``, a sample reset, a datapath reset, a mode change, a BIST run or a
failed lock check.

``IRQ_STATUS`` bit 1 is set on each lock. Bit 2 is set by each of the events above that
finds the chip locked, and by none of them while it is acquiring. A datapath reset or a BIST
start sets bit 2 when it is requested, up to four core cycles before ``STATUS[0]`` falls,
because the reset waits for the ``dec_clk`` edge.

A gap ends the lock within about one sample period of the first period with ``adc_valid``
low. ``STATUS[0]`` falls, ``IRQ_STATUS`` bit 2 and ``irq`` (if enabled) rise, and every frame
whose header had started but whose next header had not fully arrived is counted in
``FRAMES_LOST``. A frame whose next header had fully arrived before the gap or a sample reset
is still processed and sent. It keeps the CIR smoothing and the spectrum of its own lock,
and ``STATUS[2]`` falls once its work has ended, so the next lock starts a new spectrum.

The first frame after every acquisition is sent with the default weight on every carrier,
because no spectrum has been averaged yet. Later frames use the spectrum averaged up to their
own header.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - SPI write and the datapath on one register
     - The register file lives in the core clock domain and takes one access per cycle. A
       status bit set by an event in the same cycle as an SPI write of 1 to clear it stays
       set. Counters never lose an increment to a read.
   * - SPI read of a counter or status
     - The value is taken in one core cycle, about 30 ns after the rising ``spi_sclk``
       edge that samples the last address bit, bit 8 of the transfer. It is consistent
       across all 16 bits.
   * - Sample writes and datapath access to the frame buffers
     - Every sample word is written within 8 core cycles of its arrival. Reads are never
       delayed. A read of a word issued at least 8 cycles after that word's write request
       returns the new data. The processing schedule never reads a word that is being
       written.
   * - Frame-buffer read port
     - Exactly one unit owns it in any cycle, selected by the frame schedule: correlator,
       cancellation array or output formatter. They never overlap, because output of frame k
       ends before processing of frame k+1 starts.
   * - Spectrum reads against its update
     - The memory takes one access per cycle, with priority SPI, then output, then residual
       unit. The output reads the spectrum only while a frame is sent, and the update of
       frame k happens after frame k's output has ended, so a frame's weights never mix
       two spectra. An SPI read of a bin that is being updated returns the value before or
       after its update. The order is free.
   * - CIR reads against estimation
     - SPI reads take priority over the path selector, which waits one cycle. A read during
       a frame's estimation returns the previous or the new estimate of the lag.
   * - BIST against the datapath
     - A BIST start holds the sample interface and the datapath in reset, from the core edge
       that makes ``dec_clk`` fall, and keeps every memory enable low for at least two
       cycles before it hands the memories to BIST. A frame being processed or sent is
       dropped, with ``dec_valid`` low from the next ``dec_clk`` period. At the end the chip
       re-acquires. SPI stays available during BIST. A start during BIST is ignored.
   * - SPI access during any reset
     - While ``rst_n`` is low the SPI shift logic is in reset. After ``rst_n`` rises, it
       stays in reset until ``spi_cs_n`` has been high, so a transfer that was under way
       when ``rst_n`` rose is ignored to its end. The datapath and sample resets leave SPI
       untouched.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 18 34 48

   * - Reset
     - What it clears
     - What the other domains see
   * - ``rst_n``
     - Everything, registers to their reset values.
     - ``dec_clk`` stops while ``rst_n`` is low and restarts with its first full period.
       Outputs are low. The first SPI transfer may start 100 ns after ``rst_n`` rises.
   * - Datapath reset (``CONTROL[1]``)
     - Frame buffers' contents become unused, sequencer, all processing units, both sides
       of the sample interface, ``FRAMES_OUT``, ``FRAMES_LOST`` and ``LAST_FRAME``. Samples
       arriving during it are discarded.
     - Asserted at the first core edge that makes ``dec_clk`` fall after ``CONTROL[1]`` is
       written, one to four core cycles after the write, and the sample interface is held
       from one core cycle later. The ``dec_clk`` period in flight completes, ``dec_valid``
       falls at the next period and that period carries zeros. ``dec_clk`` runs on. The
       other registers and SPI are untouched. Lock ends, with ``IRQ_STATUS`` bit 2 set if the chip was locked. Writing
       0 releases it at the next such edge, and the chip acquires from the first sample
       the sample interface then takes (see Sample bus).
   * - Sample reset (``CONTROL[2]``)
     - ADC capture and the sample FIFO.
     - The core sees no samples and loses lock. A frame already complete is still sent.
       The first sample taken after release (see Sample bus) is marked as after a gap.
   * - SPI reset (``spi_cs_n`` high)
     - The SPI shift register and bit counter.
     - A completed write is held outside it and is never lost. Nothing else is affected.
   * - BIST
     - As the datapath reset, for the length of the run (about 5,200 core cycles).
     - The hold starts and ends at core edges that make ``dec_clk`` fall, as for the
       datapath reset, and every memory enable is low for at least two core cycles before
       BIST takes the macros. Lock ends, with ``IRQ_STATUS`` bit 2 set if the chip was
       locked. ``STATUS[3]`` is high, then ``bist_done`` rises with ``bist_fail``.
