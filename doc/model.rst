Reference model
===============

The reference model in ``model/pnie_model.py`` computes what the chip sends for a given
stimulus, bit for bit. It follows the specification's sections Numbers, Processing of one
frame and Acquisition and lock, and the chip-level testbench compares ``dec_data``,
``dec_csi`` and ``FRAMES_LOST`` with its results. Where the RTL and the model disagree, the
model is taken as correct until the specification says otherwise.

All chip arithmetic is on integers. Rounding and saturation are applied only where the
specification writes them. The long sums of the correlator and the acquisition search use
NumPy 64-bit integers, which hold them exactly because every sum stays below 2^40. Floating
point appears only in the twiddle constants and in the signal generator.

Structure
---------

Each datapath unit has one function, so that a unit testbench can compare the RTL with it
on the unit's own inputs.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Function
     - RTL module
     - Result
   * - ``header_bits``, ``msequence_bits``, ``chips``, ``header_chips``
     - ``pnie_pn_table``
     - The header bits h(n) from the recurrences of the specification's Frame format,
       b(i) = h(Np + i), c(i) and the header chips cH(m)
   * - ``acquisition_search``
     - ``pnie_correlator``
     - mag(o) for o = 0 .. Nf - 1, the first offset of the largest magnitude
   * - ``estimate_window``, ``correlate``
     - ``pnie_correlator``
     - The window w(i) and g(l) for l = 0 .. 255
   * - ``select_paths``
     - ``pnie_path_select``
     - Smoothed estimate, 24-entry path list, active flags and the lock-check peak
   * - ``path_bounds``
     - ``pnie_path_bounds``
     - Lmax and D of a path list under the pre-echo boundary
   * - ``restore_addresses``, ``rebuild_header``, ``final_head``, ``residual_input``
     - ``pnie_cancel``
     - The positions and values R(m) that a PN420 pass writes, the body head out(n) with
       the body tail TB(n), and the header's last 256 samples for the residual
   * - ``residual_11``, ``workspace_order``, ``fft256``, ``power``, ``update_spectrum``
     - ``pnie_residual``
     - e(i), its bit-reversed placement, E(b), the bin power and the averaged spectrum
   * - ``csi_weights``
     - ``pnie_csi_out``
     - The 3,780 carrier weights
   * - ``process_frame``
     - all of the above
     - Every intermediate result of one frame, pass by pass

``Config`` and ``Chip`` take a revision, 1.1 by default. Revision 1.0 keeps the functions of
release 1.0 (``body_gains``, ``tails``, ``clean_header``, ``correct_body_head`` and
``residual``, with the window at Np), so that the revision's targets can be judged on both.
``process_frame`` takes an optional path list, which replaces the estimate and its passes
for the final correction and the residual. That is the genie run of the targets below.

``fft256`` raises an error if a butterfly result leaves the 16-bit workspace, because the
specification does not say what the workspace keeps in that case. No generated case
reaches it.

Chip run
--------

``Chip.run`` takes the configuration writes, the ADC lines and the bench events, and steps
through the lines in order. An event acts at the start of its line, before the line's
sample. A valid line appends its sample to the ring, flagged if the line before it was
not valid, if it is the first line, or if it follows a reset of the sample interface.
Sample positions count from the start of the run, so ring wrap-around is not modelled. The
schedule never reads a sample that has been overwritten.

An acquisition starts at the next sample S after an event, a flag or a failed lock check,
and its search covers the Nf + L samples from S. When the last of them has arrived, the
search is evaluated. It either locks, with k0 as the first frame whose header begins after
them, or starts the next search at S + Nf + L. A locked frame is processed when the last
sample of its next header arrives, and a frame that passes its lock check is sent with the
weights of the spectrum in force at that moment. Its spectrum update follows at once,
because the update always ends before the next frame becomes ready.

After the last line the model ends a lock as a gap does, because the testbench holds
``adc_valid`` low from then on. The model keeps ``FRAMES_OUT`` and ``FRAMES_LOST`` as the
sequencer does, so both are cleared by the datapath reset, a BIST run and ``rst_n``. A frame is counted as lost when it was ready
but not sent, or when its header had started while the chip was locked and the lock ended
before the frame was ready.

