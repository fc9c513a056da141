=======================
kudu-dde design review
=======================

The plan was reviewed before any design work by reviewers who had no part in it and who saw only the requirements and the plan.
They worked concrete cases through it, recomputed its budgets, and reported only faults they could show with a failing case.
Each finding was checked against the plan, and the specification carries the fix.
A second review of the fixed plan found cases S1 to S5.
The figures in R2 and R3 come from small cycle models of the rules in the plan, not from RTL.

The last column names the bench run, model or sign-off step that covers each case.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 10 14

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Outcome
     - Covered by
   * - R1
     - One stream writes a single chunk and stops. The chunk closes in a bank with three free slots, the lanes took only full banks, and no probe, egress or descriptor followed.
     - high
     - A lane takes any closed chunk as soon as it is free, oldest first.
     - Fixed
     - ``single`` (one chunk alone), ``latency``
   * - R2
     - With 15 interleaved streams, a chunk closes in a bank whose other slots are open and its stream needs a new slot. None is free, the flush (all 16 open) does not fire, and ingress waits for the combining time-out at almost every close.
     - high
     - Flush the oldest open chunk whenever a slot is needed and none is free. S3 replaced this. The wait is now for a closed chunk to drain, which the fix of R1 bounds.
     - Fixed, then replaced by S3
     - ``partial`` (20 streams, flush rule)
   * - R3
     - One stream at full rate with ``egress_tready`` low once for 250 to 300 cycles. With ingress first, ingress reopens the bank that egress drains and wins it in each cycle. The rate settles at 106 to 112 cycles per chunk, and at 351 instead of 256 with one lane.
     - high
     - A new fill bank only when all four of its slots have drained, and bank priority lanes, egress, ingress. The allocation rule stays, and S4 replaced the priority.
     - Fixed, priority replaced by S4
     - ``workload`` and ``single`` (output stall, then the rate is measured again)
   * - R4
     - C0 (LBA K, zeros) holds a bucket, C1 (LBA L, zeros) waits, and C2 (rewrite of L) probes first. Commits in probe-result order leave stale data in L, an in-order commit queue deadlocks when full, and a lost verify response stops all commits.
     - high
     - Sequence numbers and an in-flight LBA table, commit order per LBA only, egress in probe-result order, and a verify time-out. Egress in LBA order as well would deadlock when an older chunk hits the entry of a newer chunk of the same LBA.
     - Fixed
     - Murphi message model, ``order`` (C0, C1, C2), ``timeout`` (withheld response)
   * - R5
     - ``egress_tready`` falls for two cycles mid-chunk with six words in the read pipeline. The skid register holds two, and four are lost.
     - high
     - 8-word output FIFO, and a read is issued only against a free entry.
     - Fixed
     - ``order`` (two-cycle drops at every word position), ``random``
   * - R6
     - After 3 bank and 8 bucket bits, 85 fingerprint bits remain, which cannot share a 64-bit entry with a reference and an age.
     - medium
     - A 32-bit tag, 28-bit reference and 4-bit age. A false hit is expected about every 46 s at full rate, and the verify catches it.
     - Fixed
     - ``dedup`` (two fingerprints equal in bits 42:0)
   * - R7
     - A chunk hits an aliased entry and its verify fails, but a reference was allocated only on a miss.
     - medium
     - The ordering unit takes a fresh reference from the same allocator.
     - Fixed
     - ``dedup``
   * - R8
     - Insertion delay plus clock-to-Q seemed to overrun the 270 ps and 330 ps output budgets. The budgets count from the mean clock arrival at the port registers, so insertion does not use them, but the spread of those registers over a 430 um row must stay near 30 ps, and clock-to-Q is 76 to 93 ps rather than 55.
     - medium
     - ``clk`` enters at the south end of the west edge. The port registers get their own branch with at most one gating level, balanced within 30 ps. The core insertion delay is budgeted at 250 ps, and the stage budget uses 80 ps of clock-to-Q.
     - Fixed
     - sign-off timing
   * - R9
     - A 20 um middle band holding four lanes (about 4,760 um²), the crossbar and the ring node is 64 to 80% full between the macro rows, with about 960 wires against 690 tracks.
     - medium
     - A 30 um middle band, the ring node at the west end of the table row, and the ordering unit at the east end of the buffer row.
     - Fixed
     - floorplan check
   * - R10
     - ``COMBINE_TIMEOUT`` is written over the ring and ``rst_n`` alone is pulsed. The engine runs with the reset value while a ring read returns the written one.
     - medium
     - After either reset ends, the ring side sends all configuration registers across again, and ``ingress_tready`` stays low until it has finished.
     - Fixed
     - ``reset``, ``sweep``
   * - S1
     - References repeat after 2\ :sup:`28` allocations and after each ``rst_n`` while stored data still depend on them. A back end that kept references in its LBA map would point an LBA at another chunk.
     - high
     - A reference is a temporary name. The back end binds it to the address where it stores the chunk, keeps only that address in its LBA map, and accepts reuse. A stale table entry then only gives a verify mismatch, and the chunk commits as unique.
     - Accepted, rule in the specification
     - None, it is a rule for the back end
   * - S2
     - A chunk passes its verify against a stored chunk, and the back end reclaims that stored chunk before the reference descriptor arrives.
     - high
     - A passing verify obliges the back end to hold the stored chunk until the descriptor of the verify chunk arrives. A unique chunk is held likewise from egress to its descriptor.
     - Accepted
     - Murphi message model, with reclaiming
   * - S3
     - After an output stall, closed chunks hold the slots, and the R2 flush split each new sector into a partial chunk.
     - high
     - Flush only when all 16 slots are open. Otherwise the sector waits for a closed chunk to drain.
     - Accepted
     - ``partial`` (flush rule), ``workload`` (output stall)
   * - S4
     - With lanes ahead of ingress, the lanes read a closed chunk in the bank that ingress still fills, so ingress stalls at every close and the rotation never forms. One stream runs at 105 cycles per chunk.
     - high
     - Each bank serves egress, then ingress, then the lanes, and a lane request that has waited 256 cycles goes first.
     - Accepted
     - ``single``, ``workload``, ``order`` (lane promotion)
   * - S5
     - After ``rst_n`` or a verify time-out, a late response carries a tag that a new chunk can have, and a late match commits a reference that was never compared.
     - high
     - The tag carries an epoch made of the reset epoch (raised by the ring side at each ``rst_n``) and the time-out epoch (raised at each time-out), beside the sequence number. Responses of other epochs are discarded and counted in ``STATUS.late_response``.
     - Accepted
     - ``timeout`` (epochs), ``reset``

