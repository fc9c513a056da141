=====================================
Clock tree trials for release 1.1
=====================================

The trials ran on the frozen netlist and the placement of release 1.0, each in a build folder of its own, from the
clock tree stage on. Each was judged after global routing by ``make clock-report`` and ``make hold-buffers``, and
the promising ones were routed to the final stage. The flow's estimates after global routing come from placement
(clock wires on M5), so they read 30 to 45 ps high for a tree on the lower layers and about 25 ps low for one with
double-width upper nets. The final figures are on extracted parasitics. Insertion is at SS, midway between early and
late arrival, at the least, mean and latest ``clk`` register.

Causes
------

In the layout of release 1.0 the tree builder built a sub-tree below each large clock gate, three levels deep, apart
from the rest of the tree, and placed the gate high in the tree (``clk`` reached a gate 197 ps before its last
register). Registers on one short path sat at different depths below different gates, and hold repair padded 9,504
register-to-register paths. The dont-use pattern ``*xp*`` also barred the kit's hold cells, so repair chained
``BUFx2`` cells. The ingress data took 3,295 buffers, three to six for each bit.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 6 40 20 17 17

   * - Trial
     - Change, each on the one before unless stated
     - Insertion (ps)
     - Hold cells, all / register to register
     - Setup (ps)
   * - A
     - release 1.0 settings on this flow
     - 383 / 407 / 444 (global route)
     - 16,688 / 9,399
     - +11.6 (global route)
   * - B
     - the tree builder's own gate copies (867 copies, still placed high in the tree)
     - 333 / 352 / 394 (global route)
     - 11,476 / 4,243
     - -18.2 (global route)
   * - C
     - B with the hold cells allowed in hold repair
     - the same
     - 8,129 / 3,695
     - -21.8 (global route)
   * - D
     - gates split at clusters of at most 32 registers, the DC gates barred and the gates sized ``ICGx5``, hold cells
     - 358 to 394 (tree builder's estimate)
     - 4,801 / 1,232
     - -3.0 (global route)
   * - E
     - D with clusters also within 30 um
     - 329 / 351 / 378 (global route)
     - 6,838 / 2,247
     - +2.8 (global route)
   * - F
     - E with the upper ``clk`` nets at double width and spacing
     - 307 / 330 / 356 (final)
     - 7,024 / 2,193
     - +28.1 (final)
   * - G
     - F with clusters of at most 24 registers: the layout of commit 03fd21c
     - 317 / 346 / 369 (final)
     - 5,058 / 1,348
     - +28.7 (final)
   * - H1
     - G with leaf clusters of 64 in place of 32
     - 333 / 355 / 376 (final)
     - 6,336 / 1,770
     - +26.3 (final)
   * - H2
     - G with ``BUFx16f`` and ``BUFx24`` only in the tree
     - 336 / 366 / 382 (final)
     - 8,140 / 2,842
     - +27.8 (final)
   * - H3
     - G with gate clusters of 16
     - 358 / 378 / 395 (final)
     - 5,239 / 1,562
     - +13.7 (final)
   * - H4
     - G with the 30 um limit only on clusters of more than 8 registers
     - 394 (final, latest)
     - not counted
     - +15.6 (final)

Setup and hold in the final rows are the flow's, after the routed repair with margins of 25 and 5 ps. With margins
of 15 and 0 ps, F on M6 and M7 alone kept 6,367 hold cells, with its latest register at 356.4 ps.

Marking the gates as leaves of the tree, so that the builder adds nothing below them, left clusters with 382 to 419
ps of slew at a register, and was dropped. On H4, clocking the SRAMs 75 ps ahead in place of 60 raised their mean lead
from 57 to 74 ps at SS but left the least at 38.8 ps, and cost 6 ps of setup.

Power attempts after run r6
---------------------------

Run r6 missed the power goal by 1.35 mW (391.85 mW against 390.5 mW at TT on the workload). Its per-instance power
beside release 1.0's (the sign-off's ``power/instances.tsv`` of runs r5 and r6) shows where it went:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Cells
     - r5 (mW)
     - r6 (mW)
   * - Clock gates (841 in r5, 59 of them DC; 2,841 in r6)
     - 1.1
     - 5.5
   * - Hold buffers and hold cells
     - 6.0
     - 0.7
   * - Tree buffers
     - 11.7
     - 12.5

Every gate, whatever its size, has a 2.3 fF clock pin on an ungated leaf net and a latch that switches every cycle,
about 1.1 uW of internal power and 1.7 uW on the leaf net at TT. The 2,000 copies cost about 5.4 mW, so the attempt
that follows from the cause is fewer copies within the same limits. Halving by count left 450 clusters of one or two
registers.

