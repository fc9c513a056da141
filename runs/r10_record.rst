r10: record run of release 1.2
==============================

Run r10 is the first layout of release 1.2 as a new layout of the RTL: the change of ``CONTROL.dedup_disable``
(interface document, section Deduplication off), and a lane that goes ahead of egress at every lane count, which
sustains one chunk every 64 cycles for three streams in step by sector and for two to four streams out of phase. It
was built by one call of ``make signoff`` in a fresh clone of commit 6abfeb7 with ``build/`` linked to an empty
folder::

  make signoff RUN_NAME=r10 THREADS=8 SIGNOFF_FLAGS=--record SIGNOFF_THREADS=10

It started at 23:43:07 UTC. The flow took about 6 min to GDS, the views and the project's own checks ran to about
01:45 (the testbench at one to three lanes alone about 40 min, with the 22 offset patterns), and the sign-off with
``--record`` had not ended by 04:10, when this record was written. CI runs and layout trials shared the machine for
part of the time; the grid check ended at 7,801 s against 2,302 s in run r8. The clone had no lock beside it, so the
sign-off's lock check read ``N/A``.

The routed DEF and netlist equal those of the same flow run stage by stage in a working tree (trial r10 below) byte
for byte (``cmp``).

The rate patterns
-----------------

The ``offsets`` patterns of the testbench write fresh chunks sector by sector with ``ingress_tvalid`` high and both
readies high: three streams taking turns by sector in step, and two, three or four streams where stream i joins the
round robin i x k packets after stream 0 (k from 1 to 7). Each prints the mean interval between descriptors 33 and
192, and the worst is printed as ``FIGURE chunk_interval_cycles``. They run inside the ``dedup_disable`` run of the
sign-off and alone as ``offsets`` in the project's run lists. At four lanes, in cycles per chunk:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - pattern
     - before the mend
     - after
   * - three streams in step
     - 84.03
     - 64.14
   * - two streams, k = 1 to 7
     - 64.00 (k = 1), 77.81 to 84.48
     - 64.00
   * - three streams, k = 1 to 7
     - 77.54 to 83.45
     - 64.03 to 64.14
   * - four streams, k = 1 to 7
     - 79.13 to 86.06
     - 64.00 to 64.09

The excess over 64.00 is the start: four patterns measured over descriptors 321 to 1,280 give 64.00. At one, two and
three lanes every pattern takes 256.00, 128.00 and 85.33 cycles per chunk.

At four lanes egress went ahead of the lanes, so a lane that met egress in one bank lost its cycle for good. With three
streams in step a wait count over descriptors 33 to 192 showed ingress held behind egress for 2,813 cycles and egress
never held; with the mend egress waits 126 cycles in all (118 of them before descriptor 32) and ingress never. The
rule that below four lanes lets the allocator wait for a draining bank was tried at four lanes too: alone it left 21
of the 22 patterns at 79.3 to 83.6, and with the lane rule it gave the same figures as the lane rule alone but left
more partial chunks in random traffic (seed 10: 419 against 406), so it stays below four lanes. Streams that take
turns in random order by sector run at 66 to 74 cycles per chunk after the mend (82 to 86 before); the
specification does not promise the target for them.

Flow changes
------------

The first layouts of the patched RTL, built by the flow of release 1.1, ended the routed repair at +8.5 ps of
setup, and the sign-off's slack check then read -5.7 ps on ``egress_tready`` into the enable of an egress store
gate's copy (trial L1 below)::

  fail setup/func/SS: -0.005653 ns (at least 0), egress_tready to u_egress.g_store[0].u_gate.u_icg_split2/ENA

The port budgets count from the register whose clock arrives nearest the mean, which the sign-off's helper picks when
the constraints are read. The flow read them right after the database, before any parasitics, so its timer picked
``u_order.result1_ref_q[10]`` at 399.0 ps, while the sign-off picked ``u_order.bucket_entry_q[161]`` at 417.8 ps on
the extracted wires: the flow saw each input 19 ps earlier than the sign-off. Read after the SPEF of the same
database, the flow's timer found -3.2 ps on that path.

