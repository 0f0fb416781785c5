PNIE specification
==================

PNIE is a DTMB PN-header interference estimator. It takes baseband I/Q from a tuner's ADC at
7.56 Msps, estimates the channel from each PN420 or PN945 frame header, cancels the
header's tail from the body and the body's tail from the next header, and sends the
cyclically reconstructed 3,780-sample body to an FPGA decoder with a 4-bit weight per
carrier. The decoder applies the weights after its FFT and before its convolutional time
deinterleaver.

The chip is one flat level, ``pnie_chip``, in IHP SG13G2: the 59-pad ring and the core
``pnie_core``, with nine single-port SRAM macros. The core runs at 117 MHz. Nothing is
hardened separately, so there is no partition budget and no timing across levels.

Frame format
------------

A frame is a header of Nh samples followed by a body of 3,780 samples. The header is a
cyclically extended m-sequence: a prefix of Np chips taken from the end of the m-sequence,
the Nm chips of the m-sequence, and a postfix taken from its start.

.. list-table::
   :header-rows: 1

   * - Mode
     - Nh
     - Np
     - Nm
     - Postfix
     - Frame Nf
     - Core cycles per frame
     - Acquisition chips
   * - PN420
     - 420
     - 82
     - 255
     - 83
     - 4,200
     - 65,000
     - 128
   * - PN945
     - 945
     - 217
     - 511
     - 217
     - 4,725
     - 73,125
     - 256

The headers are those of GB 20600-2006, Framing structure for digital television
terrestrial broadcasting, clause Frame header. Header bit h(n) is output n of a binary
recurrence that starts from the initial bits below, and the header is its first Nh outputs.

.. list-table::
   :header-rows: 1

   * - Mode
     - Recurrence
     - Generator polynomial
     - Initial bits h(0) onward
     - Bits h(0) to h(31)
   * - PN420
     - h(n) = h(n-8) xor h(n-6) xor h(n-5) xor h(n-1)
     - 1 + x + x^5 + x^6 + x^8
     - 1 0 1 1 0 0 0 0
     - 10110000 10100101 11101001 11111110
   * - PN945
     - h(n) = h(n-9) xor h(n-8) xor h(n-7) xor h(n-2)
     - 1 + x^2 + x^7 + x^8 + x^9
     - 1 1 1 1 1 0 1 1 1
     - 11111011 10010100 01101101 11111111

A term x^d of the polynomial names the output d steps back, which is stage d of a Fibonacci
register whose stage 1 holds the latest output. The recurrence has period Nm, so
h(n + Nm) = h(n) and the header is the cyclically extended m-sequence b(i) = h(Np + i). The
chip value is c(i) = +1 for b(i) = 0 and -1 for b(i) = 1, on I and Q alike, and header
position m carries c((m - Np) mod Nm). The chip supports the constant-phase header mode, in
which every frame carries this phase-0 header, and the header sample is A c (1 + j) with
amplitude A per component. The header mode is set over SPI and is not detected.

Samples are 10-bit I and Q in two's complement. Each stored sample has a flag bit that marks
the first sample after a gap or a reset of the sample interface.

Numbers
-------

All processing is in integers. Sums are exact, and rounding or saturation happens only
where stated, so the order of the hardware's operations does not change any result. In the
formulas, round_k(x) is (x + 2^(k-1)) >> k with an arithmetic shift, sat_N clamps to the
signed N-bit range, and >> is an arithmetic shift. The reference model implements exactly
these formulas.

Processing of one frame
-----------------------

Frame k is processed once the last sample of the next header H(k+1) is in the frame
buffers. Its body B(k) and H(k+1) stay in the ring until the frame has been sent.
y_B(n) is body sample n and y_H(n) is sample n of H(k+1).

Channel estimate
~~~~~~~~~~~~~~~~

Nm consecutive header samples starting at position s hold a whole cyclic shift of the
m-sequence from a path of lag l exactly when s - l >= 0 and s - l + Nm <= Nh. The
correlator's window therefore starts as late as the header allows the paths it computes,
at s = 164 in PN420 and s = 255 in PN945, and the local sequence's phase is moved by s - Np
so that lags still count from the header start::

   w(i) = sample s + i of H(k+1),            i = 0 .. Nm - 1
   r(l) = sum_i c((i + s - Np - l) mod Nm) w(i),   l = 0 .. 255
   g(l) = sat_16(round_S(r(l))),             S = 4 (PN420), 5 (PN945)

