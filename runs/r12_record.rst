r12: record run of release 1.2
==============================

Run r12 is the third recorded layout of release 1.2 and the first whose sign-off passed. Its RTL, testbench and
constraints are those of run r11 (``runs/r11_record.rst``). The flow changes three things, all in the layout:

- the clock tree aims its leaves at a slew of 50 ps instead of 60 ps, with which the tree builder joins the levels
  above the leaves in twos to fours on this netlist, as it did on release 1.1's (``runs/r11_tree_trials.rst`` gives
  the cause and the trials);
- the route stage finishes the wiring after detailed routing (the router's finishing step mends the markers that
  routing left and opens rings of wire), and counts the router's report of the wiring that it saves;
- the shift-mode repair keeps 5% of each slew limit in hand.

It ran in a fresh clone of commit b30aad3 with ``build/`` linked to an empty folder and the locked files beside the
clone, with an empty ``HOME``. It made the steps of ``make signoff RUN_NAME=r12 THREADS=8 SIGNOFF_FLAGS=--record
SIGNOFF_THREADS=10`` in three calls, so that the sign-off could start once the views were written and run beside the
project's own checks:

1. ``make testbench`` and ``make gds image-routed image-units views`` at 8 threads, 13:33:03 to 13:53:48 UTC;
2. then, side by side: ``signoff run signoff/kudu_dde.toml -j 10 --record --out build/kudu_dde/signoff``, 13:53:48
   to 16:39:39 UTC (2 h 45 min 51 s, largest process 16.6 GiB), and the own checks of ``make signoff`` at 4 threads,
   with the same targets and options. Their first call stopped at ``make bank-slack``, which was given no
   ``RUN_NAME``; a second call ran from the clock report on (14:15 to 15:04:39 UTC) with ``RUN_NAME=r12``, and
   every check of both calls passed.

The routed DEF, routed netlist and extracted parasitics of r12 equal, byte for byte, those of the trial that built
this flow stage by stage on r11's placed database (``cmp``).

A first call at commit f0d3926, without the slew margin, was stopped at about 13:32 UTC: the sign-off's slack check,
run alone on the same layout, read the ``scan_en`` pin of one clock gate copy (``clockgate$_125/SE``) at 150.05 ps
against the limit of 150 ps at SS in both modes, where the flow read 146.16 ps. The shift-mode repair had left 677
pins of the ``scan_en`` tree between 135 and 147.3 ps by the flow's reading; with 5% in hand they read at most
142.45 ps, and nothing else of the layout changed but the repairs of the last two stages (5,962 hold buffers against
5,961, ``clk`` insertion the same). That check read hold at FF +6.4 ps in both modes on that layout.

Sign-off
--------

The sign-off ended::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         3 of 3 items passed, 0 s
  PASS  size         2 of 2 items passed, 77 s
  PASS  structure    7 of 7 items passed, 102 s
  PASS  design       14 of 14 items passed, 114 s
  N/A   antenna      the kit has no antenna rules
  PASS  equiv        6 of 6 items passed, 333 s
  PASS  coverage     3 of 3 items passed, 496 s
  PASS  bench        16 of 16 items passed, 498 s
  PASS  grid         7 of 7 items passed, 834 s
  PASS  rtl          7 of 7 items passed, 994 s
  PASS  placement    4 of 4 items passed, 1062 s
  PASS  crossings    9 of 9 items passed, 1210 s
  PASS  mutants      2 of 2 items passed, 1318 s
  PASS  gatesim      24 of 24 items passed, 1563 s
  PASS  drc          3 of 3 items passed, 2467 s
  PASS  lvs          7 of 7 items passed, 2740 s
  PASS  macros       11 of 11 items passed, 3493 s
  PASS  power        4 of 4 items passed, 4199 s
  PASS  electrical   13 of 13 items passed, 4607 s
  PASS  parasitics   3 of 3 items passed, 4609 s
  PASS  slack        36 of 36 items passed, 4612 s
  PASS  corners      11 of 11 items passed, 4612 s
  PASS  exceptions   3 of 3 items passed, 8346 s
  PASS  clocks       16 of 16 items passed, 8348 s
  PASS  constrained  19 of 19 items passed, 8348 s
  PASS  sdc          21 of 21 items passed, 8349 s
  PASS  ir           2 of 2 items passed, 8733 s
  PASS  routing      6 of 6 items passed, 9318 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        10 of 10 items passed, 0 s
  PASS  faults       1 of 1 items passed, 604 s
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS kudu_dde: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The worst slacks of the slack check, from its figures:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - mode
     - SS setup (ps)
     - TT setup (ps)
     - FF setup (ps)
     - FF hold (ps)
   * - func
     - +27.4
     - +113.3
     - +155.1
     - +6.9
   * - shift
     - +5,600.8
     - +5,982.7
     - +6,188.3
     - +6.9

