r11: record run of release 1.2
==============================

Run r11 is the second recorded layout of release 1.2. Its RTL, testbench and constraints are those of run r10
(``runs/r10_record.rst``, which gives the rate patterns before and after the mend and the layout trials); the flow
adds one last routed stage, ``hold_fast``. It was built by one call of ``make signoff`` in a fresh clone of commit
2a10d38 with ``build/`` linked to an empty folder and the locked files beside the clone::

  make signoff RUN_NAME=r11 THREADS=8 SIGNOFF_FLAGS=--record SIGNOFF_THREADS=10

It started at 05:14:37 UTC. The flow took about 8 min to GDS, the views and the project's own checks ran to about
07:19, and the sign-off with ``--record`` ran from 07:19 to 11:07 UTC. Two CI runs on clean clones shared the machine
from 05:14 to 06:32.

Commit d44ab38 moves the shared lines of the three routed repair stages into two procedures; its routed DEF and
netlist of every stage from cts to ``hold_fast`` equal those of 2a10d38 byte for byte (``cmp``, at 8 threads), so
r11 stands for both commits.

The hold stage
--------------

Run r10 read hold at FF at +4.1 ps, short of the goal of +5 ps, on ``ingress_tdata[296]`` into
``u_ingress.port_data[296]``. The port budgets count from the register whose clock arrives nearest the mean, which
the sign-off's helper picks when the constraints are read, one corner at a time. The flow's routed repairs load both
corners in one session, where the helper picks one register for both, so they read that path at +5.4 ps.

The new stage ``hold_fast`` (``flow/hold_fast.tcl``) loads the fast corner alone, extracts the wires, reads them
through a SPEF and then the functional constraints, and repairs hold with a margin of 7 ps, giving cells only to the
ends under it. Both modes share the port budgets, and the ends under the margin were the same in both. On r10's
layout, rebuilt stage by stage by the new flow (the stages from cts to ``shift_eco`` byte for byte as in r10), the
fast corner alone read +4.45 ps with 23 ends under 7 ps: 19 ingress data and header ports, lane registers and a few
others. The stage added 18 hold buffers in one round, sized cells in a second, and ended at +7.04 ps; read again in a
session of each mode with the fast corner alone, +6.99 ps in both, and setup at SS with the slow corner alone stayed
at +27.49 ps. A first try with the repair's default padding of ends that meet the margin put in 275 buffers, mostly
on lane and verify paths that already met it, so the stage pads only the ends that miss. r11's layout is that one:
its routed DEF equals the trial's byte for byte.

Sign-off
--------

