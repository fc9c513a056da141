=============================
kudu-dde integration notes
=============================

kudu-dde is delivered as one flat hard block. This page lists what you receive and what the block expects of
the chip around it. The ports, formats and rules of operation are in the interface document.

Views
=====

``make signoff`` writes the views into ``build/kudu_dde/views``. Those of release 1.2 come from its release run r13
at commit a94e05d (``runs/r13_release.rst``), which rebuilt the layout of the recorded run r12 (commit b30aad3) byte
for byte, and the figures below name run r12. Release 1.1's views
come from run r8 (commit e8c6362) and release 1.0's from run r5 (commit ecf866a), each rebuilt by ``make signoff`` at
its commit.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - File
     - Contents
     - Written by
   * - ``final.gds``
     - Layout, with the kit's cells merged. The macros have no layout in the kit, so each stays an empty cell named as its LEF macro (``fakeram_256x128``, 32 instances, and ``fakeregfile_64x64``, 2 instances), to be replaced by the macro's own layout.
     - ``make gds`` (KLayout)
   * - ``kudu_dde.lef``
     - Abstract: outline, pins and obstructions of every layer in use
     - ``make views`` (the router)
   * - ``south_pins.csv``
     - South-edge pin order of the abstract, west to east, each run of a bus with its first and last pin, layers and x range, written from the abstract by ``scripts/pin_table.py``
     - ``make views``
   * - ``kudu_dde_slow.lib``, ``kudu_dde_fast.lib``
     - Timing models at SS and FF, each written in a session with only its own corner loaded, from the functional constraints without driving cells
     - ``make views`` (the router)
   * - ``final.v``
     - Routed netlist, with the scan chains in their final order. The timing models and the parasitics belong to this netlist.
     - ``make hold_fast``
   * - ``kudu_dde_scan.v``
     - Scan-inserted netlist after stitching, before the clock tree. The chains were reordered by clock net after the tree, so only ``final.v`` has the chains as built.
     - ``make stitch``
   * - ``scan_chains.txt``
     - Length and polarity of each of the 24 chains, traced from ``final.v`` by ``scripts/scan_chains.py``
     - ``make views``
   * - ``final.spef``
     - Extracted parasitics of the routed design
     - ``make hold_fast`` (the router)
   * - ``kudu_dde.func.slow.sdc``, ``kudu_dde.func.fast.sdc``, ``kudu_dde.shift.slow.sdc``, ``kudu_dde.shift.fast.sdc``
     - Constraints of the functional and the scan shift mode at SS and FF, written by ``flow/view_sdc.tcl``
     - ``make views`` (OpenROAD)

The view constraints are the source constraints of each mode with one change.
The source constraints time every port budget from the register whose clock arrival lies nearest the mean, which the sign-off's helper finds on the layout.
In the view files that reference is replaced by the measured early and late clock arrival of that register at the file's corner, with the clocks propagated, so any timer reads them alone.
Read with ``final.v`` and ``final.spef`` they give the same port slacks as the source constraints, to within 0.001 ps.
Use the file of the corner you time at, and note that its numbers belong to this layout only.

Outline and pins
================

The die is 483.084 x 243.540 um with the long edge south, and it is fixed.
The stream ports (ingress, egress, descriptor and verify) lie along the south edge in the fabric's order on M5 and M7.
Clocks, resets, scan and ring ports lie on the west edge on M4 and M6, with ``clk`` at the south end and ``ring_clk`` at the north end.
Signals use M1 to M7 only, so M8 and M9 above the block are free for the chip's supply.

Supply
======

VDD and VSS are the block's M9 straps, 1.6 um wide at a pitch of 10.8 um across the whole die.
Feed them from above at points spread over the block, not from its edges.
Run r12 of release 1.2 drew 387.1 mW on the bench's workload at TT, as the sign-off's power report splits it:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Part
     - Power (mW)
   * - Macros, full-load figures added by the sign-off (32 x 5 mW and 2 x 2 mW, assumed)
     - 164.0
   * - Macros, their Liberty power
     - 151.4
   * - Clock tree and clock gates
     - 16.7
   * - Registers
     - 22.4
   * - Combinational logic
     - 32.5

The macro views are typical only, so both macro rows are estimates, and glitch power is left out.

Clocks and timing
=================

The port budgets in the constraints count from the mean clock arrival at the block's registers, so the parent
times its own registers against that arrival and does not add the block's insertion delay.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Clock arrival at the registers (run r12)
     - SS (ps)
     - FF (ps)
   * - ``clk``, mean
     - 319
     - 227
   * - ``clk``, port registers, mean
     - 317
     - 227
   * - ``ring_clk``, mean
     - 181
     - 116

