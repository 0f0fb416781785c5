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
