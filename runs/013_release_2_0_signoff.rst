Release 2.0 signed off
======================

Run 33 built release 2.0 and ended in ``SIGNOFF FAIL`` on the goals
``bench_pn945_frames_lost`` and ``bench_pn420_frames_lost``, both at 1 against a limit of 0,
and both stood in ``signoff/pending`` as a goal that misstated the requirement. The goal was
right: no frame may be lost in sustained traffic. The figure was taken late. The chip
testbench held ``adc_valid`` low after a case's last line and read ``FRAMES_LOST`` for the
figure only after that, and release 2.0 rightly ends the lock at that gap and counts the
frame whose header has started as lost (Interface, Sample bus and Acquisition and lock).

The chip testbench now reads ``FRAMES_LOST`` for the two figures 64 sample lines before the
case's last valid sample, while the samples still flow, and fails the run if that read lands
after the last sample. At the end of every run ``FRAMES_LOST`` is still checked against the
case's ``lost.hex``. The project's bench patch applies to it unchanged. The two pending rows
were removed (ca8605b), and release 2.0 was signed off again from an empty build (run 34),
with no change to the RTL's logic, the constraints or the flow. Run 35 is a chip-level probe
of the acquisition edge, and run 36 a simulation of the sample interface's release, both
described below. All runs ran on this machine (15 cores, 47 GB).

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - Run
     - Commit
     - What ran
   * - 34
     - ca8605b
     - The release run, ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone with
       ``build/`` linked to a new, empty folder
   * - 35
     - ca8605b, febd9e1
     - The acquisition-edge probe, six streams in the patched chip bench with cases from
       the reference model as it stood and from 8405a69's model (``make edge_probe``)
   * - 36
     - 783df09
     - An ad hoc simulation of the sample interface's release, not kept in the tree

Run 34: the release run
-----------------------

``make signoff SIGNOFF_ARGS=--record`` ran at ca8605b in a fresh clone with ``build/``
linked to a new, empty folder, from 00:16 to 01:51. The flow from synthesis to the final
database took 2 minutes and the sealed, filled GDS 2, the recording run 15 (26 figures
written to ``runs/signoff.csv``), the release run of ``signoff/pnie_chip.toml`` 27, with
LVS the longest of its checks, and the DRC run with the kit's extra rule decks 48, beside
which the delay-mode runs and the project's checks ran. Its verdict::

   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS pnie_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

The goals read ``bench_pn945_frames_lost`` 0 and ``bench_pn420_frames_lost`` 0 (at most 0),
with 3 frames out in each run. The lock check found the four locked files unchanged and
every pending row on the locked list; ``signoff/pending`` holds ``kit_lvs`` alone, which names
no item of the release run.

The layout is run 33's. The synthesis netlist, the placed, routed and final DEFs, the final
netlist, the extraction and the hand-off netlists and timing views are equal to run 33's
byte for byte. The sealed GDS and the filled final GDS have run 33's length, and a walk over
their records (12,562,479 and 16,498,554) finds the same records with the same contents
except 664 date records (library and structure dates); the same walk reports a changed
coordinate in a copy with one byte altered. So every layout figure of run 33 stands:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 33
     - Run 34
   * - Worst setup, func slow; worst hold, fast (ns)
     - +1.201; +0.100
     - +1.201; +0.100
   * - Capture hold, slow / typical / fast (ns)
     - +0.302 / +0.169 / +0.100
     - the same
   * - ``scan_en`` hold at the scan-enable pins (ns)
     - +0.718 / +0.431 / +0.295
     - the same
   * - Cells at synthesis, in the layout; core utilization
     - 55,041, 66,209; 51.93%
     - the same
   * - Frames lost, PN945 and PN420 (goal figures)
     - 1 and 1, read after the end of the samples
     - 0 and 0, read while the samples flow
   * - Power at the workload, idle share
     - 35.61 mW (35.6065), 4.7%
     - 35.60 mW (35.6026), 4.7%
   * - IR drop VDD, VSS
     - 2.092 mV (0.174%), 1.623 mV (0.135%)
     - 2.091 mV (0.174%), 1.623 mV (0.135%)
   * - Electromigration, grid / a cut / signal nets
     - 0.044 / 0.029 / 0.072
     - the same
   * - Coverage lines, branches; mutants all, control
     - 97.1%, 95.4%; 29 of 30, 18 of 20
     - the same, with the same three survivors
   * - PN945 and PN420 latency (cycles)
     - 28,175 and 23,464
     - the same

