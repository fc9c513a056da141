r8: release run of release 1.1
==============================

Run r8 is the release run of release 1.1. It was made by one call of ``make signoff`` in a fresh clone of commit
e8c6362, with ``build/`` linked to an empty folder, the flow at 8 threads and the sign-off at 10, and with the release
bars::

  make signoff RUN_NAME=r8 THREADS=8 SIGNOFF_FLAGS=--release SIGNOFF_THREADS=10

The call rebuilt everything from the sources, wrote the views, ran the project's own checks and reports, the long
testbench run, the testbench at one to three lanes and the proofs, and ended with the whole sign-off under the
release bars, which allow nothing open and compare the main figures with ``signoff.csv`` as recorded by run r7.
It took 2 h 51 min of wall time (02:33:35 to 05:24:11 UTC): 40 min to the end of the own checks and 2 h 11 min of
sign-off. Its largest process peaked at 17.8 GiB of memory, and the machine had 24.4 GiB in use at most.

Commit e8c6362 differs from r7's commit 4eae92a only in documents, records, the picture targets and their scripts,
so r8 checks r7's layout from a clean checkout. Its routed DEF, synthesized netlist, routed netlist and extracted
parasitics are the same as those of r7, byte for byte, and so are the routed and unit pictures.

Sign-off
--------

The whole run ended::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         3 of 3 items passed, 0 s
  PASS  size         2 of 2 items passed, 53 s
  PASS  structure    7 of 7 items passed, 74 s
  PASS  bench        15 of 15 items passed, 122 s
  N/A   antenna      the kit has no antenna rules
  PASS  design       14 of 14 items passed, 165 s
  PASS  equiv        6 of 6 items passed, 207 s
  PASS  coverage     3 of 3 items passed, 214 s
  PASS  gatesim      22 of 22 items passed, 582 s
  PASS  mutants      2 of 2 items passed, 613 s
  PASS  rtl          7 of 7 items passed, 651 s
  PASS  crossings    9 of 9 items passed, 791 s
  PASS  placement    4 of 4 items passed, 1847 s
  PASS  grid         7 of 7 items passed, 2302 s
  PASS  electrical   13 of 13 items passed, 2668 s
  PASS  parasitics   3 of 3 items passed, 2670 s
  PASS  slack        36 of 36 items passed, 2675 s
  PASS  corners      11 of 11 items passed, 2675 s
  PASS  drc          3 of 3 items passed, 3679 s
  PASS  exceptions   3 of 3 items passed, 6081 s
  PASS  constrained  19 of 19 items passed, 6082 s
  PASS  clocks       16 of 16 items passed, 6082 s
  PASS  sdc          21 of 21 items passed, 6083 s
  PASS  lvs          7 of 7 items passed, 6396 s
  PASS  power        4 of 4 items passed, 6644 s
  PASS  macros       11 of 11 items passed, 6714 s
  PASS  ir           2 of 2 items passed, 7317 s
  PASS  routing      6 of 6 items passed, 7836 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        8 of 8 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS kudu_dde: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The goals of release 1.1 all pass, with r7's figures::

  goals setup_slack_ns pass 0.02254 (at least 0.0209)
  goals hold_slack_ns pass 0.005859 (at least 0.005)
  goals cell_area_um2 pass 19974 (at most 20875)
  goals power_mw pass 388.88 (at most 390.5)

The record check compared 16 figures with r7's ``signoff.csv`` and found each equal to its recorded value, within
the allowed 2% (its other two items: no figure unrecorded, none unmeasured).

The main figures, from the sign-off's report: setup +22.5 ps at SS (func), hold +5.9 ps at FF (shift; func +6.0 ps),
port registers of ``clk`` at most 23.0 ps from the mean at SS (0 of 1,365 over), clock slew at the registers 43.9 ps
at TT, worst signal slew 145.7 ps at SS at ``clockgate$_260_split2/SE`` (limit 150 ps), static IR drop 2.36% on VDD
and 2.42% (16.9 mV) on VSS, power 388.9 mW at TT (clock 17.9, registers 22.3, logic 33.4, macros 315.3 mW),
1.49 m of wire, 0 router violations and 0 DRC markers, 157,166 timed endpoints.

Own checks
----------

Every check of the project's own in the call passed, each on the rebuilt design:

- ``make check-floorplan``: utilization 57.1% (19,974 um² of cells), SLVT 13.0%, pins, layers and the pin table
  as frozen, 28,075 scan flops; ``make check-floorplan-bad`` accepted the good copy and rejected all seven bad ones.
- ``make reset-x`` passed on the RTL and the synthesized netlist, and ``reset-x-fail`` failed as it must.
  ``make scan-shift`` gave the pattern back on all 24 chains, and ``scan-shift-fail`` failed on chains 5 and 12.
- ``make equiv`` and ``make equiv-final`` proved the synthesized and the routed netlist equivalent to the RTL, and
  ``make equiv-final-fail`` was rejected on both bad copies.
- ``make clock-report`` passed only as the listed miss ``clock_insertion`` (``clk`` at SS 321.5 / 345.4 / 365.3 ps,
  least / mean / latest), and ``clock-report-fail`` failed as it must. ``make hold-buffers`` counted 5,269 hold
  buffers, 1,340 of them register to register inside ``clk``, and ``hold-buffers-fail`` failed as it must.
- ``make bank-slack RUN_NAME=r8`` wrote ``runs/r8_bank_slack.rst``, whose table equals that of
  ``runs/r7_bank_slack.rst`` line for line (worst 99.3 ps, into buffer bank 3). ``make farthest-banks`` found buffer
  bank 0 (291 um) and table bank 7, which both run lists measure, and ``farthest-banks-fail`` failed as it must.
- The long counters run passed, and ``bench-lanes`` gave 256, 128 and 85 cycles per chunk at one, two and three
  lanes.
- All nine proofs passed, and the four wrong claims were refuted.

The views in ``build/kudu_dde/views`` of this call are the views of release 1.1.

Open
----

As in run r7: ``clk`` insertion at SS of 365.3 ps against the target of 300 ps (listed in ``signoff/pending``), the
worst functional slew of 145.7 ps against 150 ps at a gate copy's test enable, and the review's structural fixes C2,
C4 and C5 untried.
