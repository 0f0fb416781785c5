Runs
====

One row per run that reached a stage. Slack is at the slow corner in the ``func`` mode
(ns), hold at the fast corner; areas are standard cells without macros or pads. A dash marks
a figure that the stage does not give.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 1
     - 1471c37
     - synthesis, 2 to 4 lanes
     - -1.28 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 881,907 (2 lanes)
     - 001_first_synthesis.rst
   * - 2
     - d86d7e3
     - global route
     - +0.893 (placement +0.882)
     - 0
     - n/a (ideal clocks)
     - 24 tracks on 23 edges
     - n/a
     - 1,210,526 (placed)
     - 002_first_placement.rst
   * - 3
     - 06159bc
     - full sign-off, stopped in DRC
     - +1.093 (flow, extracted)
     - 0
     - +0.104
     - 0
     - 0 (router)
     - 1,288,113
     - 003_first_full_signoff.rst
   * - 4
     - 48956da
     - full sign-off, stopped in DRC
     - +1.303 (sign-off)
     - 0
     - +0.029 (scan, fast)
     - 0
     - 0 (router); 70 counted deck markers when stopped
     - 1,288,052
     - 004_second_full_signoff.rst
   * - 5
     - 4d3fb97
     - full sign-off, SIGNOFF PASS
     - +1.303 (sign-off)
     - 0
     - +0.029 (scan, fast)
     - 0
     - 0 (router and every kit deck)
     - 1,288,052
     - 005_first_signoff_pass.rst
   * - 6
     - 2e3c02d
     - full sign-off, SIGNOFF PASS, record held
     - +1.303 (sign-off)
     - 0
     - +0.029 (scan, fast)
     - 0
     - 0 (router and every kit deck)
     - 1,288,052
     - 005_first_signoff_pass.rst (run 6)
   * - 7
     - 1152881
     - full sign-off from an empty build, SIGNOFF PASS, decap in the free sites
     - +1.303 (sign-off)
     - 0
     - +0.029 (scan, fast)
     - 0
     - 0 (router and every kit deck)
     - 1,288,052
     - 006_decap_and_empty_build.rst
   * - 8
     - 58595a2
     - full sign-off from an empty build, SIGNOFF PASS, release 1.0
     - +1.303 (sign-off)
     - 0
     - +0.029 (scan, fast)
     - 0
     - 0 (router and every kit deck)
     - 1,288,052
     - 006_decap_and_empty_build.rst
   * - 9
     - a73c80b
     - revision 1.1, final layout, sign-off checks without DRC and LVS; crossings failed on
       the scan stitch
     - +1.188 (sign-off)
     - 0
     - +0.046 (scan, fast)
     - 0
     - 0 (router)
     - 1,108,987
     - 007_revision_1_1.rst
   * - 10
     - 20bc590
     - revision 1.1 frozen RTL, same checks passed; floorplan and spare-cell checks failed
     - +1.252 (sign-off)
     - 0
     - +0.047 (scan, fast)
     - 0
     - 0 (router)
     - 1,104,267
     - 007_revision_1_1.rst
   * - 11
     - 04c86d0
     - release run from an empty build, SIGNOFF FAIL on Metal3 density
     - +0.882 (sign-off)
     - 0
     - +0.069 (scan, fast)
     - 0
     - 2 (M3Fil.h, density deck)
     - 1,105,120
     - 007_revision_1_1.rst
   * - 12
     - 3e2f801
     - release run from an empty build, SIGNOFF PASS, release 1.1
     - +0.882 (sign-off)
     - 0
     - +0.069 (scan, fast)
     - 0
     - 0 (router and the release run's decks)
     - 1,105,120
     - 007_revision_1_1.rst
   * - 13
     - 3a24d12
     - first layout on the release 1.2 outline: GDS, density deck and windows; its DRC run with the extra rule decks stopped when memory ran out
     - +1.257 (route stage)
     - 0
     - +0.120 (route stage)
     - 0
     - 0 (router, density deck)
     - 1,106,882
     - 008_revision_1_2.rst
   * - 14
     - 7a9861c
     - release run from an empty build, SIGNOFF PASS, release 1.2; DRC with the extra rule decks clean (863 rules)
     - +1.041 (sign-off)
     - 0
     - +0.103 (fast)
     - 0
     - 0 (router, the release run's decks and the extra decks)
     - 1,106,882
     - 008_revision_1_2.rst
   * - 15
     - d9a59fa
     - release run of revision 1.3 from an empty build: release 1.2 rebuilt to run 14's final DEF, the metal-only ECO on it (6 spares, 20 nets), SIGNOFF PASS of the ECO's configuration; DRC with the extra rule decks clean (863 rules)
     - +1.041 (sign-off)
     - 0
     - +0.103 (fast)
     - 0
     - 0 (router, the release run's decks and the extra decks)
     - 1,106,882
     - 009_revision_1_3.rst
   * - 16
     - d9a59fa
     - revision 1.3's reset watch on release 1.2's RTL and delay-mode run on its final netlist (slow-corner SDF): both fail, as they must
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 009_revision_1_3.rst
   * - 17
     - d1a5315
     - the reset watch on the patched RTL with two planted faults (BIST hold of one cycle, sample FIFO kept through a hold): both fail, as they must
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 009_revision_1_3.rst
   * - 18
     - 8207f8b
     - the capture mode timed on release 1.3's layout: hold fails from ``scan_en`` at 1,077 to 1,741 scan-enable pins at every corner (E4), nothing else fails
     - +1.041 (func); capture setup +17.319
     - 0
     - -0.984 (capture, fast; -2.066 slow)
     - n/a
     - n/a
     - 1,106,882
     - 010_tape_out_review.rst
   * - 19
     - 7b5ad28
     - revision 1.4's ECO in the working build with 4, 8 and 10 spare groups on ``scan_en``; 8 taken, and the sign-off command's layout, logic and timing checks pass on it
     - +1.041
     - 0
     - +0.103 (fast; ``scan_en`` +0.452)
     - 0
     - 0 (router)
     - 1,106,882
     - 010_tape_out_review.rst
   * - 20
     - a51fdb9
     - electromigration of release 1.3's and 1.4's grid and signal nets at 1.25 times the workload: worst 0.040 of the limit; the check fails on its two planted inputs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 010_tape_out_review.rst
   * - 21
     - f1df276
     - scan chain file, STIL protocol and capture simulation on release 1.3's hand-off netlist: 35,453 bits compared, none wrong
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 010_tape_out_review.rst
   * - 22
     - 509eff6
     - the kit's LVS deck on release 1.3's GDS: no comparison in three attempts (purge of floating nets after the extraction); 19 of the 72 kit cells the chip places fail the deck alone
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 010_tape_out_review.rst
   * - 23
     - 43e4136
     - I/O supply noise at 5 nH a pin, slow and fast corners: decoder bus hold +0.164 ns and setup +3.052 ns at the pins; the check fails on its two bad inputs
     - n/a
     - n/a
     - +0.164 (at the pins)
     - n/a
     - n/a
     - n/a
     - 010_tape_out_review.rst
   * - 24
     - b38593f
     - release run of revision 1.4 from an empty build: releases 1.2 and 1.3 rebuilt to their DEFs, the ECO on ``scan_en`` (32 spares, 49 nets), SIGNOFF PASS of its configuration with the capture mode; DRC with the extra rule decks clean (863 rules); every project check passes
     - +1.041 (sign-off)
     - 0
     - +0.103 (fast, every mode)
     - 0
     - 0 (router, the release run's decks and the extra decks)
     - 1,106,882
     - 010_tape_out_review.rst
   * - 25
     - 933dc87
     - LVS copy of release 1.4's GDS (613,569 placements flattened) held by XOR of 57 layers, texts and 659 cells; the check fails on its two bad copies; substrate pieces 387,445 to 31,077, placements without a transistor 613,526 to 6; the LVS script fails on implicit nets and on a skipped top
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 011_device_lvs.rst
   * - 26
     - deb71ec
     - the kit's deck on the LVS copy with run 22's schematic: ends in 69.5 minutes (the purge 2 s), ``pnie_chip`` skipped behind the SRAM macros
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 011_device_lvs.rst
   * - 27
     - a679c31
     - every kit cell left hierarchical alone in deep mode: 53 standard and decap cells match, the four SRAM macros do not; the dummy delay cell matches with its net breaker rewritten
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 011_device_lvs.rst
   * - 28
     - 1ac22f5
     - ``make kit_lvs`` on release 1.4's GDS: 65 minutes, ``pnie_chip`` skipped behind the four SRAM macros; the top's own comparison with the macros left out fails on the kit's pad cells (30 ``rppd`` not extracted)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 011_device_lvs.rst
   * - 29
     - 9e109c1
     - three real opens: the supply pad and the signal net fail the top's own comparison with their nets named, the macro supply open is not seen
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 011_device_lvs.rst
   * - 30
     - 297606d
     - I/O noise with every data pin as the victim at the slow, typical and fast corners: all 144 decks pass, hold +0.164 ns (``dec_csi[0]``), worst other pin +0.188 ns
     - n/a
     - n/a
     - +0.164 (at the pins)
     - n/a
     - n/a
     - n/a
     - 011_device_lvs.rst
   * - 31
     - 6aa53eb, 10989cd
     - the new tests on release 1.4's RTL (fail) and release 2.0's (pass): unit benches, model self-check, ``make check_cases`` and the bench's 12 runs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 883,170 (synthesis)
     - 012_release_2_0.rst
   * - 32
     - a6bb1d4, 3b036a1
     - trial layouts from synthesis to the final database: 52.19% and 52.35% core utilization, then 51.93% after the spare, tie and repair changes
     - +1.201
     - 0
     - +0.100
     - 0
     - 0
     - 1,123,023
     - 012_release_2_0.rst
   * - 33
     - 3b036a1
     - release run at 3b036a1: ``SIGNOFF FAIL``, 29 passed, failed only the two frames-lost goals on the pending list; extra rule decks clean (863 rules); every project check passed but ``check_floorplan`` (placement window, mended at 4f72bed)
     - +1.201
     - 0
     - +0.100
     - 0
     - 0
     - 1,123,023
     - 012_release_2_0.rst
   * - 34
     - ca8605b
     - release run at ca8605b: ``SIGNOFF PASS``, 30 passed, frames lost 0 and 0 read while the samples flow; layout equal to run 33's; extra rule decks clean (863 rules); every project check passed
     - +1.201
     - 0
     - +0.100
     - 0
     - 0
     - 1,123,023
     - 013_release_2_0_signoff.rst
   * - 35
     - ca8605b, febd9e1
     - acquisition-edge probe in the chip bench (``make edge_probe``): the chip sends first the frame whose header begins at S + Nf + L, as documented; the bench's first-lock check fails one line early (listed)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 013_release_2_0_signoff.rst
   * - 36
     - 783df09
     - simulation of the sample interface's release (ad hoc, not kept): the first sample taken is that of the period beginning at the second rising ``adc_clk`` edge after the core releases the interface, in four cases
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 013_release_2_0_signoff.rst