Within the header the result is the channel times 16 A (1 + j), the estimate's scale. In
PN945 every computed lag sees a clean window, and 179 samples remain after it for
pre-echoes. In PN420 lags up to 164 do. A later path puts body samples B(k) into the first
l - 164 window positions, so its first estimate is (255 - (l - 164)) / 255 of its gain, which
the passes restore. The window's last position is 418, so a pre-echo of one sample keeps a
clean window too.

The 16 lanes work on 16 lags at a time, with the window samples broadcast to all of them,
so an estimate is 16 sweeps over the window.

Path selection
~~~~~~~~~~~~~~

Each lag's smoothed estimate is updated from the smoothed estimate of the previous frame::

   s_new(l) = g(l)                                            first frame of a lock
   s_new(l) = s_prev(l) + ((g(l) - s_prev(l)) >> smooth_shift)  otherwise
   m(l)     = s_new_I(l)^2 + s_new_Q(l)^2

The 24 lags of largest m, ties to the lower lag, are kept, with the current estimate g as
their gains. A kept path is active if m >> 12 reaches ``PATH_THRESHOLD``. In PN420 lag 255
equals lag 0 cyclically, so it is computed but never selected. The frame's final estimate
writes s_new and g of every lag into the CIR memory. The lock check takes the largest
(g_I^2 + g_Q^2) >> 12 of the frame's first estimate.

In PN420 the m-sequence repeats every 255 samples, so a pre-echo of delay -d shows at lag
255 - d, where a late path could stand as well. The boundary B = max(``ECHO_BOUNDARY``, 165)
tells them apart: an active lag l >= B is a pre-echo of delay l - 255, and an active lag
below B is a late path. The default of 252 keeps lags up to 251 as late paths and takes
pre-echoes of up to three samples. In PN945 every lag is a late path. Two figures of the
path list are used below::

   Lmax = largest active late lag, 0 if none
   D    = largest 255 - l over the active pre-echoes, 0 if none (always 0 in PN945)

Tail rebuild and passes
~~~~~~~~~~~~~~~~~~~~~~~

Header positions from m, rebuilt from the active paths j with the header extended
cyclically, are::

   R(m) = round_4(sum over j of g_j c((m - l_j - Np) mod Nm))

In PN420 the one formula holds for late paths and pre-echoes alike, because 255 = 0 modulo
Nm. A pre-echo carries no header chips into the body head and no body samples into the
header head, so it has no tail term of its own.

Before each PN420 re-estimate, a pass writes sat_16(R(m)) into the FFT workspace for the
window positions that body samples may have reached, m = 164 to 255 at address m, and, for
D >= 2, the positions m = 420 - D to 418 that a deeper pre-echo fills with samples of
B(k+1), at address m - 255. The re-estimate reads those positions from the workspace and
every other position from the ring. The received samples are not changed by a pass. Each
path's estimate error then shrinks by the rebuilt share of the window, 92 / 255 = 0.36 for
every pass, so the first estimate's 34% error at lag 250 falls to about 1.6% after three
passes. A PN945 pass writes nothing, and its estimate repeats the first. ``PASSES`` sets the
number of passes per mode (3 for PN420 and 2 for PN945 by default).

The final correction rebuilds the body head as the cyclic reconstruction of the body. The
body tail that leaks into H(k+1) is taken as the received head of H(k+1) less its rebuilt
header, TB(n) = y_H(n) - P(n), with P over the late paths of lag at most n and every
pre-echo. That is the overlap-add of cyclic reconstruction. It needs no earlier frame, no
storage and no inverse of the channel, and it is exact but for the noise and interference
of those samples. The header tail TH(n) of H(k) comes from the late paths of lag above n::

   Q(n)   = sum over j of g_j c((n - l_j - Np + Nh [late and l_j > n]) mod Nm)
   out(n) = sat_10(y_B(n) + y_H(n) - round_4(Q(n))),   n < Lmax
   out(n) = y_B(n),                                   n >= Lmax

for n = 0 to 257, the 86 whole words of the body head. TH and P share one rounding. Where
n >= Lmax no body tail reaches the header, so the header's noise is not added. The final
correction also copies the header's last 256 received samples into the workspace for the
residual unit. ``PN_INV`` is no longer used.

Residual spectrum
~~~~~~~~~~~~~~~~~

While frame k is sent, the residual unit takes the header positions that no body sample
reaches, the last 256 of the header (m = Nh - 256 + i, 689 to 944 in PN945, 164 to 419 in
PN420), removes the header rebuilt from every active path and takes the 256-point FFT::

   e(i) = sat_16(y_H(m) - R(m))                       m = Nh - 256 + i
   e(i) = 0      in PN420 where m < Lmax or m >= 420 - D

