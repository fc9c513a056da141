r2: frozen outline, second whole sign-off
=========================================

Run r2 is the first layout of the frozen RTL (commit afaf554) on the outline fixed from the routed cell area of r1,
built from commit 6fe818c with ``make shift_eco`` and ``make gds``, and taken through the whole sign-off with
``signoff run signoff/kudu_dde.toml --record``. It carries the fixes for every failure of r1.

Changes against r1
------------------

- Outline from 58% of r1's routed cell area (21,013 um²) plus the macros at 2:1: core 478.764 x 239.220 um, die
  483.084 x 243.540 um.
- Each SRAM clock pin hangs on the tree through a tap buffer and a pin buffer, aimed from the mean arrival of the
  registers that launch into it and measured once before the tap is chosen again. Tree leaves may reach 60 ps of slew.
- Dense M5 straps (1.08 um pitch) over the macros, and M7 straps at the mesh's pitch of 10.8 um.
- A routed repair in shift mode after the functional one, and the ``scan_en`` tree repaired at stitching.
- Scan ports with 30% of the period outside in functional mode.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r1
     - r2
   * - hold buffers at the tree stage
     - 13,004
     - 7,763
   * - WNS, routed and repaired (flow's timer, ps)
     - +15.0
     - +29.7
   * - hold, routed and repaired (flow's timer, ps)
     - +4.6
     - +5.6
   * - router DRC after detailed routing
     - 0
     - 0
   * - cell area (um²), utilization
     - 21,013, 58.5%
     - 20,397, 57.5%
   * - SLVT share of cells
     - 12.5%
     - 13.5%
   * - ``clk`` insertion at SS, min / mean / max (ps)
     - 344 / 365 / 386
     - 297 / 322 / 340
   * - port registers, worst offset from the mean (SS / FF, ps)
     - 14.0 / 6.7
     - 20.4 / 13.5
   * - SRAM clock lead at SS, least / mean (ps)
     - -21.5 / 14.2
     - 20.9 / 50.1
   * - worst static drop (router's own analysis, mV)
     - 8.2
     - 2.5

The clock report (``make clock-report``) and the per-macro slack table (``r2_bank_slack.rst``, worst 104.3 ps into
``u_buffer.g_bank[2].g_slice[2]``) come from this layout. The own checks all passed on it: floorplan (57.5%
utilization, 13.5% SLVT, pins, macros, layers), its seven bad copies rejected, scan shift through all 24 chains
and the two swapped chains reported, four-state reset on the RTL and the netlist with its bad input reported, and
equivalence of the synthesized and the routed netlist with the RTL.

Sign-off
--------

See ``signoff.csv`` for the recorded figures. Every check of the whole run is listed below with its time on 8
threads, in the order it ended::

  PASS  structure    7 of 7       PASS  power        4 of 4
  PASS  design       14 of 14     PASS  electrical   13 of 13
  PASS  bench        15 of 15     PASS  parasitics   3 of 3
  PASS  coverage     3 of 3       PASS  slack        36 of 36
  PASS  equiv        6 of 6       PASS  corners      11 of 11
  PASS  gatesim      22 of 22     PASS  macros       11 of 11
  PASS  mutants      2 of 2       PASS  ir           2 of 2
  PASS  rtl          7 of 7       PASS  lvs          7 of 7
  PASS  grid         7 of 7       PASS  drc          3 of 3
  PASS  crossings    10 of 10

Open
----

The insertion delay of ``clk`` at SS is 322 ps on average against the plan's budget of 250 ps. The farthest
register lies about 710 um of wire from the ``clk`` pin at the south end of the west edge, which costs about
250 ps before any clock gate or leaf, so the budget needs another pin place or a faster trunk. The miss stands in
``signoff/pending``. The sign-off does not judge insertion delay, and its clock and slack checks pass.