Both routed repairs now read the constraints after the extracted parasitics, through a written SPEF. Read after an
extraction kept in the session, the timer found -26 ps of hold at FF on paths that the SPEF of the same wires reads
at +6.6 ps, and the shift-mode repair spent hold buffers on them (trial M2). Global routing keeps reading them with
the database: read after the estimate of the global routes, even with the estimate made again, the timer found up to
-84 ps of hold between lane registers and the repair put in 8,438 hold buffers (trials M3 and M4).

Every routed stage (route, eco and shift_eco) now also stops on a router violation or a wiring fault that
``signoff/pending`` does not list, and ``make route-checks-fail`` shows the check rejecting a report with one
violation, none, one in another form, and a net with its wiring removed.

The layout of the patched RTL was first built by the flow of release 1.1 at 8 threads, stage by stage, and judged
on the flow's routed repair and, where marked, on the sign-off's slack check. Each row changes one thing against the
row it names. Setup is the worst functional slack at SS after the routed repairs, read by the flow's timer with the
constraints read after the extracted parasitics (the reading of the sign-off, see below) unless the row says
otherwise; hold is at FF.

.. list-table::
   :header-rows: 1
   :widths: 8 44 12 10 14 12

   * - trial
     - change
     - setup (ps)
     - hold (ps)
     - hold buffers
     - clk insertion (ps)
   * - B
     - release 1.1 rebuilt from e8c6362, for comparison
     - +25.8 (flow as before)
     - +7.3
     - 5,269
     - 365.3
   * - L1
     - both rules of the trial mend (allocator waits for a draining bank, lane ahead of egress) and SRAM check
       derates of 1.10, flow of release 1.1
     - +8.5 (flow as before), -3.2, sign-off -5.7
     - +7.1, sign-off +6.9
     - 7,093 (1,847 at SRAM inputs)
     - 403.0
   * - F1, F2, F3
     - against L1: the RTL change of release 1.2 alone (F1), with the trial mend (F2), with the derates (F3), flow as
       before
     - +19.5, +17.4, +13.9 (flow as before)
     - +7.5, +7.0, +7.4
     -
     - CTS latency up to 419, 434, 418
   * - L2
     - L1 with the constraints read after the parasitics in global routing and both routed repairs (global routing
       then read bogus hold, see M3)
     - -26.5
     - +5.2
     -
     -
   * - M2
     - F2 with the constraints read after the parasitics as in L2
     - +22.3 after the functional repair, +3.1 after the shift repair
     - +5.2
     -
     -
   * - M3
     - M2 with the shift repair's parasitics through a SPEF
     - +12.1
     - +6.6
     - 12,774 (6,406 register to register)
     - 418.0
   * - M5
     - M3 with global routing reading the constraints with the database again
     - +16.4
     - +7.0
     - 7,665
     -
   * - D
     - r10 with the SRAM check derates of 1.10
     - +11.5
     - +7.4
     - 7,695 (2,639 register to register)
     - 365.5
   * - r10
     - M5 with the final mend, a lane ahead of egress alone
     - +27.5
     - +5.4
     - 6,283
     - 401.0

At the tree stage the tree of r10 spans 394.4 to 431.8 ps with 457 leaf buffers on 9 to 10 levels, where that of
release 1.1 (B) spans 361.9 to 392.2 ps with 487 on 9 to 12. The other trials fall between and beyond (F2: 399.2 to
434.1 ps with 295 leaf buffers; D: 360.3 to 395.5 ps with 500 on 7 to 9), so small changes of the netlist or the
constraints move the tree by tens of picoseconds, and the cause is not found. Three of its options on the trial mend's netlist left the tree as it was: evening out
the standing tree (``repair_clock_tree``), skew spent on data paths (``-useful_skew 30``) and waiting for late
inputs (``-latency_for_inputs 30``). The routed repair with rounds for any gain and a higher price on period made no
gain on L2's paths.

The testbench
-------------