Findings on the first full pass
-------------------------------

The first routed layouts (runs r1 and r2) were checked against the specification and the requirements before the release run r3.
Each finding below has its fix, and the run record of r3 gives the figures.

.. list-table::
   :header-rows: 1
   :widths: 5 35 45 15

   * - ID
     - Finding
     - Fix, or reason for none
     - Outcome
   * - F1
     - 58,758 endpoints were excepted in r2. The clock-to-clock exceptions of the shift mode also covered 28,916 scan enable pins, and the reset exceptions reached the reset pipeline through a bypass gate that the timer does not close.
     - Each reset and clock-to-clock exception now ends at the synchronizer first stages and the registers that take held data. The ``scan_en`` paths are timed against both tester clocks.
     - Fixed, 908 endpoints in r3
   * - F2
     - The constraints source the sign-off's helper for the mean clock arrival, so the views' constraints could not be read without it.
     - ``make views`` writes each mode's constraints at SS and FF with the reference register's measured arrival as numbers.
     - Fixed
   * - F3
     - The integration notes split the power of r1 wrongly: 32 x 5 mW plus 2 x 2 mW is 164 mW, not 315 mW.
     - The notes give the split of the power report: the macros' Liberty power, the added full-load figures, clock, sequential and combinational power.
     - Fixed
   * - F4
     - The integration notes said both resets are asserted asynchronously, but each is sampled through a synchronizer and a register stage.
     - The notes state that both clocks must run during either reset and give the minimum lengths of the specification.
     - Fixed
   * - F5
     - The share of registers behind a clock gate was not reported.
     - ``make clock-report`` prints it by unit, and the README gives the total.
     - Fixed, 93.7% of registers in r3
   * - F6
     - r2 kept 7,763 hold buffers at the tree stage, with no breakdown.
     - ``make hold-buffers`` classes the final hold buffers by the paths they serve. No class holds a majority, and a trial that clocked the input registers earlier moved buffers from one class to another (run record of r3).
     - Fixed, 11,146 buffers in r3
   * - F7
     - Mutant survivor 0, the ``slot_closing`` term in the release condition of ``kudu_ingress_slots``, was only believed unreachable.
     - A proof in six k-induction stages (sby with smtbmc, yices and z3) shows that slot 2 is never closing while idle with no sector written, the only state in which the term changes the release (``make -f tests/formal/formal.mk proof-release``, 2 min 47 s). The mutant is equivalent and stays a listed survivor.
     - Closed, proved unreachable
   * - F8
     - The bench did not cover the lane promotion after 256 cycles (case S4), a branch of ``kudu_lane``, or the counters' carry at 65,536.
     - The ``order`` run holds a lane off its bank until the promotion, and the long ``counters`` run crosses 65,536. The branch of ``kudu_lane`` needs a lane to finish a chunk while its last probe waits, which a k-induction proof on four lanes, the table and the ordering unit rules out (``proof-probe``, 40 s), so no bench case can cover it.
     - Fixed, the branch proved unreachable
   * - F9
     - The Murphi probe model's bank timing differed from the table RTL.
     - The model follows the RTL cycle by cycle, and the specification says what it leaves out (section Verification).
     - Fixed, 2,592,000 states in 138 s
   * - F10
     - CI took 72 minutes beside a sign-off.
     - CI leaves the routed layout, slack and electrical checks to ``make signoff``.
     - Fixed, 16.9 minutes alone at 8 threads
   * - F11
     - The README picture showed routed wires over everything, and nothing said what lies west of the table row.
     - The README shows the cells coloured by unit (``make image-units``), and the specification describes that region (section Bands).
     - Fixed
   * - F12
     - The clock insertion delay of r2 (mean 322 ps at SS) was over the plan's 250 ps budget.
     - A trunk to the centre was laid out and added 63 ps, so the tree stays built from the pin. Smaller leaf clusters and double spacing on the upper levels shortened it, and the budget is re-derived from the measured stages as 380 ps at SS.
     - Fixed, 311 to 367 ps, mean 345 ps, in r3. The same settings gave 343 to 400 ps, mean 378 ps, on the placement of r4, and the budget is now 400 ps (specification section Clocks)
   * - F13
     - The latency run measured buffer bank 3, which is the nearest to the south port registers, not the farthest.
     - ``make farthest-banks`` finds the farthest banks in the routed design and checks that the ``latency`` run measures them, now buffer bank 0 and table bank 7.
     - Fixed, 6 cycles at buffer bank 0 on the RTL and the routed netlist
   * - F14
     - No bench run covered fewer than four lanes, although the requirements accept 1 to 4 and R3 names a one-lane run.
     - ``make -f tools/bench.mk bench-lanes`` builds the testbench at 1, 2 and 3 lanes. Below four lanes a lane goes ahead of egress and the slot allocator waits for a bank of closed chunks to drain (specification sections Slot allocation and flush, and Bank rotation and arbitration), and at one lane the table's lane index stays one bit wide.
     - Fixed, 256.00, 128.00 and 85.33 cycles per chunk at 1, 2 and 3 lanes, with the four-lane synthesized netlist unchanged
   * - F15
     - Run r3 failed two items of the sign-off: static drop on VDD (3.59% against 3%) at a root buffer of the denser tree in the south band, and the port window at SS (33.9 ps against 33.3 ps) at the first stage of the main reset synchronizer.
     - The drop sat on the VDD rail of the top row of the south band, which the core's M5 straps missed because they stopped at the macros' halo, so it was fed along its M1 and M2 rails from up to 22 um away. The macros' grid now has a halo of 0.54 um in y, and every rail is within 4.8 um of a via to M5 (specification section Power grid). The main reset synchronizer moves to the ungated leaf whose registers arrive nearest the mean, and each scan chain ends on its flop nearest the mean, since its last flop drives ``scan_out`` and is a port register in the functional mode too: ordered latest first, the chains had ended on their earliest leaves, up to 36 ps ahead of the mean on the new placement.
     - Fixed, 2.36% on VDD and 23.1 ps at the worst port register in run r4
   * - F16
     - Run r4 kept 16,872 hold buffers, 9,504 of them on register-to-register paths inside ``clk``, which is a majority.
     - The buffers pad short paths between branches of unequal depth below the clock gates, where 5% early and late derates on both clock paths leave up to 31 ps of hold to make up at FF after common-path credit. Their number depends on the placement: the layout of r4 before the chain-end change kept 13,007, and a trial that sized only the cells of failing paths at global routing kept 16,936. The tree builder balances gated branches only coarsely, and building them one by one left them unbalanced in the trials of r3, so the count stands: 1,400 um², 6.7% of the cell area.
     - Fixed in run r6: 5,058 hold buffers, 1,348 of them register to register inside ``clk``, with the gates split at their registers and the kit's hold cells (review rows C1 to C5)
   * - F17
     - Run r6 drew 391.9 mW at TT on the workload, over release 1.0's 390.5 mW, with the clock tree at 19.7 mW against 14.6 mW.
     - Each of the 2,841 gates on the tree puts a 2.3 fF clock pin on a leaf net and has a latch that switches every cycle, about 2.7 uW, and halving by count had left 450 clusters of one or two registers. The split now cuts a set at the widest gap between its registers and merges the clusters of a gate within the same limits of 24 registers and 30 um, which leaves 2,075 gates.
     - Fixed in run r7: 388.9 mW, clock tree 17.9 mW
   * - F18
     - With the merged clusters, setup fell to +18.4 ps in the routed trial k1, below release 1.0's +20.9 ps, on the paths from ``egress_tready`` to the enables of the egress store gates' copies.
     - A gate's enable is timed to the clock at the gate, one or two stages ahead of its registers, and sets up in 45 to 55 ps at SS in LVT. On the routed design, each LVT gate whose enable has less than 40 ps of setup slack takes the SLVT flavour of its size, which sets up about 10 ps sooner and has the same footprint and pins (25 gates).
     - Fixed in run r7: +22.5 ps