In PN945 that measures noise and interference alone. In PN420 a late path puts body
samples into the positions below its lag, and a pre-echo into the last D positions. Those
positions are set to zero without a power correction, so the spectrum of a PN420 channel
with a late path at lag 250 averages 170 of 256 samples and reads 1.8 dB low.

The FFT is radix 2, decimation in time, in place on the workspace, with e(i) written at the
bit-reversed address. Each butterfly of stage s (half = 2^s) takes a = X[b+k], x = X[b+k+half]
and the twiddle W(t) = (round(16384 cos(2 pi t/256)), round(-16384 sin(2 pi t/256))) with
t = k 128/half::

   t_I = round_14(x_I W_I' - x_Q W_Q'),  t_Q = round_14(x_I W_Q' + x_Q W_I')
   X[b+k]      = ((a_I + t_I) >> 1, (a_Q + t_Q) >> 1)
   X[b+k+half] = ((a_I - t_I) >> 1, (a_Q - t_Q) >> 1)

where (W_I', W_Q') is W(t). After the frame's last body sample has left, each bin's power
min(65535, E_I^2 + E_Q^2) is averaged into the spectrum, S = S + ((P - S) >> avg_shift), or
written directly for the first frame after an event. The weights of frame k therefore use the
spectrum averaged up to H(k).

Weights and output
~~~~~~~~~~~~~~~~~~

Carrier c of the body's 3,780-point FFT lies at c/3780 cycles per sample, nearest to
header bin b(c) = ((256 c + 1890) div 3780) mod 256. Its weight is::

   w(c) = 15 - min(15, bitlength(S(b(c)) >> csi_shift))

so a clean carrier gets 15 and each doubling of interference power takes one step off. If
no spectrum has been averaged in the frame's lock, every weight is the default weight
``AVERAGING[15:12]``. The body leaves at one sample per ``dec_clk`` period with the weight of
carrier n beside body sample n.

Acquisition and lock
--------------------

Acquisition starts at the next sample S entering the ring after a datapath reset, a gap, a
sample reset, a mode change, the end of BIST or a failed lock check. The correlator runs in
acquisition sweeps of 16 offsets and computes, for every offset o from 0 to Nf - 1::

   ra(o)  = sum_{i < L} c(i) y(S + o + i),     L = 128 (PN420), 256 (PN945)
   mag(o) = (ra_I >> 4)^2 + (ra_Q >> 4)^2

A sweep starts only when its samples are in the ring, so the search follows the incoming
stream. The first offset with the largest magnitude gives the header start
Hs = S + o - Np if mag >> 12 reaches ``ACQ_THRESHOLD``. Otherwise the search starts again
at S + Nf + L. L is shorter than Nm to keep the search at the sample rate. In PN945 the
256 chips are longer than the 217-chip postfix, so a postfix gives at most 217/256 of the
true peak.

An acquisition beat reads three ring positions and every lane adds two of them, so a sweep
of 16 offsets takes 119 cycles in PN420 and 183 in PN945 from start to done, against the
247.6 cycles in which its 16 samples arrive. A search that keeps up with the stream locks
at most 400 cycles after the span's last sample arrives, the time for the sample to reach the
ring, the end of the sweep before the last, the last sweep and the four-cycle decision. A search that starts while a
frame of the ended lock is still processed or sent waits for the frame buffer's read port,
for at most that frame's remaining work (47,100 cycles in PN945 at two passes, see the
Schedule), and then gains about 60 cycles a sweep in PN945 and 125 in PN420 until it is
back with the stream, so a span then ends at most the wait less 18,000 cycles a span late
(about 29,000 cycles for the first span in PN945). The oldest sample it reads is then at most
3,300 samples behind the newest, well inside the 9,216-sample ring.

A search covers the Nf + L samples from S, and the first frame processed is the first whose
header begins after them. Every later frame is processed as its next header completes. A
frame whose first estimate does not reach ``LOCK_THRESHOLD`` is lost and the lock ends.

A frame whose next header was complete before a gap or a sample reset ended its lock is
still processed and sent. It keeps the CIR smoothing and the spectrum of its own lock, and
``STATUS[2]`` falls once its work has ended, so the next lock starts a new spectrum.

Schedule
--------