Setup at SS is limited by ``egress_tready`` into ``u_egress.store_count_q[1]`` and into the store gates' enables
(+27.4 and +28.9 ps). Hold at FF is limited by ``g_lane[0].u_lane.quarter_data_q[63]`` into
``g_lane[0].u_lane.quarter_data_q[72]`` (+6.9 ps), and the next is ``ingress_tdata[309]`` into
``u_ingress.port_data[309]`` (+7.1 ps).

The main figures, from the sign-off's report: setup +27.4 ps at SS (goal at least +20.9 ps), hold +6.9 ps at FF in
both modes (goal at least +5 ps), cell area 19,871 um² (goal at most 20,874.6), 85,239 synthesized cells, power
387.1 mW on the workload at TT (goal at most 390.5; clock 16.7, registers 22.4, logic 32.5, macros 315.4 mW), static
IR drop 2.36% (16.5 mV) on VDD and 2.42% (16.9 mV) on VSS, clock skew 48.1 ps and port skew 25.4 ps, 1.47 m of
wire, 0 router violations and 0 DRC markers beyond the stock block's, 157,089 timed endpoints, 15 exceptions
covering 912 endpoints. Both chunk-interval goals read 64 cycles, and both latencies 6 cycles. The record check
wrote 17 figures to ``runs/signoff.csv``.

Own checks
----------

- ``make clock-report``: ``clk`` insertion at SS 293.7 to 341.2 ps, mean 318.6 ps, over the limit of 300 ps (listed
  in ``signoff/pending``); port registers within 19.9 ps of the mean at SS (the reset synchronizer) and 9.2 ps at FF;
  SRAM lead at SS 23.8 to 69.7 ps, mean 53.9 ps; its failing case failed.
- ``make hold-buffers``: 5,962 hold buffers (inputs 1,924, SRAM inputs 930, scan shift 998, register to register
  inside ``clk`` 1,658, other 452), within the limits of 6,000 and 2,000; its failing case failed.
- ``make check-floorplan`` and its bad copies: utilization 57.0% (19,871 um² of cells), SLVT 12.1%, 28,086 scan
  flops on 24 chains.
- ``make bank-slack``: worst 85.3 ps into buffer bank 2 and 243.9 ps out of buffer bank 1
  (``runs/r12_bank_slack.rst``, generated by the target).
- ``make farthest-banks``: buffer bank 0 (291 um) and table bank 7 (431 um), both measured by the latency run.
- The four-state reset check, the scan shift check through all 24 chains, the equivalence of the synthesized and
  the routed netlist, the long counters run, the testbench at one to three lanes and the proofs, each with its
  failing case.

Open
----

- The release run of release 1.2: ``make signoff`` with ``SIGNOFF_FLAGS=--release`` from a fresh clone with the
  locked files beside it, which compares its figures with this record's.
- ``clk`` insertion of 341.2 ps against the target of 300 ps, listed in ``signoff/pending``.
- The SRAMs' setup and hold times at their typical values (trial D of r10 gives the figures with 10% on them).
