r13: release run of release 1.2
===============================

Run r13 is the release run of release 1.2. It was made by one call of ``make signoff`` in a fresh clone of commit
a94e05d, with ``build/`` linked to an empty folder, the locked files beside the clone, an empty ``HOME``, the flow at
8 threads and the sign-off at 10, and with the release bars::

  make signoff RUN_NAME=r13 THREADS=8 SIGNOFF_FLAGS=--release SIGNOFF_THREADS=10

The call rebuilt everything from the sources, wrote the views, ran the project's own checks and reports, the long
testbench run, the testbench at one to three lanes and the proofs, and ended with the whole sign-off under the
release bars, which allow nothing open and compare the main figures with ``signoff.csv`` as recorded by run r12.
It took 3 h 46 min 57 s of wall time (17:04:16 to 20:51:13 UTC): the routed design at 17:09:33, the views at 17:19:58,
the own checks to 18:17:41 and then 2 h 33 min of sign-off. Its largest process peaked at 16.5 GiB of memory. A CI
run of the same commit shared the machine for the first 28 minutes.

Commit a94e05d differs from r12's commit b30aad3 only in documents and records, so r13 checks r12's layout from a
clean checkout. Its routed DEF, synthesized netlist, routed netlist and extracted parasitics are the same as those
of r12, byte for byte (``cmp``), and so are the routed and unit pictures and the table of ``make bank-slack``.

Sign-off
--------

The whole run ended::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         3 of 3 items passed, 0 s
  PASS  size         2 of 2 items passed, 56 s
  PASS  structure    7 of 7 items passed, 73 s
  N/A   antenna      the kit has no antenna rules
  PASS  design       14 of 14 items passed, 176 s
  PASS  equiv        6 of 6 items passed, 329 s
  PASS  crossings    9 of 9 items passed, 330 s
  PASS  bench        16 of 16 items passed, 339 s
  PASS  coverage     3 of 3 items passed, 343 s
  PASS  grid         7 of 7 items passed, 626 s
  PASS  placement    4 of 4 items passed, 652 s
  PASS  rtl          7 of 7 items passed, 751 s
  PASS  mutants      2 of 2 items passed, 987 s
  PASS  lvs          7 of 7 items passed, 1122 s
  PASS  gatesim      24 of 24 items passed, 1241 s
  PASS  drc          3 of 3 items passed, 1854 s
  PASS  electrical   13 of 13 items passed, 3678 s
  PASS  parasitics   3 of 3 items passed, 3680 s
  PASS  macros       11 of 11 items passed, 3687 s
  PASS  slack        36 of 36 items passed, 3691 s
  PASS  corners      11 of 11 items passed, 3691 s
  PASS  exceptions   3 of 3 items passed, 7301 s
  PASS  constrained  19 of 19 items passed, 7301 s
  PASS  clocks       16 of 16 items passed, 7301 s
  PASS  sdc          21 of 21 items passed, 7303 s
  PASS  power        4 of 4 items passed, 7614 s
  PASS  ir           2 of 2 items passed, 8130 s
  PASS  routing      6 of 6 items passed, 8732 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        10 of 10 items passed, 0 s
  PASS  faults       1 of 1 items passed, 466 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS kudu_dde: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The ten goals of release 1.2 all pass, among them::

  goals setup_slack_ns pass 0.0274 (at least 0.0209)
  goals hold_slack_ns pass 0.006919 (at least 0.005)
  goals cell_area_um2 pass 19871 (at most 20875)
  goals power_mw pass 387.09 (at most 390.5)
  goals bench_chunk_interval_cycles pass 64 (at most 64)
  goals bench_max_chunk_interval_cycles pass 64 (at most 64)
  goals bench_chunk_interval_disabled_cycles pass 64 (at most 64)

The record check compared 17 figures with r12's ``signoff.csv`` and found each equal to its recorded value, within
the allowed 2% (cell area 19,871 against 19,870 um², the rest the same), and its other two items found no figure
unrecorded and none unmeasured. The planted fault (a table bank that ignores ``dedup_disable``) was caught by the
``dedup_disable`` run.

The main figures, from the sign-off's report, are those of r12: setup +27.4 ps at SS (``egress_tready`` into
``u_egress.store_count_q[1]``), hold +6.9 ps at FF in both modes, port registers of ``clk`` at most 22.4 ps from the
mean at SS (0 of 1,368 over), clock slew at the registers 37.7 ps at TT, worst signal slew 142 ps at SS at a clock
gate's test enable (limit 150 ps), static IR drop 2.36% on VDD and 2.42% (16.9 mV) on VSS, power 387.1 mW at TT,
1.47 m of wire, 0 router violations, 0 opens and 0 shorts, 157,089 timed endpoints. The mutants check caught 29 of
30 and 20 of 20 in control logic; its survivor is the ``slot_closing`` term of the release condition, which
``proof-release`` shows to be equivalent.

Own checks
----------

Every check of the project's own in the call passed, each on the rebuilt design:

- ``make check-floorplan``: utilization 57.0% (19,871 um² of cells), SLVT 12.1%, 28,086 scan flops on 24 chains;
  ``make check-floorplan-bad`` rejected all seven bad copies.
- ``make reset-x`` passed on the RTL and the synthesized netlist, and ``reset-x-fail`` failed as it must.
  ``make scan-shift`` gave the pattern back on all 24 chains, and ``scan-shift-fail`` failed on chains 5 and 12.
- ``make equiv`` and ``make equiv-final`` proved the synthesized and the routed netlist equivalent to the RTL, and
  ``make equiv-final-fail`` was rejected on both bad copies.
- ``make clock-report`` passed only as the listed miss ``clock_insertion`` (``clk`` at SS 293.7 / 318.6 / 341.2 ps,
  least / mean / latest; SRAM lead 23.8 to 69.7 ps), and ``clock-report-fail`` failed as it must.
  ``make hold-buffers`` counted 5,962 hold buffers, 1,658 of them register to register inside ``clk``, and
  ``hold-buffers-fail`` failed as it must.
- ``make bank-slack RUN_NAME=r13`` wrote ``runs/r13_bank_slack.rst`` (copied from the build), whose table equals
  that of ``runs/r12_bank_slack.rst`` line for line (worst 85.3 ps, into buffer bank 2). ``make farthest-banks``
  found buffer bank 0 (291 um) and table bank 7 (431 um), which the latency run measures, and
  ``farthest-banks-fail`` failed as it must.
- The long counters run passed, and ``bench-lanes`` passed all nine runs at each lane count, with 256, 128 and 85
  cycles per chunk at one, two and three lanes.
- All nine proofs passed, and the four wrong claims were refuted.

The views in ``build/kudu_dde/views`` of this call are the views of release 1.2.

Open
----

As in run r12: ``clk`` insertion at SS of 341.2 ps against the target of 300 ps (listed in ``signoff/pending``),
5,962 hold buffers against the limit of 6,000, the SRAMs' setup and hold times at their typical values, and the
review's structural fixes C2, C4 and C5 untried.