The testbench of release 1.1 is locked. Run r10 used the tests of release 1.2 folded into ``tb/``, with the lock
not compared, since the clone had no lock beside it (``N/A lock``). The tests then moved into ``eco/tb.patch``,
which ``make testbench`` applies to a copy that equals the files r10 used byte for byte; on that copy ``signoff
lock`` passes, and lock, design and bench passed again (16 of 16 bench items), as did ``make ci`` from a clean clone
with the lock beside it.

Sign-off
--------

The whole run ended::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  N/A   lock         (no locked files beside the clone, so nothing was compared)
  PASS  size         2 of 2 items passed, 83 s
  PASS  structure    7 of 7 items passed, 112 s
  PASS  design       14 of 14 items passed, 144 s
  N/A   antenna      the kit has no antenna rules
  PASS  crossings    9 of 9 items passed, 499 s
  PASS  equiv        6 of 6 items passed, 667 s
  PASS  coverage     3 of 3 items passed, 676 s
  PASS  bench        16 of 16 items passed, 704 s
  PASS  rtl          7 of 7 items passed, 1160 s
  PASS  placement    4 of 4 items passed, 1265 s
  PASS  lvs          7 of 7 items passed, 2064 s
  PASS  gatesim      24 of 24 items passed, 2249 s
  PASS  mutants      2 of 2 items passed, 2484 s
  PASS  drc          3 of 3 items passed, 2708 s
  PASS  electrical   13 of 13 items passed, 4954 s
  PASS  parasitics   3 of 3 items passed, 4958 s
  PASS  slack        36 of 36 items passed, 4967 s
  PASS  corners      11 of 11 items passed, 4967 s
  PASS  grid         7 of 7 items passed, 7801 s

The remaining checks (exceptions, constrained, clocks, sdc, power, macros, ir, routing), the goals and the record
were still running. ``runs/signoff.csv`` is therefore not renewed by r10.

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
     - +116.9
     - +154.6
     - +4.1
   * - shift
     - +5,642.8
     - +6,024.6
     - +6,226.0
     - +4.1

Hold at FF, +4.1 ps, misses the goal of +5 ps that release 1.1 set, on ``ingress_tdata[296]`` into
``u_ingress.port_data[296]`` through two hold cells. The input's budget counts from
``g_lane[3].u_lane.g_entry[1].entry_q[72]``, the register at the mean arrival at FF, and the port gate's copy that
clocks the capturing register is 40 ps later. The flow's repairs time both corners in one session, where the timer
picks one reference register for both, and ended at +5.4 ps. The miss is listed in ``signoff/pending`` with its fix:
repair hold at FF with the constraints read in a session of the fast corner alone.

Own checks
----------

All own checks of the call passed, two of them as misses listed in ``signoff/pending``:

- ``make clock-report``: ``clk`` insertion at SS 356.8 to 401.0 ps, mean 385.0 ps, over the limit of 300 ps
  (listed); port registers within 17.0 ps of the mean; SRAM lead 32.8 to 95.6 ps, mean 56.2 ps; 93.6% of registers
  behind a gate.
- ``make hold-buffers``: 6,283 hold buffers (inputs 2,094, SRAM inputs 1,179, scan shift 1,098, register to
  register inside ``clk`` 1,750), over the limit of 6,000 (listed).
- ``make check-floorplan`` and its bad copies: utilization 57.0% (19,911 um² of cells), SLVT 12.2%, 28,086 scan
  flops.
- ``make bank-slack``: worst 93.6 ps into buffer bank 2 (``runs/r10_bank_slack.rst``).
- ``make farthest-banks``: buffer bank 0 (291 um) and table bank 7 (431 um), both measured by the latency run.
- The four-state reset check, the scan shift check through all 24 chains, the equivalence of the synthesized and
  the routed netlist, the long counters run, the testbench at one to three lanes (256, 128 and 85 cycles per chunk
  on the workload, and on every offset pattern) and the proofs, each with its failing case.

Open
----

- The rest of this sign-off, the hold goal (a new layout with the fix above and a new recorded run), and then the
  release run of release 1.2, from a fresh clone with the lock beside it.
- ``clk`` insertion 401.0 ps and 6,283 hold buffers, listed.
- The SRAMs' setup and hold times at their typical values (trial D gives the figures with 10% on them).
