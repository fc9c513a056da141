r9: record run of the release 1.2 ECO
=====================================

Run r9 is the first layout of release 1.2: the ECO that adds ``CONTROL.dedup_disable`` (interface document, section
Deduplication off) on the final database of release 1.1. It was built by one call of ``make signoff`` in a fresh
clone of commit ff9c0de with ``build/`` linked to an empty folder::

  make signoff RUN_NAME=r9 THREADS=8 SIGNOFF_FLAGS=--record SIGNOFF_THREADS=10

The call rebuilt release 1.1 from its unchanged sources, applied the three patches of ``eco/`` to a copy and
synthesized it, ran the ECO stage, wrote the ECO's GDS and views, ran the project's own checks on the ECO's design,
and ended with the sign-off of ``signoff/kudu_dde_eco.toml`` with ``--record``. It ran from 08:25:01 to 12:19:26 UTC (3 h 54
min, beside a CI run and other work for part of it): the rebuild, the ECO and the own checks to 09:29, then the
sign-off. Its largest process peaked at 21.7 GiB.

The routed DEF, the synthesized and routed netlists and the SPEF of release 1.1 that the call rebuilt in
``build/kudu_dde`` equal those of the release run r8 byte for byte (``cmp``). The ECO's DEF, netlist and SPEF equal
those of the same stage run in the working tree, so the stage repeats exactly.

The ECO stage
-------------

``flow/eco_dedup.tcl`` reads the final database of release 1.1 with the constraints of both releases and makes the
change in these steps, each of which finds its objects by query:

- the ring node's packet registers, the ready flag's reset input and the configuration registers by the names that
  synthesis gave them;
- each table bank's hit, back from the D pin of ``hit_q`` through buffers and inverters to the gate that computes it
  (an OR4 in banks 0, 1, 3 and 4, the complement at an AND4 in banks 2, 5, 6 and 7), which takes an SLVT AND2x4 with
  the bank's new ``dedup_disable_q`` or an OR2x4 with its complement;
- the decode of a CONTROL write and of a CONTROL read, an OR into ``config_pending`` and into ``packet_word[0]``, and
  the three configuration registers;
- the nearest ``clk`` leaf for each bank's register, the nearest ``ring_clk`` leaf for CONTROL, and the gates of the
  hold and the configuration registers for the other two;
- the scan chains, traced from their inputs: each of the nine ``clk`` registers goes ahead of the nearest flop of a
  chain that holds 1,204, the closest pairs first, and the two ``ring_clk`` registers into chain 23.

Every cell of release 1.1 is locked while the new ones are legalized into the sites that the removed fillers freed.
Repair may touch only the nets that the change made or reached, and the ECO's own constraints are read again once
their registers exist, so that hold repair leaves the new crossing into ``cfg_dedup_disable`` alone. The changed nets
are routed incrementally, the fillers come back, and the result is extracted.

::

  cells of release 1.1: 129735
  cells added before repair: 43
  scan chain lengths after: 1205 1205 1205 1205 1205 1205 1205 1205 1205 1205 1205 1205 1205 1205 1205 1205 1205 1205 1205 1204 1204 1205 1205 373
  router DRC count: 0
  cells of release 1.1 moved: 0
  cells added: 94
  ECO run time: 11 s
  eco: func mode, worst slack max 22.22 worst slack min 7.29
  eco: shift mode, worst slack max 5708.11 worst slack min 7.29

The 94 cells are the 11 registers, 32 logic cells, 41 buffers of repair on the bit's wire and on the longer scan links,
and 10 hold cells on new scan links. ``make eco-layout`` took about 25 s with its two timing reports. The layout
picture with the cells marked is ``doc/images/kudu_dde_eco.png``.

A first version of the stage read the ECO's constraints only before the edits, when ``cfg_dedup_disable`` did not yet
exist, so its bound and its dropped hold check matched nothing during repair, and hold repair put one hold cell
(``hold47435``) on that crossing. The call of r9 was started again from ff9c0de, which reads them again after the
edits, and the hold cell is gone (95 cells added before, 94 now).

The frozen check
----------------

The sign-off compares the ECO's layout with the final DEF of release 1.1. Ports, pins, pin order, outline and placement
have no change, and the logic and the clock tree change only where ``[frozen] except`` names the change's registers,
the registers whose next state the change alters, and the flops ahead of which the new registers were stitched.

::

  PASS  frozen       8 of 8 items passed, 585 s
  note: logic: frozen.except allows 2074 changes
  note: clock_tree: frozen.except allows 11 changes
  cells_added=94 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=173

The 2,074 registers are the 11 new ones, the 2,048 bucket and 8 hit registers of the table banks, ``config_pending``,
``packet_word[0]`` and the five flops outside those groups that the new registers now drive on their chains. The 11
clock-tree changes are the new registers as sinks.

Table banks before and after
----------------------------

The worst setup slack at SS into and out of each table bank, from ``make bank-slack`` on r8 (release 1.1) and r9.
The paths in and out are those of the macros, the same start and end points in both runs.

