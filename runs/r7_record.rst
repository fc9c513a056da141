r7: record run of the release 1.1 layout
========================================

Run r7 is the layout of this repository: the clock tree of release 1.1 with the gate clusters cut at the widest gap
and merged within their limits, and the clock gates with tight enables given SLVT on the routed design
(specification, section Clocks; the power attempts in ``runs/r6_clock_trials.rst``). It was built by one call of
``make signoff`` in a fresh clone of commit 4eae92a with ``build/`` linked to an empty folder::

  make signoff RUN_NAME=r7 THREADS=6 SIGNOFF_FLAGS="--release --record" SIGNOFF_THREADS=10

The call rebuilt everything from the sources, wrote the views, and ran the project's own checks and reports, each of
which exited 0, in 35 min (21:27:59 to 22:03:27 UTC). The sign-off then refused the two options together ("CI and
releases compare figures with the record; write it in a run of your own"), so the call ended with exit 2 before the
sign-off ran. The sign-off ran next in the same clone, on that build, with ``--record`` alone::

  signoff run signoff/kudu_dde.toml -j 10 --record --out build/kudu_dde/signoff

It took 2 h 13 min (22:06:37 to 00:19:17 UTC), its largest process peaked at 17.8 GiB, and it wrote
``runs/signoff.csv``. The routed DEF of the call equals that of the trial k7 byte for byte, and so does the routed
repair stage when run at 4 and at 8 threads.

The own checks of the call: ``check-floorplan`` (utilization 57.1%, 19,974 um² of cells, SLVT 13.0%) and its bad
copies, ``reset-x`` and ``scan-shift`` with their ``-fail`` targets, ``equiv`` and ``equiv-final`` (the routed
netlist with 1,234 gate copies folded, EQUIVALENT) and ``equiv-final-fail``, ``clock-report`` (passing only as the
listed miss ``clock_insertion``) and ``clock-report-fail``, ``bank-slack`` (``runs/r7_bank_slack.rst``),
``hold-buffers`` and ``hold-buffers-fail``, ``farthest-banks`` (buffer bank 0 at 291 um, table bank 7) and
``farthest-banks-fail``, ``bench-long``, ``bench-lanes`` and all proofs with the wrong claims refuted.

Verdict
-------

::

  PASS  lock         3 of 3 items passed, 0 s
  ...
  PASS  slack        36 of 36 items passed, 2837 s
  PASS  power        4 of 4 items passed, 4765 s
  PASS  ir           2 of 2 items passed, 7324 s
  PASS  routing      6 of 6 items passed, 7943 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        8 of 8 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS kudu_dde: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals of release 1.1 all pass::

  goals setup_slack_ns pass 0.02254 (at least 0.0209)
  goals hold_slack_ns pass 0.005859 (at least 0.005)
  goals cell_area_um2 pass 19974 (at most 20875)
  goals power_mw pass 388.88 (at most 390.5)

The release bars were not applied in this run; the release run is a separate call of ``make signoff`` with
``SIGNOFF_FLAGS=--release`` from a fresh clone of the commit that holds this record.

Release 1.0 against r6 and r7
-----------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (r4)
     - r6
     - r7
     - release 1.1 target
   * - ``clk`` insertion at SS, least / mean / latest (``make clock-report``)
     - 343 / 378 / 400 ps
     - 317 / 346 / 369 ps
     - 322 / 345 / 365 ps
     - latest at most 300 ps (missed)
   * - ``clk`` insertion at FF, least / mean / latest
     - 249 / 269 / 290 ps
     - 221 / 239 / 260 ps
     - 231 / 246 / 261 ps
     -
   * - clock gates on the tree
     - 841
     - 2,841
     - 2,075
     -
   * - hold buffers, all (``make hold-buffers``)
     - 16,872
     - 5,058
     - 5,269
     - at most 6,000
   * - hold buffers, register to register inside ``clk``
     - 9,504
     - 1,348
     - 1,340
     - at most 2,000
   * - hold buffers: input ports / SRAM inputs / scan shift
     - 3,930 / 1,666 / 1,768
     - 1,780 / 842 / 1,054
     - 1,849 / 795 / 1,093
     -
   * - hold at FF, worst of both modes
     - +1.1 ps
     - +5.1 ps
     - +5.9 ps (shift; functional +6.0 ps)
     - at least +5 ps
   * - setup at SS, worst of both modes and corners
     - +20.9 ps
     - +23.2 ps
     - +22.5 ps, ``egress_tready`` to an egress store gate's enable
     - at least +20.9 ps
   * - cell area
     - 20,875 um²
     - 20,364 um²
     - 19,974 um²
     - below 20,875 um²
   * - power at TT on the workload
     - 390.5 mW
     - 391.9 mW
     - 388.9 mW
     - below 390.5 mW
   * - power: clock / sequential / combinational / macros
     - 14.6 / 22.2 / 38.4 / 315.4 mW
     - 19.7 / 22.5 / 34.3 / 315.4 mW
     - 17.9 / 22.3 / 33.4 / 315.3 mW
     -
   * - port registers, worst offset from the mean at SS (sign-off)
     - 23.1 ps
     - 28.5 ps
     - 23.0 ps
     - within 33.3 ps
   * - SRAM clock lead at SS, least / mean / most
     - 26.5 / 49.3 / 67.2 ps
     - 43.7 / 55.1 / 72.5 ps
     - 35.2 / 56.6 / 71.7 ps
     -
   * - clock slew at the registers, TT
     - 40.6 ps
     - 53.1 ps
     - 43.9 ps
     - at most 60 ps
   * - static IR drop, worst rail
     - 2.42%
     - 2.44%
     - 2.42% (16.9 mV on VSS)
     - at most 3%
   * - utilization (sign-off) / SLVT share (``make check-floorplan``)
     - 58.3% / 10.3%
     - 57.8% / 10.9%
     - 57.5% / 13.0%
     - at most 58% / 25%
   * - worst setup into or out of a bank
     - 116.4 ps
     - 79.9 ps, into buffer bank 3
     - 99.3 ps, into buffer bank 3
     -
   * - wire length, router violations, DRC markers
     - 1.52 m, 0, 0
     - 1.57 m, 0, 0
     - 1.49 m, 0, 0
     -

Power
-----

The clock tree draws 17.9 mW against r6's 19.7 mW. The split made 1,234 gate copies in place of 2,000 within the same
limits of 24 registers and 30 um, since a cut at the widest gap follows the groups in which placement left a gate's
registers and the merge joins the fragments that halving by count left (450 clusters of one or two registers in r6).
Each copy it saves takes a 2.3 fF clock pin off a leaf net and a latch that switches every cycle. The logic draws
33.4 mW against 34.3 mW. The net is 1.6 mW below release 1.0.

Setup
-----

The worst setup paths run from ``egress_tready``, with 270 ps of input delay, through about 200 ps of fanout buffers
to the enables of the egress store gates' copies, which are timed to the clock at the gate, a stage or two ahead of
their registers. With the clusters merged, the routed repair ended these paths at +18.4 ps (trial k1); the 25 LVT
gates whose enable had less than 40 ps of slack took the SLVT flavour of their size on the routed design, whose enable
sets up about 10 ps sooner, and the routed repair then ended at +25.8 ps. The sign-off reads +22.5 ps.

Open
----

- ``clk`` insertion at SS is 365.3 ps at the latest register against the target of 300 ps, listed in
  ``signoff/pending`` after three attempts (``runs/r6_clock_trials.rst``).
- The worst functional slew at SS is 145.7 ps at a gate copy's test enable, against the limit of 150 ps.
- The review's structural fixes C2, C4 and C5 (copies grouped by region, an SRAM lead that holds at FF, chains ordered
  by tree branch) are not tried.
