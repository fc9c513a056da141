r3: clean-checkout sign-off
===========================

Run r3 is the layout of this repository. It was built by one call of ``make signoff`` in a fresh clone of commit ff15846,
with ``build/`` linked to an empty folder, with the flow at 8 threads and the sign-off at 10::

  make signoff RUN_NAME=r3 THREADS=8 SIGNOFF_FLAGS=--record SIGNOFF_THREADS=10

The call rebuilt everything from the sources, wrote the views, ran the project's own checks and reports and the
long testbench run, and ended with the whole sign-off, which also wrote ``signoff.csv``. Its routed DEF is the same,
byte for byte, as that of the stage-by-stage build of the same inputs at 8 threads, and the clean rebuild of r2's
commit at the start of this work gave r2's DEF byte for byte too, so no stage reads anything that the checkout does
not hold.

It took 2 h 49 min (01:21:44 to 04:11:15 UTC) of wall time, and its largest process peaked at 17.5 GiB of memory (21.9 GiB in use on the
machine at most).

Three earlier calls did not finish. The first combined ``--release`` with ``--record``, which the sign-off refuses,
since a release compares its figures with the record. The second was stopped when the sign-off's own run list was
found still to measure buffer bank 3, and the third when its crossings check failed the reset-bypass entry, which
matches nothing on this netlist (below).

Changes against r2
------------------

- Exceptions narrowed to what their reasons cover (below). Synthesis reads the same constraints, so the netlist and
  with it the whole layout changed.
- Clock tree with leaf clusters of at most 32 registers and double spacing on the upper half of its levels (trials
  V1 to V3 below).
- Own reports added to ``make signoff``: hold buffers by class, clock-gated share, per-bank slack by bank
  (``r3_bank_slack.rst``), the south pin table of the abstract held to the frozen order, the farthest banks held to
  the latency run, the long counter run, and stand-alone constraints and the scan-inserted netlist in the views.
- The latency run measures buffer bank 0 and table bank 7, the farthest from the south port registers.
- The crossing entry for the reset bypass is gone: on this netlist ``scan_mode = 0`` closes the bypass gate, so
  ``rst_n`` reaches only the synchronizer.

Sign-off
--------

The whole run ended::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 72 s
  PASS  structure    7 of 7 items passed, 92 s
  PASS  bench        15 of 15 items passed, 150 s
  PASS  design       14 of 14 items passed, 156 s
  N/A   antenna      the kit has no antenna rules
  PASS  equiv        6 of 6 items passed, 241 s
  PASS  coverage     3 of 3 items passed, 248 s
  PASS  placement    4 of 4 items passed, 450 s
  PASS  gatesim      22 of 22 items passed, 625 s
  PASS  mutants      2 of 2 items passed, 678 s
  PASS  rtl          7 of 7 items passed, 757 s
  PASS  crossings    9 of 9 items passed, 1367 s
  PASS  grid         7 of 7 items passed, 1888 s
  PASS  parasitics   3 of 3 items passed, 3363 s
  PASS  electrical   13 of 13 items passed, 3363 s
  PASS  corners      11 of 11 items passed, 3379 s
  PASS  slack        36 of 36 items passed, 3380 s
  PASS  drc          3 of 3 items passed, 3464 s
  PASS  lvs          7 of 7 items passed, 3481 s
  PASS  exceptions   3 of 3 items passed, 7284 s
  PASS  constrained  19 of 19 items passed, 7284 s
  FAIL  clocks       15 of 16 items passed, 7285 s
          fail port_skew/func/SS/clk: 0.033851 ns (at most 0.03333), u_main_reset_sync.u_sync.first_stage$_DFF_P_/CLK at 0.3133, mean 0.3471; 2 of 1365 port registers over
  PASS  sdc          21 of 21 items passed, 7286 s
  PASS  macros       11 of 11 items passed, 7487 s
  PASS  power        4 of 4 items passed, 7762 s
  FAIL  ir           1 of 2 items passed, 8369 s
          fail drop/VDD: 3.5911 % (at most 3), 25.1 mV at clkbuf_0__032427_ (192.726, 22.95)
  PASS  routing      6 of 6 items passed, 8905 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL kudu_dde (not signed off): 26 passed; failed: ir, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

and its main figures were::

  bench_chunk_interval_cycles=64 bench_buffer_read_cycles=6 bench_probe_cycles=6 synth_cells=85457
  die_area_um2=1.1765e+05 core_area_um2=1.1453e+05 cell_area_um2=20469 wire_length_um=1.4789e+06
  power_mw=388.78 period_ns=0.6666 setup_slack_ns=0.027357 hold_slack_ns=0.004942
  timed_endpoints=1.5346e+05 exceptions=15 excepted_endpoints=908 max_delays_ns=10.667


Clock tree
----------

A trunk from the ``clk`` pin to the centre of the registers was laid out first, as the plan describes, on the netlist
of r2: three ``BUFx24`` buffers 170 um apart from (2.2, 10.1) um to (257.2, 77.6) um, on M6 and M7 at double width
and spacing, with the same balanced tree built below its last buffer (trial T). Built from the pin, the tree of r2
had seven to ten levels, and below the trunk it still had ten to eleven, so the trunk only added its own delay. A
variant that built the trees of the gated nets one by one below the trunk (``-clk_nets``) left them unbalanced, with
gated branches 70 to 106 ps long and a setup miss of 205 ps at the tree stage, and was stopped there.

