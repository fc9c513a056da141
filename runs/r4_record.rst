r4: record run of the new grid and clock placement
==================================================

Run r4 is the layout of this repository. It was built stage by stage from the inputs of commit 0892379 at 8
threads, and then ``make signoff`` ran once in a clone of that commit, with the sign-off at 10 threads::

  make signoff RUN_NAME=r4 THREADS=8 SIGNOFF_FLAGS=--record SIGNOFF_THREADS=10

Its ``build/`` held the stage-by-stage build, so the call found every layout stage current. Synthesis ran again
for the RTL of the size parameter and wrote the same netlist byte for byte, so nothing after it ran again. The call
wrote the views, ran the project's own checks and reports, the long testbench run, the testbench at one to three
lanes and the proofs, and ended with the whole sign-off, which wrote ``signoff.csv``. It took 2 h 40 min (05:23:09 to 08:03:19 UTC) of wall time,
and its largest process peaked at 17.0 GiB of memory.

Changes against r3
------------------

- Grid: the core's M5 straps stop 0.54 um from the macros (``MACRO_GRID_HALO``), inside the rows' halo of
  1.08 um. In r3 the VDD straps stopped 0.5 um short of the VDD rail of the top row of the south band, which was
  fed along its 18 nm M1 and M2 rails from up to 22 um away, and the clock buffers on it dropped 3.59%. Two more
  rails beside macro rows had the same gap. Every rail is now within 4.8 um of a via to M5 (22.1 um in r3).
- Clock tree: the main reset synchronizer moves to the ungated leaf whose registers arrive nearest the mean, and
  each chain of ``clk`` ends on its flop clocked nearest the mean (``flow/cts.tcl``). Both are port registers of
  ``clk`` in the functional mode, the chain ends because they drive ``scan_out``.
- Routed repair: setup aims 15 ps above zero.
- Size parameter: the buffer rules below four lanes and the table's lane index at one lane. The four-lane netlist is
  unchanged. ``make signoff`` now runs ``bench-lanes`` and the table write-back proof.
- Clock report: the reset synchronizer's first stage and the chain ends join the port registers.

The grid change moved the placement: most cells by under 2 um (median 0.5 um), and the tree builder then built a
tree 33 ps longer at the same settings, with its root 15 um from the pin and its first level 18 um further north.

Sign-off
--------

The whole run ended::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  size         2 of 2 items passed, 55 s
  PASS  structure    7 of 7 items passed, 77 s
  PASS  bench        15 of 15 items passed, 131 s
  N/A   antenna      the kit has no antenna rules
  PASS  design       14 of 14 items passed, 171 s
  PASS  equiv        6 of 6 items passed, 242 s
  PASS  coverage     3 of 3 items passed, 285 s
  PASS  gatesim      22 of 22 items passed, 541 s
  PASS  mutants      2 of 2 items passed, 746 s
  PASS  rtl          7 of 7 items passed, 814 s
  PASS  grid         7 of 7 items passed, 974 s
  PASS  drc          3 of 3 items passed, 1432 s
  PASS  lvs          7 of 7 items passed, 1875 s
  PASS  power        4 of 4 items passed, 2154 s
  PASS  crossings    9 of 9 items passed, 2222 s
  PASS  placement    4 of 4 items passed, 3296 s
  PASS  macros       11 of 11 items passed, 3539 s
  PASS  ir           2 of 2 items passed, 3720 s
  PASS  electrical   13 of 13 items passed, 4160 s
  PASS  parasitics   3 of 3 items passed, 4162 s
  PASS  slack        36 of 36 items passed, 4166 s
  PASS  corners      11 of 11 items passed, 4166 s
  PASS  exceptions   3 of 3 items passed, 7413 s
  PASS  constrained  19 of 19 items passed, 7414 s
  PASS  clocks       16 of 16 items passed, 7414 s
  PASS  sdc          21 of 21 items passed, 7415 s
  PASS  routing      6 of 6 items passed, 7779 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS kudu_dde: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and its main figures were::

  bench_chunk_interval_cycles=64 bench_buffer_read_cycles=6 bench_probe_cycles=6 synth_cells=85457
  die_area_um2=1.1765e+05 core_area_um2=1.1453e+05 cell_area_um2=20875 wire_length_um=1.5155e+06
  power_mw=390.51 period_ns=0.6666 setup_slack_ns=0.020903 hold_slack_ns=0.0011
  timed_endpoints=1.5346e+05 exceptions=15 excepted_endpoints=908 max_delays_ns=10.667