.. list-table::
   :header-rows: 1
   :widths: 6 40 14 16 12 12

   * - Trial
     - Change on the layout of commit 03fd21c (G)
     - Insertion (ps)
     - Hold cells, all / register to register
     - Setup (ps)
     - Power (mW)
   * - pw1
     - double width only on the first three levels of the tree
     - 372.1
     - 5,273 / 1,288
     - +26.4
     - 392.0
   * - k1
     - clusters cut at the widest gap and merged within 24 registers and 30 um: 2,075 gates in place of 2,841
     - 365.4
     - 5,098 / 1,340
     - +18.4
     - 388.8
   * - k2
     - k1 with a span of 40 um (1,912 gates)
     - 393.8
     - 6,372 / 2,050
     - +25.4
     - not run
   * - k3
     - k1 with clusters of 32 (1,931 gates)
     - 383.1
     - 5,912 / 1,677
     - +17.3
     - not run
   * - k4
     - k1 with the gates in SLVT before the tree
     - 379.2
     - 6,928 / 2,197
     - +20.5
     - not run
   * - k5
     - G with the gates in SLVT before the tree
     - 381.9
     - 5,859 / 1,400
     - +27.1
     - not run
   * - k6
     - halving by count, then the merge (2,207 gates)
     - 371.0
     - 6,034 / 1,601
     - -9.9
     - not run
   * - k7
     - k1, and on the routed design the LVT gates whose enable has under 40 ps of setup slack in SLVT
     - 365.3
     - 5,269 / 1,340
     - +25.8
     - see run r7

Insertion, hold cells and setup are the flow's (``make clock-report``, ``make hold-buffers``, the routed repair's
last report); power is the sign-off's power check alone (``signoff run --only power``) on the trial's build.

k1 took 3.0 mW off, but its setup fell to +18.4 ps. The worst paths of every trial run from ``egress_tready`` (270 ps
of input delay) through about 200 ps of fanout buffers to the enables of the egress store gates' copies. A gate's
enable is timed to the clock at the gate, a stage ahead of its registers, and where the tree builder added a buffer
below a copy, two stages ahead; its setup time in LVT is 45 to 55 ps at SS. Which copies get a buffer moves with the
clusters, so the trials spread over 10 ps on these paths. Gates made SLVT before the tree (k4, k5) came back LVT from
the tree stage's sizing and moved the tree, so k7 swaps the flavour on the routed design, where the footprint and
pins are the same and no route changes: 25 gates, +7.4 ps on the same routes. The flow's result of k7 is the layout
of commit c77646e; the same stage run at 4 and at 8 threads wrote the same DEF.

Pictures
--------

``make image-clock`` draws the routed design's ``clk`` registers coloured by their arrival at SS in func mode
(midway between early and late), in 10 ps steps from dark violet (below 320 ps) to yellow (400 ps and later), with
the clock gates in red and the macros in grey (``flow/clock_picture.tcl`` and ``scripts/clock_picture.py``). The two
pictures below were made by it, with ``BUILD_DIR`` set to the build of release 1.0 (run r5, commit ecf866a) and to
that of run r7 (commit 4eae92a), and are committed as generated.

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 10 10 10 10 10 10

   * - Registers by arrival (ps)
     - 320-330
     - 330-340
     - 340-350
     - 350-360
     - 360-370
     - 370-380
     - 380-390
     - 390 and later
   * - Release 1.0 (r5)
     - 0
     - 0
     - 51
     - 49
     - 2,672
     - 14,821
     - 9,144
     - 967
   * - r7
     - 174
     - 5,539
     - 15,496
     - 6,379
     - 116
     - 0
     - 0
     - 0

Release 1.0 (r5), 841 gates:

.. image:: ../doc/images/kudu_dde_clock_r5.png
   :width: 600

Run r7, 2,075 gates at their clusters:

.. image:: ../doc/images/kudu_dde_clock_r7.png
   :width: 600

Insertion target
----------------

The target of 300 ps at the latest register was tried three times: the gates at their clusters under one balanced
tree (E, 378 ps after global routing), the upper nets at double width and spacing (F, 356 ps), and fewer leaf
drivers through larger leaf clusters, larger buffers and fewer gate copies (H1 to H4, 376 to 395 ps). The tree
builder balances every register to its deepest branch, whose depth follows from the number of leaf drivers, so the
latest register sits in the middle of the south band and not at the far end of the die. In G the latest path at SS
(late) is::

  clkbuf_0_clk          BUFx24_ASAP7_75t_SL    out  34.7
  clkbuf_3_0_0_clk      BUFx12f_ASAP7_75t_SL   out 149.3   (three levels to the middle)
  clkbuf_leaf_125_clk   BUFx12f_ASAP7_75t_SL   out 360.4   (five levels, 42 ps each)
  ..u_gate.u_icg_split24 ICGx2_ASAP7_75t_L     out 397.2

The target stays a listed miss (``clock_insertion``), with G's 369.2 ps; F's 355.7 ps misses the hold-cell limits.

Checks of the new limits
------------------------

On the routed database of release 1.0 both limits fail as they must::

  clk insertion at the latest register: 400.0 ps, limit 300 ps
  16872 hold buffers, 9504 of them register to register inside clk, are over the limits

``make clock-report-fail`` and ``make hold-buffers-fail`` repeat this on every layout with limits of 100.

Equivalence
-----------

With gate copies, the equivalence checker found no relation between the registers within its budget, in the free
modes and with copies allowed, while the same flow without copies passed in 13 s. ``make equiv-final`` therefore
folds each copy onto its gate after checking that it takes the gate's clock and test enable, and compares each copy's
enable with its gate's at a port that the reference holds at zero. On G it passes with 2,000 copies folded. With one
copy's enable rewired it ends NOT-EQUIVALENT, and with one copy clocked from another gate the fold stops with one
fault (``make equiv-final-fail``).
