r6: record run of the release 1.1 clock tree
============================================

Run r6 is the layout of this repository, with the clock tree of release 1.1 on the frozen RTL (specification,
section Clocks). The layout was built stage by stage from commit 03fd21c at 4 threads, and the sign-off ran once on
it, in a clone of commit 9eeada5 whose ``build/`` held that build (later commits change only the equivalence script,
documents and records)::

  signoff run signoff/kudu_dde.toml -j 10 --record --out build/kudu_dde/signoff

It took 2 h 14 min (17:22:54 to 19:36:37 UTC) and peaked at 17.6 GiB, and wrote ``runs/signoff.csv``. The project's
own checks and reports of ``make signoff`` ran on the same build from the main checkout (``gds``, the pictures and
views, ``check-floorplan`` and its bad copies, ``reset-x``, ``scan-shift``, ``equiv``, ``equiv-final`` and their
``-fail`` targets, ``clock-report``, ``bank-slack``, ``hold-buffers``, ``farthest-banks``, ``bench-long``,
``bench-lanes``, the proofs), and each exited 0. ``make clock-report`` passes only as the listed miss
``clock_insertion``.

Verdict
-------

::

  FAIL  goals        7 of 8 items passed, 0 s
          fail power_mw: 391.85 (at most 390.5)
  SIGNOFF FAIL kudu_dde (not signed off): 27 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check of the sign-off passed but the project's own power goal, which release 1.1 set below release 1.0's
390.5 mW. The miss is listed in ``signoff/pending``.

Release 1.0 against r6
----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (r4)
     - r6
     - release 1.1 target
   * - ``clk`` insertion at SS, least / mean / latest (``make clock-report``)
     - 343 / 378 / 400 ps
     - 317 / 346 / 369 ps
     - latest at most 300 ps (missed)
   * - ``clk`` insertion at FF, least / mean / latest
     - 249 / 269 / 290 ps
     - 221 / 239 / 260 ps
     -
   * - hold buffers, all (``make hold-buffers``)
     - 16,872
     - 5,058
     - at most 6,000
   * - hold buffers, register to register inside ``clk``
     - 9,504
     - 1,348
     - at most 2,000
   * - hold buffers: input ports / SRAM inputs / scan shift
     - 3,930 / 1,666 / 1,768
     - 1,780 / 842 / 1,054
     -
   * - hold at FF, worst of both modes
     - +1.1 ps
     - +5.1 ps
     - at least +5 ps
   * - setup at SS, worst of both modes and corners
     - +20.9 ps
     - +23.2 ps
     - at least +20.9 ps
   * - cell area
     - 20,875 um²
     - 20,364 um²
     - below 20,875 um²
   * - power at TT on the workload
     - 390.5 mW
     - 391.9 mW
     - below 390.5 mW (missed)
   * - power: clock / sequential / combinational / macros
     - 14.6 / 22.2 / 38.4 / 315.4 mW
     - 19.7 / 22.5 / 34.3 / 315.4 mW
     -
   * - port registers, worst offset from the mean at SS (``make clock-report``)
     - 13.7 ps
     - 26.9 ps
     - within 30 ps
   * - SRAM clock lead at SS, least / mean / most
     - 26.5 / 49.3 / 67.2 ps
     - 43.7 / 55.1 / 72.5 ps
     -
   * - clock slew at the registers, TT
     - 40.6 ps
     - 53.1 ps
     - at most 60 ps
   * - static IR drop, worst rail
     - 2.42%
     - 2.44%
     - at most 3%
   * - utilization / SLVT share
     - 58.3% / 10.3%
     - 57.8% / 10.9%
     - at most 58% / 25%
   * - worst setup into or out of a bank (``runs/r6_bank_slack.rst``)
     - 116.4 ps
     - 79.9 ps, into buffer bank 3
     -
   * - wire length, router violations, DRC markers
     - 1.52 m, 0, 0
     - 1.57 m, 0, 0
     -

Power
-----

The clock tree now draws 19.7 mW against 14.6 mW, and the logic 34.3 mW against 38.4 mW. The 2,841 clock gates
(841 in release 1.0, many of the copies clocking one or two registers) add about 4.2 pF of clock pins and their latches'
internal power at every edge, and the 62 upper clock nets at double width add wire capacitance. The 11,800 hold
buffers that went took 4.1 mW off the logic, since most of them sat on the ingress data, which switches on every
beat. The net is 1.35 mW over release 1.0. The causes that the trials support for the next layout: no span split
of gates with few registers, gate copies sized by their load rather than all ``ICGx5``,
and double width only on the nets from the pin to the middle of the die.

Not checked
-----------

The release bars (``--release``) were not applied, and the views of this layout were written but not handed off.