Review of the clock plan of release 1.1
---------------------------------------

The clock plan of release 1.1 (specification, section Clocks) was reviewed before its layout by a reviewer who had no part in it.
The cases were worked on two trial layouts with gate clusters of 32 and of 24 registers, both routed, and the specification carries each fix.
The record of the clock tree trials of release 1.1 gives the trials.

.. list-table::
   :header-rows: 1
   :widths: 5 35 35 10 15

   * - ID
     - Failing case
     - Fix, or reason for none
     - Outcome
     - Covered by
   * - C1
     - The plan budgeted 300 ps at SS from the distance to the east end of the die. Both trials missed it, at 356.4 and 372.5 ps, and their latest register sits in the middle of the south band. A balanced tree brings every register to the depth of its deepest branch, which follows from the number of leaf drivers (2,814 in the first trial), not from distance. The unshared tree of two units is also about 250 ps, so the stage budget's 20 ps of clock derate was short.
     - The budget is restated from the level count and the measured stage delays, 370 ps midway at the latest register, and the stage budget takes 25 ps of clock derate. The target of 300 ps stays missed after three attempts.
     - Fixed in the plan, target missed
     - ``make clock-report``, listed miss ``clock_insertion``
   * - C2
     - A short path from ``g_lane[3].u_lane.probe_fingerprint_q[37]`` to ``u_table.g_lane[3].tag_q[26]``, under copies of two different gates, missed hold at FF by 16.6 ps before repair: the clock paths part at the first level and the capture side is 23.6 ps later. With gate clusters of 32, 2,192 register-to-register hold cells were kept, over the limit of 2,000.
     - Gate clusters of 24 keep 1,348. Grouping the copies by region, so that registers near each other share the tree down to the leaf buffer, was not tried.
     - Met, grouping open
     - ``make hold-buffers``
   * - C3
     - The plan said that the 15 ps lead of the port registers holds inputs with no minimum delay. ``ingress_tdata[497]`` misses hold at FF by 48.7 ps without hold cells and by 19.4 ps with the lead, because the timer gives no common-path credit to an input delay taken at a reference pin. The lead that holds is 38 ps at SS, outside the port window of 30 ps.
     - The plan counts about 1,700 hold cells for the ingress inputs and drops the claim. The lead stays at 15 ps, which leaves the egress outputs 9.7 ps of hold at FF.
     - Fixed in the plan
     - ``make hold-buffers`` (input ports), ``make clock-report`` (port window)
   * - C4
     - The SRAM clock lead is tree delay, 38 to 69 ps at SS but 24 to 48 ps at FF, while the macro's only view keeps 50 ps of hold. ``u_table.g_bank[2].bucket_q[217]`` into its macro misses hold at FF by 15.6 ps without a hold cell.
     - The plan states the lead at FF and counts the remaining hold cells into the macros. A lead of 75 ps in place of 60 raised the mean lead to 74 ps but left the least at 38.8 ps at SS, and cost setup, so it is not used.
     - Fixed in the plan, lead open
     - ``make clock-report`` (SRAM lead), ``make hold-buffers``
   * - C5
     - The chains are ordered by SS arrival, and two copies of one gate that arrive 0.5 ps apart at SS swap at FF (``entry_q[495]`` to ``entry_q[57]``, -3.6 ps). The last step of each chain goes up to the flop nearest the mean, -14.9 ps on chain 15.
     - The plan counts about 1,000 shift hold cells. Ordering each chain by tree branch from FF arrivals was not tried.
     - Fixed in the plan, order open
     - ``make hold-buffers`` (scan shift), ``make scan-shift``

