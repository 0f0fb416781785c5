First placement and global route on the designed floorplan
==========================================================

Run from a fresh clone at commit d86d7e3 through ``.ci/run`` (the sign-off command's lock,
design and bench checks, synthesis, floorplan, placement, equivalence, the early sign-off and
the floorplan check) and then ``make grt images``, on five threads. The whole CI sequence took
2 min 39 s.

Floorplan
---------

Synthesis gave 64,578 cells (59,931 logic cells) and 1,014,569 um2 of cells. The floorplan
stage sizes the core for 52% utilization from that area, the growth of 10,230 flops to scan
flops (148,490 um2) and 6% for placement buffers and ties, with the 1,071,411 um2 of macros::

   floorplan: cells 1014569 um2, scan growth 148490 um2, placed 1232843 um2, macros 1071411 um2, core side 2105.1 um
   floorplan: die 2866 um, core 2105.28 x 2105.46 um at (380.16, 381.78)

The core is above the 1,850 um that the macro rows need, and the corridor between the two
long macros of rows B and C is 516 um wide. The pads sit in the plan's sides, the macros in
rows A to D with the plan's orientations, and the floorplan check passed every target::

   pass utilization 51.48% (cells 1210526 um2, macros 1071411 um2, core 4432583 um2), target 52% +-1
   pass square die of 2866.0 um
   pass macros in rows A to D, R0 and MX as planned, keep-outs 40.0 um on pin edges and 10.0 um on sides
   pass 59 pads, sample bus west, decoder bus east, control south, supplies on every side
   pass 8 chains of 1278 to 1279 flops hold all 10230 scan flops
   pass signals routed on Metal2-Metal5

Timing
------

Placement is timing-driven, with every flop already a scan flop, the instantiated clock gates,
5% derates and 0.26 ns of setup uncertainty, at the slow corner and with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
   * - Placement
     - +0.882
     - 0
   * - Global route
     - +0.893
     - 0

The target for this stage was a WNS no worse than -0.43 ns. The placed netlist was proved equal
to the RTL with the scan pins held at 0 (``EQUIVALENT (exit 0)``), and the early sign-off of
the placed DEF passed its lock, sdc, constrained and exceptions checks in both modes.

Congestion
----------

Global route ended with 24 tracks over the reduced capacity on 23 gcell edges, and no edge
short of its real tracks::

   [INFO GRT-9038] Overflow: 24 tracks on 23 gcell edges, 0 edges short of tracks.
   Total          3879565        606598           15.64%             1 /  3 / 24

The overflow lies in L_N around x = 1,160 to 1,700 um, y = 1,700 to 1,735 um, where the path
selector's list, the register file's fields and the CIR read data meet above the corridor.
The corridor itself runs at 90 to 100% of the reduced capacity on its west half and at the CIR
macro's pin edge (``doc/figures/congestion_corridor.png``), which is the risk that review
finding R7 named. Detailed routing was not run at this step and needs the overflow cleared
first.

Not run at this step: clock tree, spare cells, hold repair, detailed routing.
