r1: first routed design and first whole sign-off
================================================

The placed design of p2 was taken through scan stitching, the clock trees, global and detailed routing, a
routed repair on extracted parasitics and the GDS merge, and then through the whole sign-off in both modes
(``signoff run signoff/kudu_dde.toml``, 2 h 20 min on 8 threads). The RTL was that of commit e139869 and the flow
that of 669e136. The level is flat, so flat timing is the sign-off's own
timing and there is no hierarchy to time across.

Clock tree
----------

The first tree put 24,137 hold buffers into the design. A survey of the hold endpoints before repair
(fast corner) showed where they came from::

  6236 SDFH -> SDFH/SI      scan shift paths between flops on different clock branches
   595 PORT -> SDFH/D       inputs with no minimum delay into port registers
   220 SDFH -> SDFH/D
   ... SDFH -> SRAM/wd_in   a few hundred, most SRAMs tapped ahead of their registers

Each chain is now reordered after the tree by clock net, latest arrival first, so that within a net the flops
shift with little skew and between nets each step goes from a later to an earlier arrival. The chains keep the
flops that stitching gave them. Shift-path hold endpoints fell from 6,236 to 132, and the hold buffers of the
tree stage from 24,137 to 13,004.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
   * - clock tree (placement wires)
     - +4.0
     - 0
     - +5.1
     -
     -
   * - global route and repair
     - -6.7
     - -0.015
     - +5.7
     - 0
     -
   * - detailed route
     -
     -
     -
     -
     - 0
   * - routed repair (extracted)
     - +15.0
     - 0
     - +4.6
     -
     - 0

Sign-off, from its report: setup slack +23.3 ps (func, SS), hold +1.6 ps (func, FF), clock latency 368 ps at
SS, clock skew 41 ps, port-register skew 21 ps, 0 router violations, 1.505 m of signal wire, 389 mW, and the
cell area 21,013 um² (58.5% utilization with the macros). The bench passed on the synthesized and the final
netlist from three random starts and from all ones (gatesim, 44 runs), with the latency figures 6 and 6 at
buffer bank 3 and table bank 7. DRC (no marker beyond the stock classes) and LVS passed.

What failed
-----------

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause and fix
   * - mutants
     - 24 of 30 caught (80%)
     - the bench gained cases for the survivors, and a survivor showed that a short rewrite cleared a
       sector's mask bit against the interface document (fixed in afaf554): 29 of 30
   * - structure
     - 15 unread inputs
     - ``verify_tdata[31:17]`` are reserved; listed under ``[[allow]]``
   * - crossings
     - 235 crossings unlisted
     - listed by scheme in ``signoff/kudu_dde.toml``
   * - slack
     - hold -37.4 ps in shift mode, ``rst_n`` into the reset synchronizer
     - the functional constraints leave ``rst_n`` without a hold check, which the tester's reset has in shift
       mode; a routed repair in shift mode now follows the functional one
   * - electrical
     - 720 ``SE`` pins over 150 ps of slew at SS, 288 ps worst
     - the ``scan_en`` tree is constant in the functional constraints, so repair never saw it; stitching now
       repairs it with the case lifted, and the shift-mode repair checks it again
   * - sdc
     - scan ports with a zero budget in functional mode
     - the scan ports now have 30% of the period outside in functional mode too
   * - ir
     - 8.4% (59 mV) on VSS and 8.0% on VDD, at the east register file
     - the register files met one M5 strap pair; the macros now get M5 straps at 1.08 um and M7 runs at the mesh's
       pitch
   * - record
     - no row in ``runs/signoff.csv``
     - recorded with the next whole run

Not measured here: the clock report and the per-macro slack table, which were run on the next layout.
