First synthesis and the lane count
==================================

The whole chip was synthesized at 117 MHz and the slow corner (1.08 V, 125 C), flat, with
registers kept under their RTL names, at each lane count from 2 to 4. The chip testbench ran
at each count through the sign-off command's bench check.

.. list-table::
   :header-rows: 1

   * - ``CANCEL_LANES``
     - Cells
     - Logic cells
     - Flip-flops
     - Cell area (um2)
     - PN420 latency
     - PN945 latency
   * - 2
     - 57,172
     - 53,814
     - 8,689
     - 881,907
     - 30,039
     - 34,858
   * - 3
     - 61,676
     - 58,235
     - 9,055
     - 939,251
     - 25,699
     - 31,594
   * - 4
     - 67,216
     - 63,422
     - 9,534
     - 1,011,886
     - 30,147
     - 34,942

Latencies are in core cycles from the last sample of the next header to ``dec_sof``, with
three PN420 passes and two PN945 passes, against the specification's bound of 42,000. All
three counts reach the passes, so the count nearest 35,000 cells is taken: two lanes.
The plan expected two lanes to miss the bound at 43,700 and 45,100 cycles. The real
estimate takes 4,211 (PN420) and 8,307 (PN945) cycles against the plan's 4,764 and 8,860,
and a two-lane pass 3,254 cycles against 4,396, because the header tail is rebuilt in the
same cycles as the body tail.

Every unit is larger than planned, so the chip is 1.6 times the plan's 35,000 cells. The
ceiling in the specification's limits is 70,000. The largest units are the cancellation
array (14,200 cells at two lanes), the path selector (11,600, mostly its sorted 24-entry
list) and the correlator (11,200).

The synthesis estimate, with ideal clocks and wire loads by fan-out, missed 8.547 ns by up to
1.28 ns, on single-cycle multipliers::

   Endpoint u_core/u_residual/product[30]$_DFF_P_/D, slack -1.2761
   Endpoint u_core/u_cancel/scaled_low_q[24]$_DFF_P_/D, slack -1.2190
   Endpoint u_core/u_cancel/lanes[1].product_i[25]$_DFF_P_/D, slack -1.1481
   Endpoint u_core/u_correlator/magnitude[27]$_DFF_P_/D, slack -0.9444

The worst has 31 cell levels. These multipliers are split into two pipeline stages before
placement.

Not run at this step: scan insertion, placement and any layout timing.