Frame k becomes ready when the last sample of H(k+1) enters the ring. From then on the
sequencer runs the steps below one after another. The counts are exact clock cycles of the
RTL at ``CANCEL_LANES`` = 2, measured by the unit tests of the sequencer, the cancellation
array and the path bounds, and by the chip testbench.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles, PN420
     - Cycles, PN945
   * - Estimate and path selection, E = 16 Nm + 157 (16 sweeps of Nm cycles, pipeline,
       path selector tail and the 25-cycle scan of the path list for Lmax and D)
     - 4,237
     - 8,333
   * - Last estimate of the frame, which also writes the CIR memory, 16 Nm + 173
     - 4,253
     - 8,349
   * - Pass, C = 24 ceil(N / L) + 11 for the N positions it rebuilds (92, or 92 + D - 1
       for D >= 2) in PN420, and 2 in PN945
     - 1,115 (D <= 1) to 2,195 (D = 90)
     - 2
   * - Final correction, F = 24 ceil(258 / L) + 28
     - 3,124
     - 3,124
   * - Sequencer overhead, 2P + 5 for P passes
     - 11
     - 9

With P passes, ready to output start is P E + E_last + P C + F + 2P + 5. The first frame
after every acquisition reads no s_prev, so its estimates end sooner and its count is
16 + 33 (P + 1) cycles less, for example 7,333 cycles in PN420 with no pass. The testbench
measures the latency at the ports, from the ``adc_clk`` edge that completes the last header
sample to the first ``clk`` edge that shows ``dec_sof``, which adds about 22 cycles for the
sample FIFO and the output registers. At two lanes the testbench measures 23,464 cycles in
PN420 with three passes and 28,175 in PN945 with two on release 2.0's RTL (run 31). The
passes visit all 24 path-list entries for every pair of positions whether a path is active
or not, so the counts depend on the data only through D and on whether the frame is the
first after an acquisition. The deepest pre-echo that the boundary allows (D = 90) adds
3 x 1,080 cycles in PN420, 26,704 in all.

While frame k is sent (3,780 samples at four cycles each, 15,132 cycles with the start
alignment), the residual unit rebuilds the residual and runs its FFT in 7,620 cycles. The
spectrum update follows the last body sample and takes 3,841 cycles. The whole frame is
therefore finished about 42,400 cycles (PN420) or 47,100 cycles (PN945) after it became
ready, well before the next frame becomes ready 65,000 or 73,125 cycles later, so frames
never overlap.

Frame-buffer occupancy
----------------------

The ring holds 9,216 samples. When frame k becomes ready it holds B(k) and H(k+1), 4,200
(PN420) or 4,725 (PN945) samples. Until output starts, new samples arrive at one per 15.48
cycles, 1,516 (PN420) or 1,820 (PN945) of them at two lanes, and nothing leaves. From then on
the body leaves at one sample per four cycles, faster than samples arrive, and each body word
is released as it is sent. The peak is therefore at the output start: 5,716 samples in PN420
and 6,545 in PN945, leaving 2,671 samples (41,300 cycles) of margin in PN945. The received
header H(k+1) is read until the final correction, which copies its last 256 samples into the
FFT workspace for the residual unit.

Size and lane count
-------------------

The first synthesis, at 117 MHz and the slow corner with registers kept, gave the counts
below (logic cells exclude buffers and ties; the area excludes macros and pads).

.. list-table::
   :header-rows: 1

   * - Lanes
     - Cells
     - Logic cells
     - Flip-flops
     - Standard-cell area (um2)
   * - 2
     - 57,172
     - 53,814
     - 8,689
     - 881,907
   * - 3
     - 61,676
     - 58,235
     - 9,055
     - 939,251
   * - 4
     - 67,216
     - 63,422
     - 9,534
     - 1,011,886

``CANCEL_LANES`` is set to 2, the value in range nearest 35,000 cells among those whose
schedule reaches the passes. Every unit came out larger than the plan's estimate: the
correlator (about 11,200 cells) keeps 32 accumulators of 25 bits and a 16-lane result
buffer, the path selector (about 11,600) keeps its 24-entry sorted list in 1,776
flip-flops with a three-way select each, and the cancellation array is 14,200 cells at two
lanes, 18,600 at three. The chip is therefore about 1.6 times the plan's 35,000 cells, within
the specification's ceiling of 70,000.

