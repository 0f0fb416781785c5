First sign-off pass
===================

A build at commit 4d3fb97 ran ``make signoff SIGNOFF_ARGS=--record`` on eight threads: every
stage from synthesis to the sealed and filled GDS, the sign-off command in full with the
kit's extra DRC rules, and the project's own checks on the final layout. The pending list
was empty. The command ended with ``SIGNOFF PASS pnie_chip: 29 passed; not applicable:
frozen, rebuilt, levels, faults, record`` after 98 minutes, and wrote ``runs/signoff.csv``.

Changes since run 4
-------------------

Two misses of run 4 were mended in the layout, and one in the testbench.

* The signal ports were drawn as TopMetal2 pins on their bond pads, which the routing check
  counts as signal nets above Metal5. The pad ring script now draws each signal port on the
  bond pad's Metal5 shape (39 ports); the supply ports stay on TopMetal2. The routing check
  passed all items, and LVS found every port at its label.
* The fill script placed fill shapes closer to each other than the fill spacing rules allow
  (70 markers of M2Fil.b to M5Fil.b in run 4). With the fill kept at the rule's spacing
  (commit 367ff11) the extra rule deck of the metals reported none.
* The ``bist`` test now holds ``bist_start`` high past the end of a BIST run, which
  catches a start taken as a level. The mutant check caught 27 of 30, against 26 in run 4.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, bench (16 of 16), structure, placement, antenna, grid
     - PASS
   * - coverage (97.1% of lines, 96.0% of branches), crossings (14 of 14), parasitics
     - PASS
   * - electrical (19 of 19), slack (42 of 42), corners, equiv, macros, constrained
     - PASS
   * - exceptions, clocks, sdc, routing (6 of 6), mutants (27 of 30, control 18 of 20)
     - PASS
   * - gatesim (22 of 22), power (38.79 mW), ir, rtl, lvs (27 of 27), drc (3 of 3), goals
     - PASS
   * - frozen, rebuilt, levels, faults
     - N/A (nothing frozen, no rebuilt view, no hardened block, no planted fault)
   * - record
     - N/A in this run, which wrote the file

Worst slack over the modes and corners, from the sign-off timing reports::

   func slow  setup +1.303  hold +0.283      scan slow  setup +17.083  hold +0.214
   func typ   setup +2.371  hold +0.157      scan typ   setup +18.097  hold +0.085
   func fast  setup +2.902  hold +0.093      scan fast  setup +18.628  hold +0.029

   setup/func/slow_1p08V_125C  1.3026 ns, u_core/u_fb/u_bank3/u_macro/A_DOUT[26]
                               to u_core/u_fb/u_bank3/rdata[26]$_DFF_P_/D
   hold/scan/fast_1p32V_m40C   0.029195 ns, bist_start
                               to u_core/u_clock_reset/u_bist_start_sync/stage1$_DFF_PN0_/D

From the drc and lvs reports::

   drc   ran 863 KLayout rules, density; 0 shapes of the database are missing from the GDS
         not counted: 779 markers inside black boxes, where a bond pad meets its I/O cell
   lvs   compared 254239 instances, 79063 nets and 43 ports; 0 opens, 0 shorts, 0 port faults

The sign-off command took 98 minutes, most of it in one of the six parts of the extra rule deck,
which runs on one core. The 779 markers are the kit's bond pad against its own I/O cell
(Pad.fR on Metal2 to TopMetal2), which the command notes and does not count.

Static IR drop was 0.206% on VDD and 0.164% on VSS at the workload's 38.79 mW, against
1.6%. The clock tree reached 10,294 clock pins with a worst slew of 62.5 ps; the worst port
register skew was 0.531 ns on ``adc_clk`` against 3.968 ns.

Project checks
--------------

All passed on the final layout: the floorplan targets, utilization 51.24%, the 59 pads in
bond order, spare cells (1.59%, farthest cell 147.3 um), idle standard-cell power at 4.4%
of full load (1.177 of 26.610 mW, extracted parasitics), the four-state reset check, the
scan shift through all eight chains of 1,279 flops, and the BIST run on the final netlist.

Not run here
------------

The ``resets`` test gained a test-mode check after this run (commit 78dc03b). It passed on
the RTL, but ``signoff run --only gatesim`` on the same final netlist then failed
``final/test=resets`` from every start::

   ERROR 8628640.944 ns: decoder bus changed inside a dec_clk half: 0064 then 0000

On the netlist the decoder bus carries the scan chain ends while ``test_mode`` is high, and
the check turned the bus checks on in the cycle in which ``test_mode`` fell. With the bus
checks resumed four cycles later (commit 0b38782), bench and gatesim passed 22 of 22 on the
same netlist, and the mutant that the check was written for still fails the ``resets`` test.

The kit's own LVS script was not run on the hand-off CDL netlist.

Run 6
-----

``make signoff`` ran again at commit 2e3c02d, with the final testbench and the layout of
run 5 unchanged. The command ended with ``SIGNOFF PASS pnie_chip: 30 passed; not
applicable: frozen, rebuilt, levels, faults``, the record check held all 28 figures of
``runs/signoff.csv``, and every project check passed with the figures above. The mutant
check caught 28 of 30 (93.3%) and 18 of 20 in control; bench and gatesim passed 16 of 16
and 22 of 22. DRC took 96 minutes of the run.