Schedule bounds
~~~~~~~~~~~~~~~

The function of the chip does not depend on its cycle counts, except where an event or a
failed lock check falls while a frame is in flight. The model takes the bounds below, in
clk cycles at 15.476 cycles per ADC line, and raises ``AmbiguousTiming`` for any event or
flag whose effect would depend on the exact schedule.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Bound
     - Cycles
     - Use
   * - Frame work
     - 60,000
     - The latency bound of 42,000, the output of 15,120 and the spectrum update. An event
       or flag in this window after a ready frame is an error, unless it drops the frame.
   * - Earliest output
     - (P + 1) 16 Nm
     - A datapath reset, ``rst_n``, BIST start or mode change before this drops the frame.
       A dropped frame is lost on a mode change and uncounted otherwise.
   * - Lock check
     - E + 10
     - The nominal time after a failed frame is ready at which the lock ends, at the end
       of the frame's first estimate (4,247 cycles in PN420, 8,343 in PN945, with E from
       the specification's Schedule section). The next search starts at the first sample
       after it.
   * - BIST run
     - 25,000
     - Samples must not arrive sooner after a BIST start.
   * - Other events
     - 64 lines
     - Samples must not arrive sooner after any other event.

Signal generator
----------------

``model/pnie_signal.py`` builds DTMB-like transmit symbols and passes them through a
channel. A header is A cH(m) (1 + j) with A = 100. A body is 3,780 complex Gaussian symbols
of 100 LSB rms, each component clipped to 10 bits. Headerless data has the same statistics.
The channel has up to 24 paths at lags 0 to 255 with complex gains, white Gaussian noise
per component and an optional complex tone. The received samples are rounded and clipped
to 10 bits. Every random draw comes from a NumPy generator with a fixed seed.

Test cases
----------

``model/gen_cases.py`` writes every case into ``tests/cases``, with a README that gives each
case's size, searches, frames and events. A case is built from segments. A segment starts
with L + 16 samples of data (490 in ``dtmb420`` and ``dtmb945``) and then whole frames, so
the first search of the segment locks on its first header and the next frame is k0. Each later frame needs Nf more lines.
``PN_INV`` is 41,943, ``ACQ_THRESHOLD`` 128 and ``LOCK_THRESHOLD`` 256, and the 24-path
cases set ``PATH_THRESHOLD`` to 8.

An event that ends a segment follows the last frame's ready line by the frame-work bound
plus 16 lines, so nothing is in flight. The samples stop 16 lines before the header after
next, so exactly one frame has started and the event loses it. The one-sample gap in
``resets`` keeps the same distance with the samples running on, so it loses two frames.
Only the BIST start is placed 401 lines after a frame is ready, so that the frame is
dropped during its passes. In ``gap420`` and ``gap945`` the samples of the segment run on
until its frame's work has ended and then stop for good, so the first line without a sample
loses two frames. ``silent945`` starts with eight search spans of frames whose headers have
amplitude 0, and the generator fails unless the lock falls on the ninth span.

In ``mode``, the data after a failed lock check is headerless until the second search after
the loss. The next header's m-sequence starts 64 positions before the last offset of that
search, taken for the earliest lock-check time, so the lock lands on the same frame for any
lock-check time from 0 to 42,000 cycles.

The generator runs the model once more at each of those lock-check times and fails if the
output changes. It also fails if a frame is ready at another line than planned, if a
24-path case has fewer than 24 active paths, if the passes of ``multipath`` leave the
estimate unchanged, if ``echoes`` does not end with lag 250 as a late path and lag 254 as a
pre-echo, or if a PN420 list holds lag 255.

Unit vectors and self-check
---------------------------