.. list-table::
   :header-rows: 1

   * - bank
     - into, r8 (ps)
     - into, r9 (ps)
     - out of, r8 (ps)
     - out of, r9 (ps)
     - hit into the bucket gate, r8 (ps)
     - hit into the bucket gate, r9 (ps)
   * - table bank 0
     - 244.1
     - 244.1
     - 322.1
     - 322.6
     - 79.7
     - 64.3
   * - table bank 1
     - 304.0
     - 304.0
     - 330.6
     - 330.6
     - 55.6
     - 45.7
   * - table bank 2
     - 319.2
     - 319.2
     - 324.1
     - 324.2
     - 86.7
     - 65.8
   * - table bank 3
     - 317.6
     - 317.6
     - 337.5
     - 337.5
     - 108.8
     - 95.9
   * - table bank 4
     - 321.9
     - 321.9
     - 329.1
     - 329.2
     - 92.7
     - 74.7
   * - table bank 5
     - 315.4
     - 315.4
     - 334.5
     - 335.0
     - 91.8
     - 67.1
   * - table bank 6
     - 164.7
     - 164.7
     - 325.8
     - 326.6
     - 90.4
     - 50.4
   * - table bank 7
     - 131.4
     - 131.4
     - 329.4
     - 329.7
     - 89.3
     - 65.7

The slack into and out of the macros moved by at most 0.8 ps. The path that the change lengthens is the compare's hit
into the enable of the bucket's clock gates, which now passes the new AND or OR: it lost 10 to 40 ps and keeps at
least 45.7 ps (table bank 1). The last two columns are ``make eco-banks``, which times each layout on its extracted
parasitics with the functional constraints of release 1.2 (``flow/eco_report.tcl``) and takes the worst of each
bank's gate copies. In the same report the hit into ``hit_q`` lost 6 to 27 ps and keeps at least 152.0 ps.

Sign-off
--------

::

  PASS  frozen       8 of 8 items passed, 585 s
  ERROR equiv        5 of 6 items passed, 604 s
          error registers: 1 of 28086 registers' next states are undecided: g_lane[3].u_lane.crc64_q[11]
  PASS  gatesim      24 of 24 items passed, 1115 s
  PASS  rtl          7 of 7 items passed, 1139 s
  PASS  slack        36 of 36 items passed, 4070 s
  PASS  routing      6 of 6 items passed, 8913 s
  PASS  goals        12 of 12 items passed, 0 s
  PASS  faults       2 of 2 items passed, 1262 s
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL kudu_dde_eco (not signed off): 29 passed; failed: equiv; not applicable: antenna, rebuilt, levels, record

The goals of release 1.2::

  setup_slack_ns 0.023256 (at least 0.0209)
  hold_slack_ns 0.00593 (at least 0.005)
  cell_area_um2 19985 (at most 20875)
  power_mw 388.91 (at most 390.5)
  bench_chunk_interval_disabled_cycles 64 (at most 64)
  cells_moved 0 (at most 0)
  cells_removed 0 (at most 20)
  cells_added 94 (at most 150)

The other figures against r8: IR drop 2.42% on VSS (16.95 mV), clock power 17.87 mW, 28,086 registers, 229
crossings, mutants 96.7% and 100% in control logic, coverage 99.7% of lines and 99.5% of branches, DRC and router
violations 0.

Cause of the one failure. ``files.synth`` named the fresh synthesis of the patched RTL. Synthesis draws its cells
anew after any change of the text, so the XOR trees of the lanes differ from those of release 1.1, which the layout
keeps. Against them the sign-off's proof of ``g_lane[3].u_lane.crc64_q[11]`` did not decide within its fixed budget
of conflicts, with the patched RTL synthesized under either release's constraints, and a larger ``patience`` does not
raise that budget. eqcheck proves both netlists equal to the patched RTL (``make eco-equiv``), so nothing is wrong in
the layout; the proof is only out of the check's reach.

Fix. The ECO stage also applies the change to the synthesized netlist of release 1.1 (``make eco-netlist``, 44
cells), and ``files.synth`` names that netlist, whose cells are those of release 1.1. eqcheck proves it equal to the
patched RTL in 1.5 min. On the same build of r9, at commit 801b06a::

  signoff run signoff/kudu_dde_eco.toml -j 10 --only equiv,size --record --out build/kudu_dde_eco/signoff_netlist

  PASS  size         2 of 2 items passed, 52 s
  PASS  equiv        6 of 6 items passed, 83 s
  N/A   record       1 figures were written to runs/signoff.csv, not compared
  figures: synth_cells=85501

and ``gatesim`` passed 24 of 24 on that netlist in the working tree (same files, byte for byte). The layout, and so
every other check of r9, is the same. ``runs/signoff.csv`` now holds r9's figures under ``kudu_dde_eco``, with
``synth_cells`` from the second call, beside r7's under ``kudu_dde``. No single call has yet passed every check of the
ECO's configuration: that is the release run, the next call of ``make signoff`` with ``SIGNOFF_FLAGS=--release``.

Own checks
----------

Every own check of the call exited 0: ``check-floorplan`` (utilization 57.1%, 19,985 um² of cells, SLVT 13.0%, 28,086
scan flops) and its bad copies, ``reset-x`` and ``scan-shift`` with their ``-fail`` targets (21 chains of 1,205
flops, 2 of 1,204 and chain 23 of 373), ``equiv`` and ``equiv-final`` (EQUIVALENT) and ``equiv-final-fail``,
``clock-report`` (insertion 365.3 ps, the listed miss ``clock_insertion``, as in r8) and ``clock-report-fail``,
``bank-slack`` (``runs/r9_bank_slack.rst``), ``hold-buffers`` (5,279: 1,340 register to register, 0 on crossings) and
``hold-buffers-fail``, ``farthest-banks`` (buffer bank 0, table bank 7) and its ``-fail``, ``bench-long``,
``bench-lanes`` (256, 128 and 85 cycles at one, two and three lanes) and every proof on the patched RTL with the
wrong claims refuted. The proofs read the patched sources; the table's harness leaves ``dedup_disable`` unconnected,
so ``proof-writeback`` holds for either value of the bit.

Not checked in r9: the equivalence of the synthesized netlist with the ECO's change against the layout in the same
call as the rest (done in a second call, above). The release run is still to come.