The arrivals are midway between early and late, from ``make clock-report``. The port registers of ``clk`` are those of the stream ports, the first stage of the main reset synchronizer and the last flop of each scan chain on ``clk``, all within 19.9 ps of the mean at SS.

``clk`` and ``ring_clk`` are asynchronous to each other.

Inside the block, the sign-off of run r12 gives a worst setup slack of +27.4 ps at SS and a worst hold slack of +6.9 ps
at FF, over both modes. The timing models keep only the port arcs, so check hold across the block's edge in the
parent's flat timing with ``final.v`` and ``final.spef`` as well.

Latency
=======

The requirements bound two latencies at the farthest bank.
The farthest banks are those whose farthest macro lies farthest from the centre of the south port registers in the routed design: buffer bank 0 (291 um) and table bank 7 (431 um) in run r12 (``make farthest-banks``).
The testbench's ``latency`` run directs a lone chunk to both and prints the figures, which the engine also keeps in ``BUFFER_LATENCY`` and ``PROBE_LATENCY``.

.. list-table::
   :header-rows: 1
   :widths: 30 15 30 25

   * - Figure
     - Bound (cycles)
     - Measured (cycles)
     - Run
   * - Buffer read, bank 0, RTL
     - 9
     - 6
     - r12, testbench in Verilator
   * - Buffer read, bank 0, routed netlist
     - 9
     - 6
     - r12, sign-off gate simulation
   * - Table probe, bank 7, RTL
     - 9
     - 6
     - r12, testbench in Verilator
   * - Table probe, bank 7, routed netlist
     - 9
     - 6
     - r12, sign-off gate simulation

The gate simulation of the routed netlist printed these lines from each of its four start states (three random and all ones)::

  [415] CASE latency: farthest buffer bank 0, farthest table bank 7
  [5776] latency: buffer bank 0, 6 cycles; table bank 7, 6 cycles
  FIGURE buffer_read_cycles 6
  FIGURE probe_cycles 6

Resets
======

Both resets are active low and are sampled, not applied asynchronously.
Each passes a two-flop synchronizer and, in the main domain, a pipelined reset tree, so assertion takes effect 3 ``clk`` cycles after the pin falls, and only while the clock runs.
The chip must keep both clocks running during either reset and must hold the pins low for at least these lengths:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Reset
     - Minimum length
   * - ``rst_n``
     - 64 ``clk`` cycles and 4 ``ring_clk`` cycles, whichever is longer
   * - ``ring_rst_n``
     - 8 ``ring_clk`` cycles

The ports' behaviour from the first sampled cycle is given in the interface document, section Resets at the ports.
In ``scan_mode`` the synchronizers are bypassed and the pins act directly, so the tester controls reset.

Test
====

The block has 24 scan chains with their own ``scan_in`` and ``scan_out`` ports.
Chains 0 to 22 run on ``clk`` and hold 1,204 or 1,205 flops, and chain 23 runs on ``ring_clk``.
In release 1.2 chains 21 and 22 hold 1,204 flops, the other ``clk`` chains 1,205, and chain 23 holds 373 (``views/scan_chains.txt``).
``scan_mode`` must be held high for the whole test, which hands both resets to the tester, and ``scan_en`` selects shift.
Shift runs at 100 MHz on both clocks.
Each scan flop has only an inverted output, so a chain returns its pattern inverted where it holds an odd number of flops.

Firmware
========

Release 1.2 adds one ring register, ``CONTROL`` at address 0x2C, whose bit 0 (``dedup_disable``) turns deduplication off (interface document, section Deduplication off).
Nothing else that firmware sees has changed: the other registers, their addresses, reset values and the ring's packet format are those of release 1.1.

- Write ``CONTROL`` to 1 to turn deduplication off, and to 0 to turn it on. The engine takes the value within 16 ``ring_clk`` cycles after the last byte of the write packet, and a read returns the new value at once.
- While the bit is set, every full chunk leaves as unique with a reference of its own. Verify chunks sent before the write are still decided by their responses or time-outs, so the back end must answer them as before, and ``REFERENCE_COUNT`` and ``VERIFY_FAIL_COUNT`` stop rising once they are.
- A ring reset clears the bit, and a main reset leaves it as written. Firmware that must keep deduplication off across a ring reset writes ``CONTROL`` again after it.
- On release 1.1, address 0x2C is not a register: a write is ignored and a read returns 0, so firmware can tell the releases apart by writing 1 and reading it back.

