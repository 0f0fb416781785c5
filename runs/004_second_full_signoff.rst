Second full sign-off run
========================

A fresh clone at commit 48956da, with the reset bypasses built from mux cells and the scan
stitching that keeps every synchronizer's second stage after its first, was built through
``make final gds layout_image`` on six threads, and the sign-off command ran in full on it
with the configuration of commit c9c336b and one pending row (routing, below).

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Utilization
     - Setup WNS, slow (ns)
     - Hold WNS, fast (ns)
   * - Placement
     - 74,193 (with spares)
     - 49.68%
     - +0.972
     - n/a
   * - Final, extracted (flow's own timing)
     - 78,510
     - 51.24%
     - +1.272
     - +0.076

Global route ended with no overflow and detailed routing with no violation. The floorplan
check passed every target (eight chains of 1,279 flops, macros, pads, layers, utilization
49.68% at placement against 50.1% for 52% once routed).

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, bench (16 of 16), placement, structure, antenna, grid
     - PASS
   * - crossings (14 of 14), parasitics, electrical, slack (42 of 42), corners, coverage
     - PASS
   * - equiv, constrained, clocks, exceptions, sdc, macros, power, rtl, ir
     - PASS
   * - gatesim (22 of 22), mutants (all and control), lvs (27 of 27)
     - PASS
   * - routing
     - OPEN, 5 of 6 items: ``top_layer`` on the 39 signal ports (pending)
   * - drc
     - still running when the run was stopped for the landing, see below
   * - goals, faults, record
     - not reached

Worst slack over the modes and corners, from the sign-off timing reports::

   func slow  setup +1.303  hold +0.283      scan slow  setup +17.083  hold +0.214
   func typ   setup +2.371  hold +0.157      scan typ   setup +18.097  hold +0.085
   func fast  setup +2.902  hold +0.093      scan fast  setup +18.628  hold +0.029

Static IR drop at the workload's power was 0.21% on VDD and 0.16% on VSS, against 1.6%. The
mutant check caught 26 of 30 in all and passed control. Its survivors are two lost resets of
registers loaded again at every start, the test-mode input of a reset bypass, and the BIST
pad's edge detect turned into a level (a start held high across the end of a run would start
another one, which no run of the testbench holds it for).

The routing check counts the signal ports, which the pad ring draws as TopMetal2 pins on their
bond pads, as nets above Metal5. Every routed signal wire stays on Metal1 to Metal5. The bond
pad has a Metal5 shape under its opening, so the ports can be drawn there instead; that fix to
the pad ring script is open.

DRC had not finished when the run was stopped: one of the six extra rule decks had run for 46
minutes on one core. The front-end, well, density and five extra decks reported no marker. The
back-end deck reported 779 markers in the back-end deck, all pad rules
where the kit's bond pad meets its I/O cell (454 Pad.fR_M2, 89 Pad.fR_TM2 and 59 each on
Metal3, Metal4, Metal5 and TopMetal1), which the sign-off command notes and does not count,
and 70 fill-spacing markers in one of the kit's extra rule decks (37 M2Fil.b, 20 M3Fil.b,
7 M4Fil.b, 6 M5Fil.b). The density deck reported none. The fill markers are open and listed
in ``signoff/pending``: the fill script's spacing needs work. A run without the extra rules,
as the release bar takes them for a block of over 10,000 cells, passed drc on the earlier
layout in the working build, but the committed configuration keeps the extra rules so that
these markers stay visible.

The project's own checks on this layout: utilization 51.24%, the pad ring in bond order,
spare cells (1.59%, farthest cell 147.3 um), the four-state reset check, the scan shift
through all eight chains and the BIST run of the final netlist all passed. Idle
standard-cell power was 1.177 mW against 26.610 mW at full load, 4.4%, with the extracted
parasitics. The placed netlist was proved equal to the RTL, and the early sign-off of the
placed layout passed.