The synthesis estimate of that netlist missed the clock by up to 1.28 ns on single-cycle
multipliers, which the synthesis built with ripple carries of up to 31 levels. The
multipliers and wide sums of the cancellation array, the residual unit, the correlator and
the path selector were then split into two stages, so that no carry chain in a stage is
longer than about 18 bits. At two lanes this gives 64,718 cells, 10,232 flip-flops and
1,015,247 um2 of cells, and the worst synthesis estimate in those units is +0.32 ns. The
latency grew by 15 cycles.

RTL freeze and outline
----------------------

The RTL was frozen at commit a077e1b. Since then every RTL change names in its commit the
report, review or failing test that requires it.

The outline is fixed in the flow's settings and never grows. It was derived from the netlist
of commit 20bc590 at 52% utilization of the core, counting standard cells, spare cells and
macros. Synthesis gives 858,414 um2 of cells (the flow's count), and scan twins add 132,437
um2. Placement adds 6% (1,050,302 um2), and spare cells, the clock tree and hold repair
another 7%, for 1,123,823 um2 of standard cells. With the 1,071,411 um2 of macros, 52% needs
a core of 2,054.7 um a side, which the site and row grid round to 2,054.88 x 2,056.32 um
(544 rows). The pad ring adds 380 um a side (140 um to the pads' outer edge for the seal
ring and bond pads, the 180 um pads, and 60 um to the core for the power ring), so the die is
2,817 um square, 7,935,489 um2.

Release 2.0's RTL keeps this outline. The floorplan prints the outline that its own estimate
gives for the netlist, which asks for a larger core, and goes on with the frozen one. The
final layout must land between 51% and 52% utilization, which ``make check_utilization``
checks (51.93% in run 33).

Rows B and C need at least 1,850 um, and the core leaves 205 um beyond that. The corridor
between FB2 and the CIR macro is 2,054.88 - 2 x 784.48 - 2 x 10 = 465.9 um. Four rows of
frame buffers (4 x 191.34 um) and 180 um of keep-outs leave 1,111 um of logic height. With
0.455 of it north of rows B and C, L_N has 505 um between its keep-outs and L_S has 606 um.
While the placer spreads the cells, a blockage holds the corridor at 70% density, since the
corridor carries every route between L_N and L_S. Each side of the die leaves 2,817 - 2 x 320
= 2,177 um between the 320 um corners, 24 pad slots at the 90 um pitch, against 21 pads on
the busiest (east) side.

Spare groups stand on a checkerboard of 140 um pitch over every area that holds cells, and
pockets that it leaves beyond reach get a group of their own, so that every standard cell
lies within 150 um along x plus y of the centre of a group's free gates. Each group holds
eight gates (two ``nand2``, two ``nor2``, three ``inv_1`` and one ``mux2``) and two scan
flops, with every input on the group's one tie cell. The tie cells are named apart from the
group's members and are not counted as spares. The gates and flops of the groups make up at
least 1.5% of the instances (1,150 gates and flops, 1.74% of 66,209 instances in the final
layout of run 33).

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Unit
     - Module
     - Function
   * - Sample interface
     - ``pnie_sample_if``
     - DDR capture in the ADC domain, gap flag, Gray-pointer FIFO into the core clock,
       packing of three samples a word, ring write pointer. A word that still waits for
       samples 44 cycles after its last one is written as it stands, and again once it
       is complete, so a header whose stream stops at its last sample is in the ring
       for its frame
   * - Sequencer
     - ``pnie_sequencer``
     - Frame timing, acquisition control, lock, the per-frame schedule, frame counters
   * - Frame buffer
     - ``pnie_frame_buffer``
     - Ring of 3,072 words over six macros, capture registers, regional pre-select, read
       select and sample broadcast, write queues
   * - Correlator bank
     - ``pnie_correlator``
     - 16 complex add/subtract lanes, 256 lags, acquisition search
   * - Path selector
     - ``pnie_path_select``, ``pnie_path_bounds``
     - CIR smoothing, magnitude, sorted list of the 24 strongest paths, and a scan of
       the list (one entry a cycle) for Lmax and D
   * - Cancellation array
     - ``pnie_cancel``
     - ``CANCEL_LANES`` lanes that add path gains by chip, header rebuild for the PN420
       passes, body-head rewrite, copy of the header's end for the residual
   * - Residual unit
     - ``pnie_residual``
     - Residual of the header's last 256 positions, 256-point FFT, power averaging into
       the spectrum
   * - CSI mapper and output
     - ``pnie_csi_out``, ``pnie_ddr_out``
     - Bin mapping, 4-bit weights, output formatter, DDR output registers
   * - SPI registers
     - ``pnie_spi_regs``
     - SPI slave, register file, interrupt
   * - Memory BIST
     - ``pnie_bist``, ``pnie_bist_collar``
     - Shared March C- sequencer and one compare collar per macro
   * - Clocks and test
     - ``pnie_clock_reset``
     - Clock gates, divider, test clock muxes, reset synchronizers, scan output muxes

The six frame buffers are interleaved word by word. Word w lies in buffer w mod 6 at row
w div 6, so two consecutive words are always in different macros and can be read in the
same cycle. This gives every read three consecutive samples at any alignment. Each macro read
lands in a capture register beside the macro's pins with no logic in between. The north
region (FB0 to FB2) and the south region (FB3 to FB5) first select among their own three
words, so at most two words cross between the regions in a cycle.

Memories
--------

Every memory is an IHP single-port macro with a BIST port, behind one wrapper module per
size. ``A_BM`` is tied high (whole-word writes), ``A_DLY`` is tied high, and the BIST port is
driven only by the BIST controller.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Size (um)
     - Contents
   * - Frame buffers 0 to 5
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 784.48 x 191.34
     - 9,216 samples, three per word
   * - CIR
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 784.48 x 118.78
     - Per lag: current estimate and smoothed estimate, 16-bit I and Q each
   * - FFT workspace
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 416.64 x 118.78
     - 256 complex points, 16-bit I and Q
   * - Spectrum
     - ``RM_IHPSG13_1P_256x16_c2_bm_bist``
     - 236.80 x 118.78
     - Averaged power per bin

The macros total 1.071 mm2. The slow-corner read clock-to-output is 6.42 ns for the 512x64
and 5.15 ns for the 256-word macros, which makes the read the chip's limiting path. Their
slow-corner hold is 1.05 to 1.22 ns on ``A_DIN`` and 0.92 to 1.38 ns on ``A_ADDR``. The SRAM
clock pins are taken from the clock tree 0.3 to 0.6 ns ahead of the registers that feed and
capture them, which gives the read its margin and halves the hold repair.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period (ns)
     - Domain
   * - ``clk``
     - pad ``clk``
     - 8.547
     - All processing, SRAMs, BIST, register file
   * - ``adc_clk``
     - pad ``adc_clk``
     - 132.275
     - DDR capture and FIFO write side
   * - ``spi_sclk``
     - pad ``spi_sclk``
     - 50.0
     - SPI shift register
   * - ``clk_div4``
     - divide-by-4 of ``clk``
     - 34.188
     - DDR output registers
   * - ``dec_clk``
     - output port, forwarded from ``clk_div4``
     - 34.188
     - Seen by the FPGA

``clk``, ``adc_clk`` and ``spi_sclk`` are mutually asynchronous. Samples cross from the ADC
domain through a Gray-pointer FIFO of eight entries. SPI writes cross by a toggle with held
data, and reads by a toggle whose data the SPI domain takes during the dummy bits.
Single-bit levels cross through two-stage synchronizers.

The divider runs on the ungated core clock and is reset only by ``rst_n``, so ``dec_clk``
never stops or shortens while the chip runs. The DDR output has one register loaded at the
rising edge of ``clk_div4`` for the I half and one at the falling edge for the Q half. A mux
whose select is ``clk_div4`` joins them, and ``dec_clk`` leaves through an identical mux
with constant inputs, so data and forwarded clock see matched delays.

Each unit's clock passes through its own gate (``sg13g2_slgcp_1``, test enable on
``test_mode``) next to the clock root, enabled while the unit is started or busy. Ten gates
serve the frame buffer, correlator, path selector, cancellation array, residual unit, output
formatter, BIST, sequencer, register file and sample packer. The sequencer, register file and
packer ask for their clock only in a cycle in which one of their registers would change, so
with no samples arriving only the root, the gates, the divider, the synchronizers and about
40 reset and divider flip-flops keep toggling.

