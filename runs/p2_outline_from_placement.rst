p2: outline from the placed cell area
=====================================

The core is now sized from the placed cell area of p1 (18,993 um²) plus about 8% for the clock tree and hold
buffers, 20,500 um² in all (``CELL_AREA_ESTIMATE`` in ``flow/config.mk``). At 58% with the 45,412 um² of
macros, this gives a core of 476.7 x 238.4 um (113,640 um²) and a die of 481.0 x 242.7 um, still 2:1.

.. list-table::
   :header-rows: 1

   * - figure
     - p1
     - p2
   * - core area (um²)
     - 101,911
     - 113,640
   * - utilization
     - 63.2%
     - 56.5%
   * - WNS (ps)
     - +34.4
     - +52.3
   * - hold (ps, ideal clocks)
     - +1.8
     - +6.9
   * - SLVT share of cells
     - 12.1%
     - 9.1%
   * - port registers, largest distance to the pin (um)
     - 5.9
     - 5.8

Global routing on the placed design converged to no overflow. The tightest spot reads 119% of what detailed
routing can fill, and 1.5% of the die lies above 100%::

  [INFO GRT-9011] Tightest area (282.7, 157.3) (285.0, 159.6) um: 119% of what detailed routing can fill; 1.5% of the die is above 100%.

``signoff run --early`` on the placed DEF passed lock, placement (taps), exceptions, constrained and sdc, and
ended SIGNOFF PARTIAL. The floorplan check passed all 20 items.

Not yet run on this database: the scan stitch, the clock tree, routing and the full sign-off.
