Tree trials after run r11
=========================

Run r11 laid out release 1.2 from its RTL and reached ``clk`` insertion at SS of 401.0 ps at the latest register,
with 6,301 hold buffers, where release 1.1 (run r8) had 365.3 ps and 5,269. The flow before routing was the same in
both releases (``flow/`` and the constraints differ only in the routed stages and in the new crossing of
``cfg_dedup_disable``), so the change came from the netlist. This record gives how the cause was found and the trials
on the way to the mend in the flow of commit 5cba8ae. All figures are at SS; tree-stage figures are the tree builder's
own, with wires estimated from placement, and final figures are those of ``make clock-report`` and
``make hold-buffers`` on the extracted parasitics of ``13_final``.

Finding the cause
-----------------

Release 1.1 was rebuilt to the tree stage in a clone of e8c6362 (the commit of run r8), and the tree stage of r11 was
rebuilt from r11's placed database. Both ran the same tree script with the same settings (leaf slew aim 60 ps, leaf
clusters of 32, 30 ps skew limit). The tree builder reported:

.. list-table::
   :header-rows: 1

   * - netlist
     - latency at the tree stage
     - levels
     - leaf buffers
     - tree buffers
     - levels above the leaves
   * - release 1.1 (e8c6362)
     - 361.9 to 392.2 ps
     - 9 to 12
     - 487
     - 626
     - far buffers joined in twos to fours
   * - release 1.2 (r11)
     - 394.4 to 431.8 ps
     - 9 to 10
     - 457
     - 486
     - a tree of the builder's own fanout

Both netlists have 841 clock gates, and the same 29 gates whose gated clock feeds a second gate that synthesis
inferred (the timer gates of the 16 ingress slots, the ingress write gate, the four ring counters and the table banks'
bucket gates), behind which 1,476 registers sit. Arrivals at the register clock pins of the tree stage, by the number
of gates on the register's clock path:

.. list-table::
   :header-rows: 1

   * - gates on the path
     - registers
     - release 1.1 mean
     - release 1.2 (r11) mean
     - release 1.2, slew aim 50 ps
   * - none
     - 1,743
     - 343.9 ps
     - 395.9 ps
     - 323.3 ps
   * - one
     - 24,494
     - 352.2 ps
     - 396.9 ps
     - 325.9 ps
   * - two
     - 1,476
     - 362.1 ps
     - 406.6 ps
     - 338.5 ps

Every class moved by about the same amount (44 to 52 ps), so neither the gates nor a region of registers caused it.
The latest register of r11 (a bucket register of table bank 7, behind two gates, at the north-east of the die) was
reached through three single-fanout buffers from the root at the south-west corner to the die centre (about 136 ps at
the input of the third level); release 1.1 reached the centre through two (103 ps), with far buffers joined in twos
to fours below. The tree builder takes that second build where it judges the tree deep, and it did so for release
1.1 and not for release 1.2. The balancing of every register to the deepest branch then carries the later trunk to
all registers, and the larger skew against the fixed port budgets and SRAM clock taps added hold buffers in every
class.

Trials at the tree stage
------------------------

Each trial rebuilt only the tree (the tree script up to the tree builder) from r11's placed database, at 3 threads.

.. list-table::
   :header-rows: 1

   * - trial
     - change from the flow of r11
     - upper levels
     - levels
     - leaf buffers
     - latency
   * - base
     - none (r11 again, equal to r11's log)
     - own fanout
     - 10
     - 457
     - 394.4 to 431.8 ps
   * - sl45
     - leaf slew aim 45 ps
     - own fanout
     - 11
     - 551
     - 373.7 to 403.2 ps
   * - sl50
     - leaf slew aim 50 ps
     - joined in twos to fours
     - 11
     - 436
     - 330.5 to 365.8 ps
   * - sl55
     - leaf slew aim 55 ps
     - joined in twos to fours
     - 10
     - 467
     - 365.9 to 394.8 ps
   * - c24
     - leaf clusters of 24
     - joined in twos to fours
     - 10
     - 337
     - 366.2 to 400.0 ps
   * - sl50c24
     - slew aim 50 ps, leaf clusters of 24
     - joined in twos to fours
     - 13
     - 325
     - 348.5 to 382.0 ps
   * - d60, d100, d300
     - longest way between tree cells 60, 100, 300 um
     - joined (60, 100), own (300)
     - 20, 13, 10
     - 1,229, 462, 457
     - 500.5 to 529.2, 395.9 to 428.2, 394.4 to 431.8 ps
   * - diam
     - leaf clusters at most 30 um across
     - own fanout
     - 12
     - 411
     - 391.1 to 425.7 ps
   * - effort
     - the router's high effort
     - own fanout
     - 10
     - 457
     - 394.4 to 431.8 ps
   * - noins
     - no balancing behind the design's own gates
     - own fanout
     - 12
     - 219
     - 304.1 to 482.0 ps (skew 178 ps)

The build of the upper levels follows from the settings and the netlist, not from one setting alone; the joined build
was the earlier tree in each pair of otherwise equal settings, and the 50 ps slew aim gave the earliest tree with the
skew within its limit. A shorter distance between tree cells added levels, and the tree without balancing behind the
gates broke the skew limit.

Whole flow with the slew aim at 50 ps
-------------------------------------

A clone of commit c0a7cc0 rebuilt every stage from the tree on from r11's placed database, at 6 threads, with
``CTS_MAX_SLEW=50`` given to make; commit 5cba8ae makes that the flow's setting and changes nothing else that the
layout reads.

- A first try at the commit before c0a7cc0 stopped at the route stage on one ring of wire on a ``scan_en`` leaf net,
  which detailed routing left with no rule marker. The router's finishing step opens such rings; from c0a7cc0 on the
  route stage calls it (tools notes, section Last step of detailed routing) and counts the router's report of the
  wiring that it saves.
- Then every stage passed its routing check, with 0 router violations and 0 wiring faults.
- The routed repair in functional mode ended at +25.4 ps of setup by the flow's reading (r11's flow: +27.5 ps), and
  the hold stage at FF at +7.03 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - r11
     - slew aim 50 ps
     - limit
   * - ``clk`` insertion at SS, least, mean, latest register
     - 356.8, 385.0, 401.0 ps
     - 293.7, 318.6, 341.2 ps
     - 300 ps, and no worse than 365.3 ps
   * - port registers, worst offset from the mean at SS
     - 17.0 ps
     - 19.9 ps (the reset synchronizer)
     - 33.3 ps
   * - SRAM clock lead at SS, least, mean, most
     - 33, 56, 96 ps
     - 23.8, 53.9, 69.7 ps
     - about 60 ps
   * - hold buffers, all classes
     - 6,301
     - 5,961
     - 6,000
   * - input ports, SRAM inputs, scan shift
     - 2,112, 1,179, 1,098
     - 1,923, 930, 998
     -
   * - register to register inside ``clk``, other
     - 1,750, 162
     - 1,658, 452
     - 2,000 for the first

The trial's layout is the one that the flow of commit 5cba8ae builds. Commit b30aad3 then keeps 5% of each slew
limit in hand in the shift-mode repair, which changes the last two routed stages (5,962 hold buffers, insertion the
same), and run r12 records that layout (``r12_record.rst`` gives why).