Release 1.2: CONTROL and dedup_disable
--------------------------------------

The change of release 1.2 (interface document, section Deduplication off) was reviewed in its specification, interface
and RTL patch by a reviewer who had no part in it, with the requirements.
The cases worked were the bit set or cleared while a probe of the same bucket is in flight and while an insert waits
for its write-back, the bit set while a verify chunk waits for its response or its time-out, a write during the
configuration resend after a main reset and in the cycle in which a transfer starts, a ring reset alone with the bit
set, reads of ``CONTROL`` after a write, during and after each reset and with the reserved bits written, the rate on
all-duplicate traffic, and hits on entries inserted while the bit was set.
These showed no fault in the RTL.
Case D1 was found while the change was specified, before the review.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 10 12

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Outcome
     - Covered by
   * - D1
     - The first patch took the engine's copy of the bit straight into the compare stage of all eight banks. Table bank 7 is about 430 um from the ring's configuration registers, and the bit also feeds the enable of the bucket's clock gate, which sets up a stage ahead of the registers. If one bank's gate saw the bit clear while its ``hit_q`` saw it set, the bucket would not be aged and the write-back would put the new reference under an old tag.
     - high
     - Each bank registers the bit in ``dedup_disable_q`` next to its compare logic and uses only that copy, so a wire of one full cycle crosses the die. The window rules keep their bounds, since the copy changes at most one ``clk`` cycle later.
     - Fixed
     - sign-off slack on the ECO's layout; ``dedup_disable`` run
   * - D2
     - ``cfg_dedup_disable`` takes the held configuration word from ``ring_clk``, but the crossing bounds of the constraints of release 1.1 name only the time-outs and the epoch. The path was timed as an ordinary path between the two clocks, with a hold check that the tree's 200 ps of skew would fail, and the one-period bound of the handshake was not checked for it.
     - medium
     - The constraints of release 1.2 give the register the same bound and drop its hold check, in both modes.
     - Fixed
     - sign-off exceptions and slack checks
   * - D3
     - The section Two probes of one bucket said that the second of two probes with one fingerprint hits. With the bit set both miss and leave as unique chunks, and a testbench written from that section would reject the design.
     - low
     - That section and the one on rewrites after close now give the outcome with the bit set.
     - Fixed
     - ``dedup_disable`` run (two probes of one bucket)
   * - D4
     - The specification said that each bank reads the engine's copy in its compare cycle, while the RTL uses a registered copy from the cycle before.
     - low
     - The specification gives the registered copy.
     - Fixed
     - review of the specification
   * - D5
     - The rate with the bit set on all-duplicate traffic was promised but not measured.
     - low
     - The ``dedup_disable`` run measures it and prints ``FIGURE chunk_interval_disabled_cycles``, which the ECO's sign-off bounds at 64.
     - Fixed
     - ``dedup_disable`` run, sign-off goal
   * - D6
     - Three streams that take turns by sector, or two to four streams in which stream i begins in round i x k of the turns, i x k sectors behind stream 0, ran at 77.5 to 86.1 cycles per chunk at four lanes, against the 64 that the specification promises for them (all but two streams with k = 1). Their chunks close at different times, so a bank holds closed chunks beside open ones, and egress went ahead of the lanes at four lanes. A lane that waited lost the cycle for good, and ingress then opened chunks in the bank that egress drained and waited for egress.
     - high
     - A lane goes ahead of egress at every lane count, as it did below four lanes, and all 22 patterns run at 64.00 to 64.14 cycles per chunk. The allocator's wait for a draining bank stays below four lanes, since at four lanes it changed none of the patterns and left more partial chunks under random traffic.
     - Fixed
     - ``offsets`` patterns in the ``dedup_disable`` run, sign-off goal