``rst_n`` is asserted asynchronously and released through a synchronizer in the ``clk`` and
``adc_clk`` domains. The datapath reset (``CONTROL[1]``) holds the core datapath and both
sides of the sample interface. It is asserted and released, like the BIST hold, only at the
core edge at which ``clk_div4`` falls (Datapath hold below). The sample
reset (``CONTROL[2]``) holds the ADC capture and the FIFO alone. The SPI shift logic is
reset while ``spi_cs_n`` is high, and after ``rst_n`` until ``spi_cs_n`` has been high once.
The interface document gives what each reset clears.

There are three timing modes. ``func`` is the application. ``scan`` is scan shift:
``test_mode`` and ``scan_en`` are 1, every flip-flop is clocked from pad ``clk`` at 25 MHz
through the test clock muxes, and eight chains run from ``adc_data[7:0]`` to
``dec_data[7:0]``. The test clock mux of each inverted domain stands after the local
inverter, so every flip-flop shifts on the rising edge of ``clk``. ``capture`` is the
capture cycle of a stuck-at test: ``test_mode`` is 1 and ``scan_en`` falls after the last
shift edge, stays low for one rising edge of ``clk`` and rises again, at any time from the
edge to 10 ns after it, as every tester input may. The functional domains then meet on one
clock through different branches of the tree, and every path between them is timed.