The workload's power moved by 0.004 mW because the bench's added SPI read lies in the window
whose activity the power check counts; the IR figures follow it. The DRC run with the kit's
extra rule decks on the same GDS ran 863 rules with no counted marker, the delay-mode runs
passed at the slow, typical and fast corners, and every project check passed on the final
layout, its netlist and the RTL, ``check_floorplan`` included (placed 50.46% in its window
of 49.5% to 50.5%, with the back end's growth at 6% since 4f72bed).

CI ran on a fresh clone of ca8605b with an empty HOME beside run 34, on 7 of the cores, in
13 minutes, and passed. It passed again at f6f7e5e, after run 35's commits, in 12 minutes on
8 cores, and ``make edge_probe`` in that clone gave run 35's result.

Run 35: the acquisition edge
----------------------------

A change at 8405a69 moved the edge of the first frame that a search processes by one
sample, to the first frame whose header begins more than Nf + L samples after S, in the
specification, the interface, the model document, the reference model's k0, the silent945
generator's planned first frame and the sequencer's comment at the acquisition decision. The
premise was that the chip passes over a frame whose header begins exactly at S + Nf + L. No
case of the project has a header there, so run 35 looked at the chip itself.

``tests/bench/edge_probe.py`` writes six streams valid from their first sample S, in PN420
and PN945, whose second header begins at S + Nf + L - 1, S + Nf + L or S + Nf + L + 1: three
paths (0.9 at lag 0, 0.3 at lag 37, 0.1 at lag 90), noise 0.8 LSB, headers of amplitude 100.
The reference model writes each case's expected output, and the patched chip bench, built by
``tests/bench/check_cases.sh``, runs them on release 2.0's RTL.

.. list-table::
   :header-rows: 1

   * - Second header
     - Model as it stood (k0)
     - 8405a69's model (k0)
     - Chip, PN420 and PN945
   * - S + Nf + L - 1
     - 2
     - 2
     - sends the frame after it first; bodies equal both models
   * - S + Nf + L
     - 1
     - 2
     - sends that frame first (ready at line 8,947 and 10,650): the cases of the model as it
       stood pass whole, those of 8405a69's model fail on every body (33 errors each, "frame 0
       started before adc line 13147")
   * - S + Nf + L + 1
     - 1
     - 1
     - sends that frame first; both pass

So the chip follows the rule as the documents gave it: the first frame processed is the
first whose header begins after the Nf + L samples from S, at S + Nf + L or later. The RTL
agrees: ``ACQ_DECIDE`` step 2 takes one frame more only when the peak offset from S is below
the prefix plus L, that is when the next header begins before S + Nf + L. 9b8a60d reverts
8405a69, so the documents, the model, the generator and the comment stand as before. The
RTL's logic never changed, and the comment is the same line as before.

One miss came to light. At S + Nf + L - 1 both runs fail on one line of the project's
first-lock check in the bench patch, "the header before frame 0 of the case, at line 8527,
follows no search span" (9705 in PN945), while every body, ready line and the lock are
right. The check takes a span's last sample at line Nf + L - 2 and the first frame's header
as the first after it, one line earlier than the chip's edge. It stays as it is and is listed
in the testbench notes and the README; ``make edge_probe`` exits 1 on those two cases. The
silent945 generator's planned first frame uses the same line (its header lies 52 samples into
the ninth span, far from the edge).

Run 36: the first sample after a release of the sample interface
-----------------------------------------------------------------

Run 35 counted S from the first valid line of each stream, while ``adc_clk`` had run with
``adc_valid`` low since the core's release. The documents did not say which sample the
sample interface takes first after it is released, and a reader would take the first sample
after the release, or after a stopped clock starts, as S. Counted that way, a header at
S + Nf + L looks passed over.

The adc side of the sample interface leaves reset through the two-stage synchronizer
``u_adc_reset_sync``, clocked by the rising edge of ``adc_clk``. Its second stage holds
clear the falling-edge capture of ``adc_valid`` and the FIFO's write side, so the first
sample taken is that of the period that begins at the second rising edge after the core
releases the interface. The same hold follows ``rst_n``, the datapath reset, the sample
reset and BIST.

Run 36 was an ad hoc simulation at 783df09 of ``pnie_clock_reset`` and ``pnie_sample_if``
with the kit's cell models in Icarus Verilog, with ``adc_valid`` high in every period. It is
not kept in the tree. In each of its four cases the first sample written to the FIFO was
that of the period beginning at the second rising edge after the release:

.. list-table::
   :header-rows: 1

   * - Case
     - Rising edges after the release
     - First sample taken
   * - ``rst_n`` released, ``adc_clk`` running
     - 1 and 2 discarded
     - period beginning at edge 2
   * - ``adc_clk`` stopped high, ``CONTROL[2]`` set and cleared, clock started again with a
       falling edge
     - R1 and R2 complete s0 (the stretched period) and s1, both discarded
     - s2, completed at R3
   * - ``rst_n`` released with ``adc_clk`` stopped high, clock started again
     - as above
     - s2, completed at R3
   * - ``CONTROL[2]`` set and cleared, ``adc_clk`` running
     - 1 and 2 discarded
     - period beginning at edge 2

The interface now states the rule in its Sample bus section, the Resets rows of the interface
and the integration notes refer to it, and the integration notes' power-up step says two
rising ``adc_clk`` edges. No RTL, case, model rule or layout changed: the reference model
refuses a case whose samples resume within 64 lines of an event, so no case has a valid
sample in the two periods after a release.

CI passed on a fresh clone of 81b4546 with an empty HOME, in 11 minutes on 8 cores.
