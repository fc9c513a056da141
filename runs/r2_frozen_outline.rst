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

The whole run ended ``SIGNOFF PASS kudu_dde: 28 passed`` (frozen, antenna, rebuilt, levels, faults and record not
applicable) in 2 h 7 min on 8 threads, and wrote ``signoff.csv``. Its main figures::

  setup_slack_ns=0.029795 hold_slack_ns=0.005448 power_mw=388.08 cell_area_um2=20397
  die_area_um2=1.1765e+05 wire_length_um=1.4653e+06 synth_cells=85319 timed_endpoints=1.5347e+05

.. list-table::
   :header-rows: 1

   * - check
     - r2 figure
   * - slack
     - setup +29.8 ps, hold +5.4 ps, both modes at every corner
   * - ir
     - 2.60% (18.2 mV), against 8.4% in r1
   * - clocks
     - latency 328 ps, skew 43.8 ps, port-register skew 26.9 ps, clock slew 41 ps
   * - placement
     - 57.9% utilization by the sign-off's count
   * - electrical, sdc, crossings, structure, mutants
     - pass, each of them a failure in r1

Every other check passed as well: lock, size, design, bench, coverage, equiv, gatesim, rtl, grid, power,
parasitics, corners, macros, lvs, drc, routing, exceptions, constrained and goals.

Open
----

The insertion delay of ``clk`` at SS is 322 ps on average against the plan's budget of 250 ps. The farthest
register lies about 710 um of wire from the ``clk`` pin at the south end of the west edge, which costs about
250 ps before any clock gate or leaf, so the budget needs another pin place or a faster trunk. The miss stands in
``signoff/pending``. The sign-off does not judge insertion delay, and its clock and slack checks pass.