Power
-----

The core runs from VDD at 1.2 V, timed from 1.08 to 1.32 V, through six VDD and six VSS
pads with at least one of each on every side. A ring of 10 um on TopMetal1 and TopMetal2
runs around the core, straps of 4 um at a pitch of 75.6 um cross it on both layers, and the
rows take their rails on Metal1. Over each SRAM, Metal5 stripes of 2 um at a 40 um pitch
join the macro's Metal4 supply pins to TopMetal1.

The static drop on each rail must stay within 1.6% of VDD at the power of the sustained
PN945 workload. That is 2% at 1.25 times the workload's power, since a static drop scales
with current.

Every free gap of four sites or more in the rows holds decoupling cells,
``sg13g2_decap_8`` or ``sg13g2_decap_4``, and fill cells take only the narrower gaps and the
remainders. The decap cells are placed before detailed routing, so the router treats their
Metal1 supply fingers as obstructions. The cells' capacitance between VDD and VSS comes
from an AC analysis of the kit's cell netlists with its typical models at 1.2 V.

.. list-table::
   :header-rows: 1

   * - Cell
     - Sites
     - Capacitance (fF)
     - Placed
     - Capacitance (nF)
   * - ``sg13g2_decap_8``
     - 7
     - 35.5
     - 119,637
     - 4.242
   * - ``sg13g2_decap_4``
     - 4
     - 17.9
     - 14,199
     - 0.254
   * - Total
     -
     -
     - 133,836
     - 4.497

In the final layout of run 33 the decap cells fill 94.74% of the 943,922 free sites and the
fill cells the rest. The power figures include their leakage.

With the configuration written, the clocks running and no valid samples, the standard cells
must draw at most 15% of their power under the workload. The unit clock gates of the
previous section keep every unit's clock stopped then.

Test
----

Scan replaces every flip-flop with ``sg13g2_sdfrbpq_1`` in eight chains balanced within one
flip-flop and stitched by location. A lock-up latch stands wherever a chain crosses between
clock-gate branches or between the ADC, SPI and divided-clock trees. No chain ends on a
synchronizer's first stage.

Memory BIST runs March C- on all nine macros in parallel through their BIST ports, with
backgrounds of zeros and ones: up(w0), up(r0, w1), up(r1, w0), down(r0, w1), down(r1, w0),
up(r0). One sequencer steps the addresses 0 to 511 and each collar reads and compares only
its own macro's addresses. A start holds the sample interface and the datapath in reset,
keeps every ``A_MEN`` low for at least two cycles and only then raises ``A_BIST_EN``, because
the macro allows no access in the cycle before or after that change. The end does the reverse
and the chip re-acquires.

Datapath hold
-------------

The ``dp_run`` flop of ``pnie_clock_reset`` follows ``CONTROL[1]`` and the BIST hold, and
``dp_rst_n`` clears the DDR output registers of ``pnie_ddr_out`` asynchronously. ``dp_run``
takes its new value only at the core edge where the divider wraps (``div_count == 3``
before the edge), the edge at which ``clk_div4`` falls, so the datapath reset is asserted
and released only between two ``dec_clk`` periods and never tears a sample or changes the
pins inside the FPGA's 8.5 ns. The net of ``div_count[1]`` is the root of the ``clk_div4``
tree and is never used as a select. The reset takes effect one to four core cycles after
``CONTROL[1]`` or the BIST hold changes, and the sample interface is held from one core
cycle after ``dp_run``. The BIST controller waits six cycles in its hold state before it
raises ``A_BIST_EN``, so every ``A_MEN`` is still low for at least two cycles before BIST
takes the macros.

The datapath reset clears the sequencer, and with it ``locked``, without the sequencer's
loss event. The register file therefore raises event bit 2 itself, with its own clock
request, while ``STATUS`` shows the chip locked and the datapath reset bit or BIST running
is set. The term can hold for up to four cycles before ``locked`` clears. Bit 2 is sticky,
so software sees one event.

