Runs
====

Each run of the full-size design that decided something has a record in this folder. Figures are at SS
(0.63 V, 100 C) with 5% derates and 20 ps setup uncertainty, and hold is at FF. Until the clock tree is built they
use ideal clocks, and until routing they use placement parasitics. Routed figures are the flow's own timer on
extracted parasitics, and the records give the sign-off's figures beside them. ``signoff.csv`` holds the main
figures of the last recorded sign-off run of each configuration, written by ``signoff run --record``, which the sign-off's record check
compares against.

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
   * - r1_first_route
     - 669e136
     - routed, repaired, whole sign-off
     - +15.0
     - 0
     - +4.6
     - 0
     - 0
     - 21,013
     - 476.7 x 238.4
   * - r2_frozen_outline
     - 6fe818c
     - routed, repaired, whole sign-off
     - +29.7
     - 0
     - +5.6
     - 0
     - 0
     - 20,397
     - 478.8 x 239.2
   * - r3_release
     - ff15846
     - clean checkout, ``make signoff``, whole sign-off
     - +28.4
     - 0
     - +5.2
     - 0
     - 0
     - 20,469
     - 478.8 x 239.2
   * - r4_record
     - 0892379
     - ``make signoff`` on the stage-by-stage build, whole sign-off, recorded
     - +17.2
     - 0
     - +5.6
     - 0
     - 0
     - 20,875
     - 478.8 x 239.2
   * - r5_release
     - ecf866a
     - clean checkout, ``make signoff``, whole sign-off under the release bars, r4's layout byte for byte
     - +17.2
     - 0
     - +5.6
     - 0
     - 0
     - 20,875
     - 478.8 x 239.2
   * - r6_record
     - 03fd21c (layout), 9eeada5 (sign-off)
     - stage-by-stage build, whole sign-off recorded, ``SIGNOFF FAIL`` on the power goal alone
     - +28.7
     - 0
     - +5.1
     - 0
     - 0
     - 20,364
     - 478.8 x 239.2

   * - r7_record
     - 4eae92a
     - clean checkout, ``make signoff`` through the own checks, then the whole sign-off recorded on its build,
       ``SIGNOFF PASS``
     - +25.8
     - 0
     - +7.3
     - 0
     - 0
     - 19,974
     - 478.8 x 239.2
   * - r8_release
     - e8c6362
     - clean checkout, ``make signoff``, whole sign-off under the release bars, r7's layout byte for byte
     - +25.8
     - 0
     - +7.3
     - 0
     - 0
     - 19,974
     - 478.8 x 239.2
   * - r9_record
     - ff9c0de
     - clean checkout, ``make signoff``: release 1.1 rebuilt as r8, the ECO of release 1.2, whole sign-off with ``--record``
     - +22.2
     - 0
     - +7.3
     - 0
     - 0
     - 19,985
     - 478.8 x 239.2
   * - r10_record
     - 6abfeb7
     - clean checkout, ``make signoff``: release 1.2 as a new layout, whole sign-off with ``--record``, still running at the record's writing with every ended check passed, hold goal missed
     - +27.5
     - 0
     - +5.4 (sign-off +4.1)
     - 0
     - 0
     - 19,911
     - 478.8 x 239.2
   * - r11_record
     - 2a10d38
     - clean checkout, ``make signoff``: release 1.2 with the hold stage at FF alone, whole sign-off with ``--record``, every check passed but the goals check on a stale pending row (hold met)
     - +27.5
     - 0
     - +7.0 (sign-off +6.0)
     - 0
     - 0
     - 19,913
     - 478.8 x 239.2
   * - r12_record
     - b30aad3
     - clean checkout, the steps of ``make signoff`` with the sign-off beside the own checks: release 1.2 with the tree at a 50 ps slew aim, whole sign-off with ``--record``, ``SIGNOFF PASS``
     - +25.4
     - 0
     - +7.1 (sign-off +6.9)
     - 0
     - 0
     - 19,871
     - 478.8 x 239.2
   * - r13_release
     - a94e05d
     - clean checkout, ``make signoff``, whole sign-off under the release bars, r12's layout byte for byte
     - +25.4
     - 0
     - +7.1 (sign-off +6.9)
     - 0
     - 0
     - 19,871
     - 478.8 x 239.2

The trials of r3 (T, F and V1 to V3) are in its record, and those of release 1.1 (A to H4, pw1 and k1 to k7) in
``r6_clock_trials.rst``, and those of the layout of release 1.2 (B, L1, F1 to F3, L2, M2 to M5 and D) in
``r10_record.rst``, and the tree trials on the netlist of release 1.2 after run r11 (sl45 to noins, and the whole
flow at a 50 ps slew aim) in ``r11_tree_trials.rst``. None of the trials was signed off; L1 had the sign-off's slack
check alone.