``model/unit_vectors.py FOLDER`` writes vectors for each unit from the frames of
``multipath``, ``echoes`` and ``workload``, pass by pass, and from edge cases that saturate
the correlator, the rebuilt header and the body head, restore a pre-echo 80 samples deep,
tie the path magnitudes and place the largest PN420 estimate at lag 255.
``FOLDER/manifest.txt`` lists the tests and their settings, and ``--help`` gives the file
formats.

``model/check_model.py`` checks properties that hold independently of the RTL: the period
and balance of both m-sequences, header bits 0 to 31 against those that GB 20600-2006
gives, the header's cyclic extension, the cyclic autocorrelation of -1 off the peak,
g(0) = round(Nm A / 2^S) for a single noiseless path with every other lag within A / 2^S,
lag 255 equal to lag 0 but never selected in PN420, hq near 2^14 for a unit path (a release
1.0 function), a tone
landing in one FFT bin, the FFT within 5 LSB of a floating-point transform, the carrier bin
map and weights, the spectrum average, and a noiseless echo of 0.3 at lag 150 whose header
tail and body head errors the cancellation reduces by more than a factor of four. A short
chip run also checks that a single-path stream locks with k0 = 1, sends its frame with the
default weights and loses two frames on a one-sample gap, and a PN945 run whose
``adc_valid`` stays low after a sent frame loses its lock at the first low line, with two
frames lost. The script ends with a line of passed and failed counts and exits non-zero on
any failure.

The check ``check_body_tail_against_transmitter`` takes the body tail that the model
subtracts in a noiseless two-path frame (gain 1 at lag 0 and 0.5 at lag 100) and compares
it with the leak of the transmitted body. It asks for 20 dB and failed at release 1.0 (-6 dB,
review case C1). The script ends with 15 passed.

Targets of revision 1.1
-----------------------

``model/check_targets.py`` judges each target of the revision on both revisions of the
model. Estimates are compared with the case's true taps at the estimate's scale, g = Nm A
h (1 + j) / 2^S, over the true and active paths together. The residual spectrum and the
body head are compared with the genie run of the same revision. The script rebuilds the
cases with ``gen_cases.py``, keeping each case's transmitted symbols and channel, and
prints a table of release 1.0 and 1.1 figures, then information rows (residual rms, medians
without the chip's rounding, and what a power correction would give). ``--rst`` prints both
tables as list-tables. It exits non-zero if a 1.1 target fails or a figure cannot be
computed.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Target
     - Measure
     - Limit and cases
   * - T1
     - Subtracted body tail against the transmitted tail, error energy over the tail's
     - -20 dB; the two-path check and ``multipath``
   * - T2
     - Estimate error after the last pass over the paths' power; the lag-250 path alone
     - -20 dB and 5%; ``multipath``, ``pn420``, ``workload``, ``echoes``
   * - T3
     - Averaged residual spectrum: median bin and the interferer's bin against the genie
       run's
     - at most 3 dB above, and within 1 dB; ``multipath``, ``pn420``, ``workload``
   * - T4
     - First 256 output samples against the channel's cyclic convolution of the
       transmitted body, error energy against the genie run's
     - at most 1 dB above; ``multipath``, ``pn420``, ``workload``, ``echoes``
   * - T5
     - The same error against the true head's energy
     - -20 dB; ``preecho``, ``echoes``

At release 1.0 T1, T2 in ``multipath``, ``pn420`` and ``echoes``, both lag-250 rows and T5
in ``preecho`` fail. At 1.1 two rows fail and are kept as listed misses: the ``pn420``
interferer bin (-1.2 dB) and the ``echoes`` body head (+1.2 dB). The specification's Known
limitations give their causes. T3's median passes only at the resolution of the chip's
16-bit spectrum, which the information rows show.

Running
-------

.. code-block:: sh

   python3 model/check_model.py
   python3 model/check_targets.py             # revision targets, exits 1 on the two misses
   python3 model/gen_cases.py                 # all cases into tests/cases
   python3 model/pnie_model.py tests/cases/*/ # compare the model with the written files
   python3 model/unit_vectors.py build/model/vectors

The self-check and the targets take under a second each, the generator about 4 s for all
sixteen cases, and the unit vectors about 1 s.