Timing of the reset path
~~~~~~~~~~~~~~~~~~~~~~~~

The path from the ``dp_run`` flop through the clears of the output registers to the decoder
pins must fit the decoder bus budget. The sign-off timer leaves clear arcs off, so it does
not time this path. With the arcs on it would time it from every core edge to the next
``dec_clk`` edge, which leaves 8.547 - 8.5 - 0.26 = -0.21 ns before any delay. Because
``dp_run`` changes only at the edge at which ``clk_div4`` falls, the next capturing edge
(``dec_clk`` rising) comes two core periods later, and the path has 17.094 - 8.5 - 0.26 =
8.33 ns. The hold check belongs at the launching edge itself, at which ``dec_clk`` falls and
the FPGA captures the last Q of the period.

The corner report therefore times this path in a section of its own, with the clear arcs
enabled for it alone (``-from`` the ``dp_run`` flop ``-to`` the decoder pins), a setup
multicycle of 2 and a hold multicycle of 1, both counted in periods of the start clock
``clk``. The written reason is that ``dp_run`` changes only at the ``div_count == 3`` edge,
which the reset watch checks at every core edge. The exception stays out of the sign-off
constraints, where the clear arcs are off, so it would match no path.

Tests
~~~~~

The testbench stops a body at each of the four divider phases, by a datapath reset and by a
BIST start. On the RTL the decoder pins must change only at ``dec_clk`` edges. On the final
netlist with the delays of each corner the bus must be stable for the 8.5 ns before each
capturing edge, because the clear reaches the pins some nanoseconds after the edge. In both,
every period must carry a whole sample or zeros and ``dec_valid`` must fall at the next
period. The reset watch checks that ``dp_run`` changes only at the ``div_count == 3`` edge,
that samples arriving during the reset are discarded and that BIST finds every memory
enable low for at least two cycles. Every loss event (a gap, a sample reset, a datapath
reset, a mode change, a BIST run and a failed lock check) must set bit 2 when the chip is
locked and only then.

Scan enable at the capture edge
-------------------------------

In the ``capture`` mode the capture edge reaches the scan flops nearest the ``scan_en`` pad
later than a ``scan_en`` change at that edge reaches their enables through its buffer tree,
so those flops would take their scan input in place of their functional data. The layout
flow times the capture mode's scenes at the slow and fast corners with the other modes, and
hold repair puts delay cells between the pad and the first branches of the ``scan_en``
tree, while the enable's setup keeps most of its 40 ns period. The RTL has no such delay,
and the functional and shift modes hold ``scan_en`` by case analysis.

Known limitations
-----------------

A pre-echo puts the first chips of the next header into the last samples of the body, which
no step removes, so the body's end keeps that error. For the one-sample pre-echo of the
``preecho`` case it is the last sample of the body. This correction is open.

In PN420 the residual positions 164 to 419 are also the estimate window, so the 24 paths
estimated from them take up part of any interferer along their shifts of the m-sequence,
about 24 / 255 of its amplitude when every path is active. The tone bin of the ``pn420``
case therefore reads 1.2 dB below that of a run given the true taps, against the 1 dB that
the revision aims for. A power correction by the number of active paths scales both runs
alike and does not close it. PN945 takes half the share (0.1 dB in ``workload``).

The averaged spectrum holds 16-bit powers after an FFT that halves at every stage, so 2 LSB
of noise give about 0.03 LSB^2 a bin, and the median bin reads 0 or 1. The median target is
therefore met only at that resolution. Computed without the chip's rounding, the residual's
median bin stands 0.4 dB (``multipath``), 5.5 dB (``pn420``) and 7.1 dB (``workload``) above
the run given the true taps, because with 24 active paths the estimate error left after the
passes (-24.7 and -29.0 dB of the paths' power) is still above the noise. In the ``echoes``
case the first 256 output samples come 1.2 dB further from the cyclic convolution than the
run given the true taps, against 1 dB, because the lag-250 path keeps 3.4% of error after
three passes.

The chip does not track timing drift. A lock check or a gap ends the lock and the chip
acquires again. A pre-echo stronger than the main path is taken as the main path.

``AVERAGING`` and ``LOCK_THRESHOLD`` are read as they stand, not latched for each frame, a
sample clock that stops altogether is not seen as a gap, and an SPI read takes its value
about 30 ns after the last address bit. The interface document states each as the chip
behaves.
