First routed layout and first full sign-off run
===============================================

A fresh clone at commit 06159bc (RTL frozen at a077e1b, outline frozen) was built through
``make final gds`` on seven threads in about seven minutes, and the sign-off command then ran
in full on it. The run was stopped after 33 minutes, during DRC, LVS and the mutant check,
once its crossings failures had been read and fixed; the layout of run 4 replaces this one.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Utilization
     - Setup WNS, slow (ns)
     - Hold WNS, fast (ns)
     - Overflow
     - Router DRC
   * - Placement
     - 73,979 (with spares)
     - 49.62%
     - +0.939
     - n/a
     - n/a
     - n/a
   * - Clock tree
     - 77,255
     - 51.12%
     - +0.503
     - +0.100
     - n/a
     - n/a
   * - Route
     - 77,926
     - 51.24%
     - +0.949
     - +0.116
     - 0
     - 0
   * - Final, extracted
     - 77,926
     - 51.24%
     - +1.093
     - +0.104
     - 0
     - 0

The first attempt of the route stage stopped on its own overflow gate, with one track over
the reduced capacity at the corridor corner of FB2 after repair::

   [INFO GRT-9038] Overflow: 1 tracks on 1 gcell edges, 0 edges short of tracks.
   route: the global route ends with 1 tracks of overflow

Holding back a quarter of Metal3 and Metal5 instead of 0.3 cleared it, with detailed routing
then clean. The clock tree took the SRAM clock pins 0.47 to 0.55 ns ahead of their registers
at the slow corner, with 0.90 ns of skew over the 9,974 ``clk`` sinks (gated branches
included), and 1,250 spare cells (1.60%) in 125 groups, the farthest cell 146.6 um from one.

Sign-off
--------

These checks had reported when the run was stopped::

   PASS  lock, design, size, bench (16 of 16), placement, structure, antenna, grid
   PASS  coverage, equiv, parasitics, electrical, slack (42 of 42), corners, macros
   PASS  constrained, clocks, exceptions, sdc, power, ir, rtl, gatesim (22 of 22)
   FAIL  crossings    12 of 15 items passed
   FAIL  routing      5 of 6 items passed

Crossings found two design faults. Synthesis had built each ``test_mode ? rst_n : reset``
bypass as a mux with a consensus AND-OR term that reads ``rst_n`` in functional mode, so
``rst_n`` reached the asynchronous clears of 2,258 registers outside the reset synchronizers.
The bypasses are now instantiated mux cells behind ``pnie_reset_mux`` (an RTL change after
freeze, for this reason). Stitching by location had also let a chain leave
``u_spi_regs.u_write_sync.stage1`` into a lock-up latch, so a synchronizer's first stage fed
more than its second stage. The scan stitching now keeps every second stage right after its
first stage.

Routing failed ``top_layer``: the 39 signal ports are the bond pads' TopMetal2 openings, which
the limit counts as signal nets above Metal5. Every routed signal wire is on Metal1 to Metal5.
This is listed in ``signoff/pending`` as a limit that counts the ports of a padded chip.

The project's own checks on this layout: utilization 51.24%, the pad ring in bond order,
spare cells, the four-state reset check, the scan shift through all eight chains of 1,279
flops and the BIST run of the final netlist all passed. Idle standard-cell power was 1.275 mW
against 27.230 mW at full load, 4.7%, on the extracted parasitics.

Not reached in this run: DRC, LVS, mutants, goals, faults and record.