The narrowed constraints changed the netlist, and on it the stock tree settings gave eleven levels and 57 ps of
spread. Trials V1 to V3 changed one setting each from that base, judged on the routed design. The latest path of
the base passed ten cells, and its leaf buffers drove 40 to 49 registers at 28 to 45 ps, so smaller leaf clusters
were tried, and double spacing for the long wires of the upper levels.

.. list-table::
   :header-rows: 1

   * - ``make clock-report``, routed (ps)
     - r2
     - trial T (trunk)
     - r3 base (clusters of 64)
     - V1 (double spacing)
     - V2 (clusters of 32)
     - r3 = V3 (both)
   * - insertion at SS, min / mean / max
     - 297 / 322 / 340
     - 364 / 385 / 410
     - 331 / 369 / 388
     - 328 / 365 / 387
     - 316 / 348 / 370
     - 311 / 345 / 367
   * - insertion at FF, min / mean / max
     - 207 / 224 / 245
     - 248 / 269 / 295
     - 235 / 259 / 275
     - 234 / 257 / 276
     - 221 / 244 / 265
     - 218 / 242 / 262
   * - spread of all registers at SS
     - 43.3
     - 46.1
     - 57.2
     - 59.1
     - 54.3
     - 55.7
   * - port registers, worst offset from the mean, SS / FF
     - 20.4 / 13.5
     - 17.2 / 13.1
     - 14.2 / 9.0
     - 17.0 / 11.4
     - 18.3 / 12.3
     - 18.1 / 12.2
   * - SRAM clock lead at SS, least / mean / most
     - 20.9 / 50.1 / 62.2
     - 29.9 / 53.3 / 72.8
     - 22.6 / 50.8 / 84.4
     - 23.1 / 51.0 / 82.4
     - 28.3 / 51.6 / 71.2
     - 26.9 / 51.5 / 69.8
   * - tree buffers
     - 1,419
     - 1,283
     - 1,374
     - not counted
     - not counted
     - 1,547
   * - hold buffers, final
     - 11,147
     - 12,334
     - 14,570
     - 15,614
     - 11,135
     - 11,146
   * - setup after the routed repair (flow's timer)
     - +29.8
     - +21.3
     - +8.7
     - +13.9
     - +13.2
     - +28.4
   * - hold after both repairs (flow's timer)
     - +5.6
     - +5.3
     - +5.3
     - +5.3
     - +5.2
     - +5.2

Clock power is measured only by the whole sign-off: 14.2 mW in r2 and 15.1 mW in r3. The specification's
insertion budget is re-derived from these stages (section Clocks): 380 ps at SS at the latest register.

Hold buffers
------------

``make hold-buffers`` classes each hold buffer of the final database by the paths through it, taking the first rule
that holds: scan shift (every endpoint a scan input or enable, or ``scan_out``), input ports (a start point is a data
input), SRAM inputs (an endpoint is a macro pin), crossings (start and end on different clocks), register to
register inside ``clk``, and other.

.. list-table::
   :header-rows: 1

   * - class
     - r2
     - r3
   * - input ports
     - 3,430
     - 3,105 (2,562 behind ``ingress_tdata``)
   * - SRAM inputs
     - 1,509
     - 1,502
   * - scan shift
     - 1,266
     - 1,352
   * - register to register inside ``clk``
     - 4,749
     - 5,125
   * - crossings
     - 0
     - 0
   * - other
     - 193
     - 62
   * - total
     - 11,147
     - 11,146

No class holds a majority. Register-to-register buffers follow the spread of the tree and the 5% early and late
derates on both clock paths. The input-port buffers, about four for each bit of ``ingress_tdata``, pay for an input
with no minimum delay measured from a register near the mean arrival: the reference gets the early derate and the
capturing register the late one, and common-path credit does not apply to an input delay, so a register at the
mean still needs about 45 ps of data delay at FF.

A trial on the netlist of r2 (F) moved the gates over the input registers so that they landed 15 ps ahead of the
mean, as intended, where they had landed 4 ps after it: input-port buffers fell by 559, register-to-register buffers
rose by 836 because the same registers launch into the ingress pipeline, and setup fell by 9 ps. The gate moves of
r2 were kept.

Exceptions
----------

Run r2 reported 58,758 excepted endpoints of 153,466 timed, in 15 exceptions over both modes. They were counted
with OpenSTA at SS on the routed design of r2: path exceptions by the distinct endpoints that the paths from and to
their objects reach with the exception removed, and case analysis by the endpoints whose worst slack appears,
disappears or changes without the line. The sign-off counts case analysis as no excepted endpoint, so its figure is
the sum of the path exceptions.

.. list-table::
   :header-rows: 1

   * - mode
     - exception
     - r2 endpoints
     - what they were
     - r3 endpoints
   * - func
     - ``scan_mode`` held at 0
     - 3
     - two pins of the reset bypass gates and one hold check in the ring registers
     - 3
   * - func
     - ``scan_en`` held at 0
     - 28,916
     - the scan enable pin of every scan flop and clock gate
     - 28,916
   * - func
     - bound and no hold from ``rst_n``
     - 9 and 9
     - the synchronizer's first stage, and through the bypass gate, which the timer does not close at ``scan_mode`` 0, seven reset pipeline flops and the gate pin
     - 1 and 1
   * - func
     - bound and no hold from ``ring_rst_n``
     - 2 and 2
     - the first stage and a bypass gate pin
     - 1 and 1
   * - func
     - ``clk`` to ``ring_clk``, bound and no hold
     - 155 and 155
     - three synchronizer first stages and 152 registers that copy held counters
     - 155 and 155
   * - func
     - ``ring_clk`` to ``clk``, bound and no hold
     - 71 and 71
     - three first stages and 68 registers that take held configuration
     - 71 and 71
   * - shift
     - ``scan_mode`` held at 1
     - 8
     - hold of six reset pipeline flops and two bypass gate pins
     - 8
   * - shift
     - ``clk`` to ``ring_clk``, bound and no hold
     - 536 and 536
     - the 155 above, and 381 scan enable pins of ``ring_clk`` flops reached by ``scan_en``, whose input delay is given against both tester clocks
     - 155 and 155
   * - shift
     - ``ring_clk`` to ``clk``, bound and no hold
     - 28,606 and 28,606
     - the 71 above, and 28,535 scan enable pins of ``clk`` flops reached the same way
     - 71 and 71

The reset and clock-to-clock exceptions now end at the first stages of the synchronizers and at the registers that
take held data, found by name pattern, so each covers what its comment gives as the reason. The ``scan_en`` paths
that the shift-mode exceptions hid are now timed as synchronous to both tester clocks, which run in phase. The
sign-off's audit of the narrowed constraints on r2's layout gave ``excepted_endpoints=908`` (456 in func, 452 in
shift), and r3 gave ``excepted_endpoints=908``. Case analysis stays as it was: holding ``scan_en`` and ``scan_mode`` is what the
functional mode is.


What was not run or is estimated
--------------------------------

- The ir check failed ``drop/VDD``: 3.59% (25.1 mV) against 3%, worst at ``clkbuf_0__032427_``, the root buffer of
  a gated branch, at (192.7, 23.0) um in the south band. r2 dropped 2.60% with the same grid and a tree of leaf
  clusters of 64, so the cause is the denser tree of r3 (1,547 tree buffers against 1,419), whose large roots sit
  among the port registers. The trials judged the tree by timing and hold alone, so none of them saw it. A new
  layout must spread those roots or strengthen the grid under the south band, and keep the gains of the tree.
- The clocks check failed one item, ``port_skew/func/SS/clk``: 33.9 ps against the window of 33.3 ps (5% of the
  period). 2 of the 1,365 registers that the check counts on port paths are over, the worst being the first stage
  of the main reset synchronizer, clocked at 313.3 ps against a mean of 347.1 ps. The clock report of the project
  counts only the stream ports and gave 18.1 ps, so it did not show this. The fix is to hang the reset
  synchronizers' clock pins on taps near the mean, as the port gates are, in a new layout; until then the item is in
  ``signoff/pending``.
- The size parameter misses below four lanes (``signoff/pending``). ``make -f tools/bench.mk bench-lanes`` fails on
  the frozen RTL: one lane does not elaborate, and two and three lanes take 161.5 and 104.4 cycles per chunk against
  128 and 85.3. A change to the buffer arbiter and the slot allocator that applies only below four lanes met 256,
  128 and 85.3 cycles in a copy, with the 4-lane synthesized netlist unchanged byte for byte, but it is an RTL change
  after freeze and is not in this run.
- The survivor of the mutants check stays a survivor in the sign-off's count (29 of 30), because it is an
  equivalent mutant: ``proof-release`` shows that the term cannot change the release. ``proof-probe`` shows the
  uncovered branch of ``kudu_lane`` cannot be reached. ``make signoff`` of r3's commit did not yet call the proofs;
  they passed on their own in 8 min 27 s (``make -f tests/formal/formal.mk proof proof-fail``).
- Coverage leaves ``kudu_reset_sync.sv`` line 19 (the test bypass, which functional runs never open) and
  ``kudu_ring_main.sv`` line 112 (covered only by the long counters run, which the sign-off does not count).
- The release bars (``signoff run --release``) were not run. They compare with the record that this run wrote and
  allow nothing open, so they wait for the size parameter.
- The trial layouts (T, F, V1 to V3) were judged with the flow's timer and ``make clock-report``, not signed off,
  and their clock power was not measured.
- Power and IR drop rest on the macros' typical views and the assumed full-load figures, and leave out glitches.
- Seen in the table RTL while writing the probe proof, and not checked: a new grant to a table bank takes priority
  over a pending insert write-back in the same cycle, so that write-back looks dropped. If it can occur, an entry is
  lost and a later duplicate of that chunk is committed as unique, which costs deduplication but not data.