Flow and sign-off
-----------------

.. list-table::
   :header-rows: 1

   * - figure
     - r3
     - r4
   * - setup after the routed repair (flow's timer), ps
     - +28.4
     - +17.2
   * - hold after both repairs (flow's timer), ps
     - +5.2
     - +3.8 (shift), +5.6 (functional)
   * - setup, sign-off, worst of modes and corners, ps
     - +27.4
     - +20.9
   * - hold, sign-off, ps
     - +4.9
     - +1.1 (shift mode at FF; functional +5.5)
   * - static drop VDD / VSS, %
     - 3.59 / 2.48
     - 2.36 / 2.42
   * - port window at SS, worst, ps
     - 33.9
     - 23.1
   * - power at TT, mW (clock)
     - 388.8 (15.1)
     - 390.5 (14.6)
   * - cell area, um²
     - 20,469
     - 20,875
   * - tree buffers
     - 1,547
     - 1,506
   * - hold buffers
     - 11,146
     - 16,872

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - ``make clock-report``, routed (ps)
     - r3
     - r4
   * - insertion at SS, min / mean / max
     - 311 / 345 / 367
     - 343 / 378 / 400
   * - insertion at FF, min / mean / max
     - 218 / 242 / 262
     - 249 / 269 / 290
   * - spread of all registers at SS
     - 55.7
     - 57.0
   * - port registers, worst offset from the mean, SS / FF
     - 18.1 / 12.2 (stream ports only)
     - 13.7 / 11.3 (with the reset synchronizer and the chain ends)
   * - SRAM clock lead at SS, least / mean / most
     - 26.9 / 51.5 / 69.8
     - 26.5 / 49.3 / 67.2

In the layout before the chain-end change, seven chains ended 30 to 36 ps ahead of the mean at SS by the flow's
timer: ordering each chain latest first ends it on its earliest leaf. Each chain of ``clk`` now ends 366.5 to
387.6 ps, against a mean of 377.9 ps.

Hold buffers
------------

.. list-table::
   :header-rows: 1

   * - class (``make hold-buffers``)
     - r3
     - r4
   * - input ports
     - 3,105
     - 3,930 (3,295 behind ``ingress_tdata``)
   * - SRAM inputs
     - 1,502
     - 1,666
   * - scan shift
     - 1,352
     - 1,768
   * - register to register inside ``clk``
     - 5,125
     - 9,504
   * - crossings
     - 0
     - 0
   * - other
     - 62
     - 4
   * - total
     - 11,146
     - 16,872

Register-to-register buffers are a majority in r4 (56.3%). They pad short paths between branches of unequal depth
below the clock gates: on such a path the launching register sits one or two buffers closer to its gate than the
capturing one, and the 5% early and late derates on both clock paths leave up to 31 ps of hold to make up at FF after
common-path credit. Most were inserted at global routing: 8,125 there against 4,452 in r3, for about as many
failing endpoints (1,827), and the layout before the chain-end change inserted 3,947 there and kept 13,007 in all.
A trial that sized only the cells of failing paths at global routing, instead of all cells, still kept 16,936, so
the sizing is not the cause. The count moves with the placement, as the trials of r3 showed (11,135 to 15,614), and
the tree builder balances the gated branches only coarsely. The buffers take 1,400 um², 6.7% of the cell area, and
the count stands (design review, F16).

Per-bank slack
--------------

``make bank-slack RUN_NAME=r4`` wrote ``runs/r4_bank_slack.rst``: the worst path into a bank is 116.4 ps, into buffer
bank 2 from ``u_buffer.g_group[2].write_data_q2[17]``, and the worst out of a bank is 228.5 ps, out of buffer bank 3
(r3: 101.0 ps into buffer bank 3).

What was not run or is estimated
--------------------------------

- This run was made in a clone whose ``build/`` held the stage-by-stage build of the same inputs, so it did not
  rebuild the layout from an empty folder. The release run rebuilds it from a clean checkout.
- The layout before the chain-end change was judged by an ``ir``-only sign-off run (VDD 2.36%) and the flow's
  timer, not signed off.
- Power and IR drop rest on the macros' typical views and the assumed full-load figures, and leave out glitches.
- The survivor of the mutants check stays a survivor in the sign-off's count (29 of 30): ``proof-release`` shows
  that it is equivalent.
