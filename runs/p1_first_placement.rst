p1: first full-size placement
=============================

The first pass took the complete RTL (78,202 cells and 27,683 registers at synthesis on the first RTL cut,
85,484 and 28,028 on the RTL that this record closes on) through synthesis, the floorplan, macro and pin
placement, the power grid, the scan-flop swap, global placement, repair and detailed placement. The core was
sized from the plan's estimate of 13,700 um² of cells at 58% utilization, 451.5 x 225.7 um.

Timing met after repair. Global placement alone left WNS at -125 ps and TNS at -2.76 ns, mostly in the lane
CRC stage (``quarter_data_q`` to ``crc64_q``), which is the deepest logic of the design.

.. list-table::
   :header-rows: 1

   * - step
     - WNS (ps)
     - TNS (ns)
   * - global placement
     - -125
     - -2.76
   * - repair and detailed placement
     - +34.4
     - 0

The floorplan check failed on utilization. The scan swap (SDFH cells are 0.36 um² against 0.29 um² for
DFFHQN), the repair buffers and the port buffers raised the cell area from 13,751 um² at synthesis to 18,993 um²
at placement, so the cells and macros filled 63.2% of the core::

  FAIL utilization: 63.2% (18993 um2 of cells and 45412 um2 of macros over 101911 um2), target 58%

The fix was to size the core from the placed cell area instead of the synthesized one (run p2).
