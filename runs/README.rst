Runs
====

Each run of the full-size design that decided something has a record in this folder. Figures are at SS
(0.63 V, 100 C) with 5% derates and 20 ps setup uncertainty. Until the clock tree is built they use ideal
clocks, and until routing they use placement parasitics.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um²)
     - core (um)
   * - p1_first_placement
     - before 67d9544
     - detailed placement
     - +34.4
     - 0
     - +1.8
     - 0
     - not routed
     - 18,993
     - 451.5 x 225.7
   * - p2_outline_from_placement
     - 67d9544
     - detailed placement
     - +52.3
     - 0
     - +6.9
     - 0
     - not routed
     - 18,778
     - 476.7 x 238.4