The whole run ended::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         3 of 3 items passed, 0 s
  PASS  size         2 of 2 items passed, 74 s
  PASS  structure    7 of 7 items passed, 90 s
  PASS  design       14 of 14 items passed, 110 s
  N/A   antenna      the kit has no antenna rules
  PASS  equiv        6 of 6 items passed, 330 s
  PASS  coverage     3 of 3 items passed, 363 s
  PASS  bench        16 of 16 items passed, 363 s
  PASS  crossings    9 of 9 items passed, 569 s
  PASS  rtl          7 of 7 items passed, 928 s
  PASS  placement    4 of 4 items passed, 1077 s
  PASS  mutants      2 of 2 items passed, 1314 s
  PASS  gatesim      24 of 24 items passed, 1719 s
  PASS  grid         7 of 7 items passed, 1928 s
  PASS  macros       11 of 11 items passed, 3344 s
  PASS  drc          3 of 3 items passed, 3538 s
  PASS  lvs          7 of 7 items passed, 4355 s
  PASS  electrical   13 of 13 items passed, 5513 s
  PASS  parasitics   3 of 3 items passed, 5517 s
  PASS  corners      11 of 11 items passed, 5535 s
  PASS  slack        36 of 36 items passed, 5536 s
  PASS  exceptions   3 of 3 items passed, 10883 s
  PASS  constrained  19 of 19 items passed, 10884 s
  PASS  clocks       16 of 16 items passed, 10885 s
  PASS  sdc          21 of 21 items passed, 10886 s
  PASS  power        4 of 4 items passed, 11225 s
  PASS  ir           2 of 2 items passed, 12136 s
  PASS  routing      6 of 6 items passed, 12888 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  FAIL  goals        10 of 11 items passed, 0 s
          fail pending/hold_slack_ns: nothing fails under the pending row kudu_dde:goals:hold_slack_ns: remove the row
  PASS  faults       1 of 1 items passed, 758 s
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL kudu_dde (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, record

The worst slacks of the slack check, from its reports:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - mode
     - SS setup (ps)
     - TT setup (ps)
     - FF setup (ps)
     - FF hold (ps)
   * - func
     - +32.7
     - +117.3
     - +154.6
     - +6.0
   * - shift
     - +5,642.5
     - +6,025.0
     - +6,226.0
     - +6.0

Setup at SS is limited by ``g_lane[3].u_lane.quarter_data_q[57]`` into ``g_lane[3].u_lane.crc64_q[19]``. Hold at FF
is limited by ``ingress_tdata[244]`` into ``u_ingress.port_data[244]`` (+6.0 ps); the path of r10,
``ingress_tdata[296]``, has one more buffer and reads +18.8 ps at FF in the flow's timer.

The goals check failed on one item alone: the row of ``signoff/pending`` that listed r10's hold miss
(``kudu_dde:goals:hold_slack_ns``), since nothing failed under it any more. Every goal passed. The row is removed
with this record, so the verdict of r11 is ``SIGNOFF FAIL`` on a stale row, and the release run (``--release``) is
the first run of this layout that can pass. The record check wrote 17 figures to ``runs/signoff.csv``
(``--record`` compares nothing).

The main figures, from the sign-off's report: setup +32.7 ps at SS (func), hold +6.0 ps at FF (both modes), cell
area 19,913 um², 85,239 synthesized cells, static IR drop 2.36% on VDD and 2.42% (17.0 mV) on VSS, power 387.2 mW on
the workload at TT (clock 16.5, registers 22.5, logic 32.8, macros 315.4 mW), 1.48 m of wire, 0 router violations
and 0 DRC markers, 157,089 timed endpoints, 15 exceptions covering 912 endpoints.

Own checks
----------

All own checks of the call passed, two of them as misses listed in ``signoff/pending``:

- ``make clock-report``: ``clk`` insertion at SS 356.8 to 401.0 ps, mean 385.0 ps, over the limit of 300 ps
  (listed); port registers within 17.0 ps of the mean; SRAM lead 32.8 to 95.6 ps, mean 56.2 ps.
- ``make hold-buffers``: 6,301 hold buffers (inputs 2,112, SRAM inputs 1,179, scan shift 1,098, register to
  register inside ``clk`` 1,750, other 162), over the limit of 6,000 (listed).
- ``make check-floorplan`` and its bad copies: utilization 57.0% (19,913 um² of cells), SLVT 12.2%, 28,086 scan
  flops on 24 chains.
- ``make bank-slack``: worst 93.6 ps into buffer bank 2 (``runs/r11_bank_slack.rst``).
- ``make farthest-banks``: buffer bank 0 (291 um) and table bank 7 (431 um), both measured by the latency run.
- The four-state reset check, the scan shift check through all 24 chains, the equivalence of the synthesized and
  the routed netlist, the long counters run, the testbench at one to three lanes (256, 128 and 85 cycles per chunk
  on the workload and on every offset pattern) and the proofs, each with its failing case.

Open
----

- The release run of release 1.2: the same call with ``SIGNOFF_FLAGS=--release`` from a fresh clone with the locked
  files beside it.
- ``clk`` insertion 401.0 ps and 6,301 hold buffers, listed in ``signoff/pending``.
- The SRAMs' setup and hold times at their typical values (trial D of r10 gives the figures with 10% on them).
