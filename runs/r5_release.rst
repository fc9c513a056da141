r5: release run
===============

Run r5 is the release run of release 1.0. It was made by one call of ``make signoff`` in a fresh clone of commit
ecf866a, with ``build/`` linked to an empty folder, the flow at 8 threads and the sign-off at 10, and with the release
bars::

  make signoff RUN_NAME=r5 THREADS=8 SIGNOFF_FLAGS=--release SIGNOFF_THREADS=10

The call rebuilt everything from the sources, wrote the views, ran the project's own checks and reports, the long
testbench run, the testbench at one to three lanes and the proofs, and ended with the whole sign-off under the
release bars, which allow nothing open and compare the main figures with ``signoff.csv`` as recorded by run r4.
Its routed DEF, synthesized netlist and extracted parasitics are the same as those of r4, byte for byte, so the clean checkout gives r4's layout. It took 3 h 3 min (08:05:52 to 11:09:20 UTC) of wall time, and its largest process peaked at 17.8 GiB of memory (22.7 GiB in use on
the machine at most).

Commit ecf866a differs from r4's commit 0892379 only in documents and records, so r5 checks r4's layout from a clean
checkout.

Sign-off
--------

The whole run ended::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  size         2 of 2 items passed, 60 s
  PASS  structure    7 of 7 items passed, 81 s
  PASS  bench        15 of 15 items passed, 124 s
  N/A   antenna      the kit has no antenna rules
  PASS  design       14 of 14 items passed, 165 s
  PASS  equiv        6 of 6 items passed, 229 s
  PASS  coverage     3 of 3 items passed, 276 s
  PASS  grid         7 of 7 items passed, 531 s
  PASS  placement    4 of 4 items passed, 577 s
  PASS  gatesim      22 of 22 items passed, 612 s
  PASS  lvs          7 of 7 items passed, 662 s
  PASS  mutants      2 of 2 items passed, 727 s
  PASS  rtl          7 of 7 items passed, 811 s
  PASS  drc          3 of 3 items passed, 1374 s
  PASS  electrical   13 of 13 items passed, 3374 s
  PASS  parasitics   3 of 3 items passed, 3380 s
  PASS  slack        36 of 36 items passed, 3387 s
  PASS  corners      11 of 11 items passed, 3387 s
  PASS  macros       11 of 11 items passed, 3922 s
  PASS  crossings    9 of 9 items passed, 3938 s
  PASS  exceptions   3 of 3 items passed, 7975 s
  PASS  constrained  19 of 19 items passed, 7976 s
  PASS  clocks       16 of 16 items passed, 7976 s
  PASS  sdc          21 of 21 items passed, 7978 s
  PASS  power        4 of 4 items passed, 8396 s
  PASS  ir           2 of 2 items passed, 9016 s
  PASS  routing      6 of 6 items passed, 9434 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS kudu_dde: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared 18 figures with r4's ``signoff.csv`` and found each within 2%.

Own checks
----------

Every check of the project's own in the call passed, each on the rebuilt design:

- ``make check-floorplan``: utilization 57.9% (20,875 um² of cells), SLVT 10.3%, pins, layers and the pin table
  as frozen; ``make check-floorplan-bad`` accepted the good copy and rejected all seven bad ones.
- ``make reset-x`` passed on the RTL and the synthesized netlist, and ``reset-x-fail`` failed on
  ``descriptor_tvalid`` as it must. ``make scan-shift`` gave the pattern back on all 24 chains, and ``scan-shift-fail`` failed on chains 5 and 12.
- ``make equiv`` and ``make equiv-final`` proved the synthesized and the routed netlist equivalent to the RTL.
- ``make clock-report``, ``make bank-slack RUN_NAME=r5`` and ``make hold-buffers`` gave r4's tables. The per-bank record of
  the release is ``runs/r5_bank_slack.rst``, whose table equals that of ``runs/r4_bank_slack.rst`` line for line. ``make farthest-banks`` found buffer bank 0
  and table bank 7, which both run lists measure, and ``farthest-banks-fail`` failed as it must.
- The long counters run passed, and ``bench-lanes`` gave 256, 128 and 85 cycles per chunk at one, two and three
  lanes.
- All nine proofs passed, and the four wrong claims were refuted.

The views in ``build/kudu_dde/views`` of this call are the views of release 1.0.
