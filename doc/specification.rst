======================
kudu-dde specification
======================

kudu-dde is the inline deduplicating write-combining engine of the all-flash array controller.
It takes 512 B sectors of write payload from the host fabric, combines them by LBA into 4 KiB chunks, fingerprints each full chunk, and looks the fingerprint up in an on-chip table.
A chunk that misses goes to the flash back end as unique data.
A chunk that hits goes out marked for verify, and the back end compares it with the stored copy before the engine commits it as a reference.
For each chunk the engine sends one descriptor, which tells the back end what the chunk LBA now holds.

The engine is one flat level, ``kudu_dde``, in ASAP7 at 1.5 GHz.
It contains 34 SRAM macros and about 80,000 standard cells (estimate).
Four 200GbE host ports deliver about 96 GB/s of write payload, so the engine takes 64 B per cycle and sends out one 4 KiB chunk every 64 cycles, sustained.

You will find the port formats, the register ring and the outcome of each collision seen at the ports in the kudu-dde interface document.
This document gives the rules behind them and the physical plan.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 16 62 22

   * - Unit
     - Function
     - Cells (estimate)
   * - ``kudu_ingress``
     - Input register, header decode, 16-slot LBA match, sector masks, rewrite in place, combining time-out, slot allocation
     - 8,000
   * - ``kudu_buffer``
     - 16 SRAMs in four banks, per-bank arbitration of three ports, write broadcast, read muxes, flight registers
     - 10,000
   * - ``kudu_lane`` (x ``NUM_LANES``)
     - Chunk fetch, CRC-64 and CRC-32C over 16 B per cycle, probe issue
     - 8,000 each
   * - ``kudu_table``
     - Lane-to-bank crossbar, 8 banks of two SRAMs, tag compare, insert with age-based victim, bucket lock, reference allocator
     - 12,000
   * - ``kudu_order``
     - Sequence numbers, in-flight LBA table, per-LBA commit order, commit queue in two 64x64 register files, verify handling and time-out, descriptor output
     - 10,000
   * - ``kudu_egress``
     - Chunk scheduling, buffer read requests, chunk header, 8-word output FIFO
     - 9,000
   * - ``kudu_ring``
     - Ring node and registers on ``ring_clk``, handshake crossings to ``clk``
     - 3,000

At four lanes the unit estimates add up to 84,000 cells, which is within the accuracy of the planned 80,000.
The planned count is checked against the first synthesis.

Chunk life cycle
================

A chunk is held in one of 16 buffer slots from its first sector until egress has sent it.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Slot state
     - Entered when
     - Left when
   * - free
     - Reset, or egress has sent the last word of the chunk in the slot
     - A sector needs a new slot and the allocator picks this one
   * - open
     - The first beat of a sector for a chunk LBA with no open chunk is written
     - The mask is full, the combining time-out expires, or the chunk is flushed
   * - closed
     - The chunk closes and gets its sequence number
     - A lane starts on it (full chunk), or at once (partial chunk)
   * - hashing
     - A lane starts reading it
     - The lane issues its probe
   * - probed
     - The table result has arrived, or a partial chunk has closed, and the chunk waits in the egress queue
     - Egress issues its first read
   * - draining
     - Egress issues its first read
     - Egress has sent its last word

The commit is tracked apart from the slot.
It waits in the ordering unit until egress has sent the chunk and, for a verify chunk, until the verify response has arrived or the verify time-out has expired.
It then waits for any older chunk of the same chunk LBA to commit, and leaves as a descriptor.

Combining
=========

Sectors and chunks
------------------

Sector ``lba`` belongs to chunk LBA ``lba[47:3]`` at position ``lba[2:0]``.
Each open chunk keeps an 8-bit sector mask.
A sector for a chunk LBA that has an open chunk is written into that chunk, and a sector already present is replaced in place.
A sector for a chunk LBA that has no open chunk opens a new slot, even when closed chunks of the same LBA are still in flight.
There is therefore at most one open chunk for each chunk LBA.
The descriptor carries the ``stream`` field of the packet that opened the chunk.

An open chunk closes in one of three ways:

* full, after the last word of the sector that completes its mask is written
* partial, when no beat has been written to it for ``COMBINE_TIMEOUT`` cycles (a value of 0 turns this off)
* partial, when it is flushed by the allocation rule below

The combining time-out does not close a chunk while a sector for it is in progress, because the rest of that sector would then need a new slot.
A chunk that is left with no complete sector, after a first sector ended early with a protocol error, is returned to the free state at once and produces no egress chunk and no descriptor.

A partial chunk is not fingerprinted.
It takes a fresh reference and joins the egress queue when it closes, and egress sends only the sectors in its mask.

Slot allocation and flush
-------------------------

Slot ``s`` is position ``s[1:0]`` of bank ``s[3:2]``.
The allocator opens new chunks in the current fill bank until its four slots are taken.
It then moves to a bank whose four slots are all free.
Only when no bank is wholly free does it take any free slot, the lowest index first.

Below four lanes the lanes set the rate, and the slots stay full.
A chunk opened in a free slot of a bank that egress is still draining would then put ingress, egress and the lanes on one bank.
While its fill bank is full and no bank is wholly free, the allocator therefore waits as long as another bank holds closed chunks and no open one.
A chunk counts as open here until it has its sequence number.
It takes any free slot only when every other bank holds an open chunk.

When a sector needs a new slot and none is free, ingress takes up to four beats of the sector into its input FIFO and then holds it (``ingress_tready`` low), and acts as follows:

* If all 16 slots hold open chunks, the open chunk that was opened first is closed at once as partial, and the sector waits until its slot frees.
* Otherwise some slots hold closed chunks, and the sector waits for one of them to drain. Nothing is flushed.

A full chunk counts as open until its completing sector has been written.
A sector for a new chunk LBA whose first beat follows the completing beat by at most 3 idle cycles (more while ingress waits) can therefore still flush the oldest open chunk, and both outcomes are correct.

A sector that waits for a draining bank below four lanes is held in the same way, and nothing is flushed.

Flushing only when all slots are open keeps the engine from splitting chunks after a stall at the output.
While egress is stopped, closed chunks hold most of the slots.
If the oldest open chunk were flushed whenever no slot was free, each sector written during and after the stall would end up in a partial chunk.

Bank rotation and arbitration
=============================

A bank is four ``fakeram_256x128`` macros read and written as one 512-bit word, and it holds four 4 KiB slots of 64 words.
Word ``w`` of slot ``s`` is row ``{s[1:0], w[5:0]}`` of bank ``s[3:2]``, and macro ``m`` of a bank holds bits ``128m+127:128m``.
Three ports use the banks:

* the ingress write, one word per cycle at full rate
* the lane read, one request accepted per cycle, round-robin over the lanes, each lane asking for one word every 4 cycles
* the egress read, one word per cycle at full rate

Each port needs one access in each cycle at the throughput target, so a conflict loses a cycle that is not regained.
Conflicts are avoided by rotating the banks.
With the allocation rule above, ingress fills one bank in each period of 256 cycles, the lanes read the bank filled in the period before, egress drains the bank before that, and the fourth bank absorbs the delay between hashing and draining.
A lane takes any closed chunk as soon as it is free, oldest first, and does not wait for the rest of its bank to close.

Where ports do meet in one bank, a lane request that has waited 256 cycles or more is served first.
Otherwise each bank follows these rules, and one lane request is accepted in each cycle:

* egress goes ahead of ingress
* ingress goes ahead of the lanes
* a lane goes ahead of egress

Where ingress, egress and a lane that is not promoted meet in one bank, the lane waits for ingress, so egress is served.

Egress goes ahead of ingress because draining is what frees slots and lets the rotation move on.
Ingress goes ahead of the lanes because a closed chunk sits in the bank that ingress is still filling.
With one host stream, the chunk in position 0 closes while ingress writes position 1 of the same bank.
If the lanes went first, ingress would stall there at every close and the rotation would not form (about 105 cycles per chunk for one stream).
With ingress ahead, the lane reads that bank once ingress has moved on, which takes at most 192 cycles, so the 256-cycle promotion does not fire in the rotation.
The promotion bounds the wait of a lane under irregular traffic, where ingress can keep writing the same bank for longer than one period.

A lane goes ahead of egress because it reads no faster than one word in four cycles, so a cycle that it waits delays its chunk for good.
When three streams take turns by sector, or streams are out of phase (section Throughput), a bank holds chunks that close at different times, and the lanes and egress meet in it.
If egress went first there, the lanes would wait for egress, ingress would then open chunks in the bank that egress drains, and the rate would settle between 77 and 87 cycles per chunk.
These rules and the 256-cycle promotion are the same at every lane count.

The slot can be reused only after egress has sent its last word.
A lane reads only closed chunks and ingress writes only open ones, so no read and write of the same word can meet.

Fingerprint
===========

The fingerprint is 96 bits.
Bits [95:32] hold CRC-64/XZ and bits [31:0] hold CRC-32C, both computed over the 4,096 bytes of the chunk in order.
Chunk byte 0 is ``tdata[7:0]`` of the first word of sector 0.
Both CRCs are reflected, so ``tdata`` bit 0 enters first.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Parameter
     - CRC-64/XZ
     - CRC-32C
   * - Polynomial
     - 0x42F0E1EBA9EA3693 (ECMA-182)
     - 0x1EDC6F41
   * - Initial value
     - 0xFFFFFFFFFFFFFFFF
     - 0xFFFFFFFF
   * - Reflected in and out
     - yes
     - yes
   * - Final XOR
     - 0xFFFFFFFFFFFFFFFF
     - 0xFFFFFFFF
   * - Check (ASCII "123456789")
     - 0x995DC9BBDF1939FA
     - 0xE3069283

These chunk values follow from the parameters above and can be used by the testbench.

.. list-table::
   :header-rows: 1
   :widths: 30 28 14 10 8 10

   * - Chunk
     - CRC-64/XZ
     - CRC-32C
     - Tag
     - Bank
     - Bucket
   * - 4,096 zero bytes
     - 0x26D3D39425EAF0A5
     - 0x98F94189
     - 0x14B31F28
     - 1
     - 49
   * - byte ``i`` equal to ``i`` mod 256
     - 0x581A5D969C6767F1
     - 0x9C71FE32
     - 0xFE338E3F
     - 2
     - 198

A lane reads one 512-bit word every 4 cycles and updates both CRCs over 16 B in each cycle, so it hashes a chunk in 256 cycles.

Fingerprint table
=================

Entries and buckets
-------------------

The table has 8 banks, each two ``fakeram_256x128`` macros holding 256 buckets of four 64-bit entries, for 8,192 entries in all.
The fingerprint selects bank ``fingerprint[2:0]`` and bucket ``fingerprint[10:3]``, and ``fingerprint[42:11]`` is the tag.
A match therefore compares 43 bits.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Entry bits
     - Field
     - Meaning
   * - [31:0]
     - tag
     - ``fingerprint[42:11]``
   * - [59:32]
     - chunk_ref
     - Reference of the chunk that inserted the entry
   * - [63:60]
     - age
     - 0 marks an empty way, 1 to 15 count later inserts into the bucket

Way ``w`` of a bucket is bits ``64w+63:64w`` of the 256-bit row.
Macro 0 of a bank holds ways 0 and 1, and macro 1 holds ways 2 and 3.

Hit, miss and replacement
-------------------------

A hit is a way with a non-zero age and an equal tag.
If several ways hit, the lowest wins.
A hit returns the reference of that entry and leaves the bucket unchanged.

On a miss, the new entry goes into the lowest empty way, or else into the way with the highest age, the lowest such way on a tie.
Its age is 1, and the ages of the other valid ways rise by one, saturating at 15.
Its reference is newly allocated.

Release 1.2 adds the bit ``dedup_disable`` of the ring register ``CONTROL`` (interface document, section Deduplication off).
Each bank keeps a registered copy of the engine's bit, one ``clk`` cycle behind it, and applies it in the cycle in which it compares the four tags and registers the result, cycle 4 to 5 of the probe in section Latency budgets.
While the bit is set, that result is a miss whatever the tags, and the bucket is aged and written back with the new entry and a newly allocated reference as on any other miss.
A matching way is kept unless it is the victim, so one tag can stand in several ways of a bucket.
Without the bit a tag is inserted only where no way holds it, so the rule that the lowest of several matching ways wins applies only after such inserts.

At full rate with all chunks unique there are 23.4 million probes per second, each comparing up to four 32-bit tags, so a false hit is expected about once every 46 s.
The verify catches it, and the chunk commits as unique.

Probe loop and bucket lock
--------------------------

A probe reads the bucket, compares the four tags at the bank, and on a miss writes the bucket back.
Each bank works on one probe at a time, from accepting it until the write-back (or the compare, on a hit), which covers all buckets of that bank.
A probe to a busy bank waits at the crossbar, and this wait is the conflict penalty of the engine.
Two probes of one bucket are therefore served one after the other, and the second sees the entry inserted by the first.
Note that the bank accepts its next probe in the cycle after its result is taken, while the write-back of a miss is still on its way to the macros.
The write-back reaches the macros in the following cycle and the next probe's read one cycle after that, so the read always returns the new entry.

After ``rst_n`` the table writes zero into all buckets of all banks at once, which takes 256 cycles.
Probes wait until it is done.

References
==========

A reference is 28 bits, taken from one counter in ``kudu_table`` that is 0 after ``rst_n`` and rises by one at each allocation.
A table miss and a request from the ordering unit (partial chunk, failed verify or verify time-out) each take one value.
When both allocate in one cycle they take consecutive values, in either order.

A reference is a temporary name for a chunk, not a storage address.
It is reused after 2\ :sup:`28` allocations (about 11 s at full rate) and after each ``rst_n``, while the back end may still hold data written under the old value.
The back end must therefore follow these rules, which the engine relies on:

* It stores each unique or partial chunk when the chunk arrives at egress, and can compare against it under its reference from then on. A later chunk with the same reference replaces that binding.
* When a unique or partial descriptor arrives, it enters the storage address of that chunk in its LBA map. The LBA map holds storage addresses only, not references.
* It holds a unique or partial chunk from its arrival at egress until the descriptor with the same tag has arrived.
* It holds the data of each verify chunk until its descriptor arrives, because a mismatch or a time-out commits that data as unique under a fresh reference.
* When it answers a verify with a match, it holds the stored chunk it compared against until the descriptor that carries the tag of the verify chunk has arrived, and a reference descriptor maps the LBA to that storage address.
* A reset of the main domain loses all commits in flight, so the back end must drop these holds when ``rst_n`` is asserted.

A stale table entry whose reference has since been reused makes the verify compare against the wrong chunk.
That gives a mismatch, and the chunk commits as unique.
If the data happen to be equal, the reference descriptor is still correct, because it points at the data that were compared.

Ordering and commit
===================

Sequence numbers and tags
-------------------------

Each chunk gets an 8-bit sequence number when it closes, counting closes from 0 after ``rst_n`` and wrapping at 256.
Its entry in the commit queue is ``sequence[5:0]``, and no chunk can close while that entry is in use, so at most 64 chunks lie between close and commit.
The 16-bit tag combines this sequence number with the two epochs current when the chunk enters the egress queue.
The tag format is given in the interface document.

The reset epoch is the ``EPOCH`` register, which the ring side raises by one each time a main-domain reset ends.
The time-out epoch is 0 after ``rst_n`` and rises by one at each verify time-out.
A late response to a chunk that timed out, or to a chunk lost in a reset, therefore carries an epoch that no waiting chunk has, within the limits given with the tag format.

Egress order
------------

Full chunks wait for a lane in a hash queue, oldest first, and are dispatched to the lowest free lane.
Probe results join the egress queue in the order in which they arrive, a miss as a unique chunk and a hit as a verify chunk.
A partial chunk joins the egress queue when it closes.
Egress sends chunks in queue order, so a chunk that hits an entry always leaves after the chunk that inserted it.

Egress order is not tied to LBA order, because only the descriptors define what an LBA holds.
Holding egress in per-LBA order as well would deadlock.
An older chunk H and a newer chunk R of one LBA can carry the same data, R can probe first and insert, and H then hits the entry of R, so H must leave after R.

Commit rules
------------

A chunk is ready to commit as follows:

* A unique or partial chunk is ready when egress has sent its last word.
* A verify chunk whose response says match is ready as a reference to the stored chunk.
* A verify chunk whose response says mismatch is ready as unique, with a fresh reference.
* A verify chunk with no response ``VERIFY_TIMEOUT`` cycles after its last word was sent is ready as unique, with a fresh reference and ``timed_out`` set.

Commits of one chunk LBA leave in sequence order.
Commits of different LBAs may pass each other, so a verify chunk that waits for its response holds up only later writes to its LBA.
The in-flight LBA table may compare hashed LBAs, and the false dependencies this adds only delay a commit.

Verify time-out
---------------

When the time-out of a verify chunk expires, the engine sets ``STATUS.verify_timeout`` and raises the time-out epoch, and the chunk commits as unique by the rule above.
The back end still holds the chunk data from egress, so the LBA ends up with the right contents.
Later writes of that LBA then commit in sequence order behind it.
A response that arrives after the time-out finds no waiting chunk with its tag, and it is discarded and counted in ``STATUS.late_response``.

The engine does not stall for good.
Each wait inside it ends by an event of the engine itself or by the verify time-out, and the only waits it cannot end are on ``egress_tready``, ``descriptor_tready`` and the ingress source.
With ``COMBINE_TIMEOUT`` at 0, an open chunk that receives no more sectors stays open until the allocation rule flushes it.

Throughput
==========

One chunk every 64 cycles is sustained for this traffic:

* up to four host streams, each writing whole chunks sector by sector in LBA order
* the streams take turns in a fixed order, by chunk or by sector, and each stream may join the turns after any number of packets, so that the streams complete their chunks at any sectors
* ``ingress_tvalid`` held high
* all chunks unique
* ``egress_tready`` and ``descriptor_tready`` high

The figure is the mean interval between descriptors after the first 32 chunks.
After an output stall ends, the interval returns to 64 cycles.
A stall shorter than ``COMBINE_TIMEOUT`` splits no chunk.
During a longer one the combining time-out keeps running, and it can close open chunks as partial (for example, those of streams out of phase).

The target is not promised for streams that take turns in random order, more than four open streams, partial chunks, rewrites, or duplicate chunks, except in the case below.
A verify chunk keeps its commit-queue entry until its response arrives, and 16 of the 64 entries can belong to chunks still in the buffer.
A back end that answers verifies later than about 48 chunk times (3,000 cycles, 2 us) after the last word therefore slows ingress when all chunks are duplicates (estimate).

From release 1.2 the target also holds for the traffic above with all chunks duplicates while ``CONTROL.dedup_disable`` is set.
Every probe then misses, and no verify chunk holds a commit-queue entry.
All copies of one chunk probe one bucket, and a miss holds its bank from the grant in cycle 1 to the take of the result in cycle 6.
Four probes that arrive together are therefore done within about 25 cycles, and a lane starts its next chunk while its probe waits.
The ``dedup_disable`` run of the testbench measures it (``FIGURE chunk_interval_disabled_cycles``).

Lanes
-----

``NUM_LANES`` sets the number of fingerprint lanes.
It accepts 1 to 4, and the engine ships at 4, the value the throughput target needs.
A lane hashes one chunk in 256 cycles, so the sustained interval is ``256 / NUM_LANES`` cycles, and not less than 64.

Lanes are not cut to reach a cell count.
The outline is sized for four lanes, so at fewer lanes you get a lower utilization in the same outline.

Below four lanes the allocator also waits for a draining bank (section Slot allocation and flush).
Without the wait a chunk opens beside closed chunks that egress still drains, and the rotation does not form.
At four lanes the allocator does not wait, because the wait changes none of the patterns of section Throughput there and leaves more partial chunks under random traffic.

The intervals below are from ``make -f tools/bench.mk bench-lanes`` and, at four lanes, ``make -f tools/bench.mk bench``.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Lanes
     - Target (cycles per chunk)
     - Four streams (``workload``)
     - One stream (``single``)
   * - 1
     - 256
     - 256.00
     - 256.00
   * - 2
     - 128
     - 128.00
     - 128.00
   * - 3
     - 85.33
     - 85.33
     - 85.33
   * - 4
     - 64
     - 64.00
     - 64.00

Latency budgets
===============

Both bounds are 9 cycles without contention.
The steps below use 6 and leave 3 for flight registers that placement may need.

.. list-table:: Buffer read, egress request to egress port
   :header-rows: 1
   :widths: 80 20

   * - Step
     - Cycle
   * - Egress registers its read request
     - 0
   * - Arbiter registers the granted bank address
     - 1
   * - Slice-group address register drives the macro pins
     - 2
   * - Macro samples, read data captured after the bank mux
     - 4
   * - Flight register at the egress unit
     - 5
   * - Egress output register drives ``egress_tdata``
     - 6

The buffer returns read data 4 cycles after the cycle in which it accepts a request (``BUFFER_READ_LATENCY``).
The measured figure runs from the first read request of a chunk to its first beat at ``egress_tvalid``.

.. list-table:: Table probe, lane issue to result
   :header-rows: 1
   :widths: 80 20

   * - Step
     - Cycle
   * - Lane registers the probe
     - 0
   * - Crossbar registers the request for its bank
     - 1
   * - Bank-side register drives the macro pins
     - 2
   * - Bucket captured
     - 4
   * - Compare result registered at the bank
     - 5
   * - Result registered at the crossbar output
     - 6

The measured figure runs from the first cycle in which ``probe_valid`` is seen to ``result_valid``.
The engine keeps the last value of each figure with its bank in ``BUFFER_LATENCY`` and ``PROBE_LATENCY``, so you can read them on RTL and on the routed netlist alike.

Each buffer bank spans all four slice groups, so each buffer read reaches slice group 0 at the west end of the buffer row.
The farthest bank of each kind is the one whose farthest macro lies farthest from the centre of the south port registers in the routed design, and ``make farthest-banks`` finds it and checks that the testbench's ``latency`` run measures it.
In run r3 the centre lies at (238, 3) um, buffer bank 0 is farthest at 291 um (bank 3 is nearest at 210 um), and table bank 7 is farthest at 431 um, at the north-east corner.

Floorplan
=========

Area and outline
----------------

Utilization is standard-cell area (without fill, decap or tap cells) plus macro area, over core area, measured on the routed layout.

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - Item
     - Size
     - Area (um²)
   * - ``fakeram_256x128`` x 32
     - 16.72 x 84 um each
     - 44,943
   * - ``fakeregfile_64x64`` x 2
     - 8.36 x 28 um each
     - 468
   * - Scan flops x 26,000 (estimate)
     - 0.36 um² each (``SDFHx1``)
     - 9,360
   * - Other cells x 58,000 (estimate)
     - about 0.08 um² each
     - 4,640
   * - Total placed
     -
     - 59,411
   * - Core at 58%
     -
     - 102,433

At 2:1 that is 452.6 x 226.3 um.

The first full-size placement (run p1) measured 18,993 um² of cells, well over the 14,000 um² estimate, because scan
flops replace plain ones after synthesis and repair adds buffers.
Until RTL freeze the core was sized from that placed area plus about 8% for the clock tree and hold buffers.

The outline is now fixed from the routed cell area of the first full pass (run r1), 21,013 um² without fill, decap or
tap cells, and the 45,412 um² of macros at 58%.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Outline
     - Size (um)
     - Area (um²)
   * - Core (886 rows of 8,866 sites)
     - 478.764 x 239.220
     - 114,530
   * - Die (2.16 um margin)
     - 483.084 x 243.540
     - 117,650

The outline is a rectangle with the long edge south, and it does not grow after freeze.
The band heights below follow the 452 x 226 um estimate, and the bands are widened in proportion on the fixed
outline.

Bands
-----

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Band, south to north
     - Height
     - Contents
   * - South band
     - 22 um
     - Port registers, ingress (west), buffer arbiter and egress with its FIFO (centre)
   * - Buffer row
     - 84 um
     - 16 buffer macros in slice groups 0 to 3 from west to east, then the ordering unit and its two register files at the east end
   * - Middle band
     - 30 um
     - Four lanes and the table crossbar at the centre
   * - Table row
     - 84 um
     - Ring node at the west end, then table banks 0 to 7 from west to east, against the north edge

The bands take 220 um of the 226 um core height.
The remaining 6 um provide a 2 um halo on each of the three macro-row edges that face standard cells.

The macros stand upright, unrotated or mirrored about the y axis, because all their pins are on one long side on M4.
Macros are placed in pairs whose pin sides face each other across a channel of about 15 um, which holds the interface registers of the pair.
A row of eight pairs takes 8 x (2 x 16.72 + 15) = 387.5 um of the 452 um, and leaves 64.5 um at one end for the ordering unit (buffer row) or the ring node (table row).

The buffer row is bit-sliced.
Slice group ``m`` holds macro ``m`` of each bank, and within a group the banks stand from 0 to 3 west to east.
The write data, bank mux and read ports of a group stay local, and only 128 bits of each port cross between groups.
The farthest macro is then at the west end of the row, about 240 um from ``egress_tdata[127]``, and no chunk crosses the die from south to north.
The table row is against the north edge because its traffic is one probe per 64 cycles.

On the fixed outline the table row starts about 100 um from the west edge, because its eight pairs keep the estimated pitch and stand against the east end.
The region west of it, about 100 x 80 um, is the spare area of the frozen outline and holds only tap and filler cells and a few buffers.
The ring node is placed just south of it, at the west end of the middle band, near the ring pins on the west edge.

Pins
----

The south edge carries the four streams in the order of the fabric port, west to east, each bus LSB first:

.. list-table::
   :header-rows: 1
   :widths: 20 50 10 20

   * - Stream
     - Pins in order
     - Count
     - Span (um)
   * - Ingress
     - ``ingress_tdata``, ``ingress_tuser``, ``ingress_tlast``, ``ingress_tvalid``, ``ingress_tready``
     - 579
     - 14.5 to 199.8
   * - Egress data
     - ``egress_tdata``, ``egress_tuser``, ``egress_tlast``, ``egress_tvalid``, ``egress_tready``
     - 579
     - 199.8 to 385.0
   * - Descriptor
     - ``descriptor_tdata``, ``descriptor_tvalid``, ``descriptor_tready``
     - 130
     - 385.0 to 426.6
   * - Verify
     - ``verify_tdata``, ``verify_tvalid``, ``verify_tready``
     - 34
     - 426.6 to 437.5

The 1,322 pins are spread at 0.32 um, alternating between M5 and M7, and centred on the edge.
Each layer then has a pin every 0.64 um, which is 13 tracks on M5 and 10 on M7.
The fabric abuts this edge with no channel, so the order cannot change.
Ingress lies under slice groups 0 and 1, egress under groups 2 and 3, and the descriptor and verify pins under the ordering unit.
Every port register is placed within 20 um of its pin.

The west edge carries 72 pins on M4 and M6:

.. list-table::
   :header-rows: 1
   :widths: 20 65 15

   * - Position
     - Pins
     - Count
   * - South end
     - ``clk``, ``rst_n``
     - 2
   * - Middle
     - ``scan_en``, ``scan_mode``, ``scan_in[23:0]``, ``scan_out[23:0]``
     - 50
   * - North end
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_data[7:0]``, ``ring_in_frame``, ``ring_out_data[7:0]``, ``ring_out_frame``
     - 20

Signals route on M1 to M7, and M8 and M9 carry power only.

Timing budget
=============

The main clock has a period of 666.6 ps, and setup is closed at SS, 0.63 V, 100 C with 5% OCV.
Hold is closed at SS and FF with 10 ps of uncertainty.

.. list-table:: Register-to-register stage at SS
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - Clock period
     - 666.6
   * - Setup uncertainty
     - -20
   * - Clock-to-Q, flop driving 3 to 6 fF
     - -80
   * - Setup
     - -25
   * - OCV, 5% of a 595 ps data path
     - -30
   * - OCV, 5% of about 250 ps unshared clock path, at launch and capture
     - -25
   * - Left for logic and wire
     - about 485

A 200 um flight on M5 to M7 with repeaters is budgeted at 250 ps, so each die crossing gets its own register stage.
The SRAM read data (218 ps access) is captured in a register before any mux wider than 4:1.

The sign-off counts port budgets from the mean clock arrival at the port registers.
With their spread held to 30 ps, a port register has this much for the wire between it and its pin:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Ports
     - External delay (ps)
     - Left between pin and register (ps)
   * - Ingress in
     - 300
     - 290
   * - Egress data out
     - 270
     - 265
   * - Descriptor out
     - 330
     - 205
   * - Verify in
     - 330
     - 260
   * - Ring ports, on ``ring_clk``
     - 5,000
     - more than 4,000

LVT is the base flavour.
SLVT is used only where repair needs it, up to 25% of cells.

Clocks
======

``clk`` enters at the south end of the west edge, and ``ring_clk`` at the north end.
Every register of ``clk`` sees the same three parts: the buffer at the pin, the levels of one balanced tree, and a leaf driver next to the register.
The leaf driver is a clock gate for 26,293 of the 28,075 registers and a tree buffer for the 1,782 ungated ones.

Clock gates
-----------

Synthesis gives one clock gate to each enable, however many registers it has.
The netlist has 841 gates: 688 clock eight registers or fewer, and 133 clock 64 to 582 registers that lie up to 400 um apart (the ingress FIFO, egress store and lane entry gates).
Such a gate used to drive a sub-tree of its own, three levels deep, placed high in the tree and built apart from the others, so two registers on one short path were often at different depths below different gates.

Before the tree is built, the layout splits each gate whose registers number more than 24, or lie more than 30 um apart (width plus height of their box), into copies, one for each cluster of its registers.
A set of registers that is over either limit is cut along the longer side of its box at the widest gap between two registers, among the cuts that need no more clusters than halving by count, so that the cuts follow the groups in which placement left the registers.
The clusters of one gate are then merged, the pair with the smallest merged box first, while the merged cluster stays within both limits.
Each copy loads the tree with a 2.3 fF clock pin and a latch that switches every cycle, about 2.7 uW at TT, so the split makes as few copies as the limits allow: 1,234 copies on the 841 gates, where halving alone made 2,000.
Each copy takes the gate's enable and test enable, drives its own cluster, and is placed at the middle of the cluster.
The copies are a layout change, so the synthesized netlist stays as frozen. ``make equiv-final`` checks that each copy takes its gate's clock and test enable, folds it onto its gate, and proves the routed netlist equal to the RTL with each copy's enable compared to its gate's.

Each gate is given the size ``ICGx5`` before the tree is built, which drives a cluster within the 60 ps clock slew at SS, and the tree builder and the repairs size it down where its cluster allows.
A gate's enable is timed to the clock at the gate, one stage ahead of its registers, and the enables of the egress store gates, which come from ``egress_tready``, are the block's tightest setup paths.
On the routed design, each LVT gate whose enable has less than 40 ps of setup slack at SS takes the SLVT flavour of its size, which sets up about 10 ps sooner and has the same footprint and pins, so no route changes; the repairs do not change the flavour of clock gates.
The library's large gates (``ICGx*DC``) are barred from the clock tree stage on, because their enable setup at SS is 58 to 140 ps, against 39 to 81 ps for ``ICGx5``.

The 1,476 registers behind two gates in series, where synthesis gated a group inside a group that the RTL gates, see one more stage than the others.

Tree
----

The tree builder builds one tree from the pin to the clock pins of the gates and the ungated registers, and it balances the branches through gates against the rest, counting each gate as a stage.
Where a cluster is more load than its gate drives within the slew limit, the builder adds one buffer below the gate.
Leaf clusters of ungated registers hold at most 32 registers.

The nets of the tree that feed only tree buffers carry the clock across the die, where the wire takes most of each level's delay.
In run r12, 37 such nets are routed on M6 and M7 at double width and spacing, which have about 6 ohm/um, against 19 ohm/um on M5, the layer on which the tree builder estimates clock wires.

Insertion delay
---------------

The tree builder balances every register to the deepest branch, so the insertion delay follows from the levels of the tree and from how the levels above the leaves are built, not from the distance to the pin.
The split leaves about 2,400 gates and leaf buffers on the tree (about 3,300 with halving alone), and at a fanout of about five a level they take five levels below the middle of the die.

.. list-table:: Latest path at SS, late arrival (layout of commit 03fd21c)
   :header-rows: 1
   :widths: 70 30

   * - Stage
     - ps
   * - Pin buffer
     - 35
   * - Three levels to the middle of the die, about 250 um
     - 115
   * - Five levels within the half, 42 ps each
     - 211
   * - Clock gate driving its cluster
     - 37
   * - Total, late
     - 397

Midway between early and late arrival, as ``make clock-report`` gives it, this is 369 ps, so the tree is budgeted at 370 ps at the latest register.
Release 1.1 set a target of 300 ps, which would need two levels fewer.
Three attempts to reach it are in the record of the clock tree trials of release 1.1: the gates split under one balanced tree, the upper nets at double width and spacing, and fewer leaf drivers through larger leaf clusters, larger tree buffers or fewer gate copies.
The best was 356 ps, with gate clusters of 32 registers, which keep more hold buffers than their limit.
The builder builds the levels above the leaves either as a tree of its own fanout or, where it judges the tree deep, by joining buffers that lie far apart in twos to fours, which reaches the registers sooner.
With the leaves aimed at a slew of 60 ps it built the netlist of release 1.2 the first way, and the layout reached 401 ps at SS at the latest register (run r11); with the leaves aimed at 50 ps it builds it the second way, and the layout reaches 341 ps (run r12), where release 1.1 reached 365 ps.
``make clock-report`` fails when the latest ``clk`` register arrives later than 300 ps at SS, and the miss is listed until a tree meets it.

With 5% early and late derates, each picosecond of tree that two registers do not share costs about 0.1 ps of setup and of hold.
Registers of different units part at the first levels, so each side has about 250 ps of its own tree at SS, and the derates take about 25 ps of each such path.

Hold
----

Hold is repaired with the kit's hold cells (``HB1xp67`` to ``HB4xp67``) as well as buffers.
The dont-use list bars them with every other ``xp`` size, so the layout allows them in hold repair only and bars them again after it, and synthesis keeps its own list.
``make hold-buffers`` classes the hold cells and buffers by the paths they serve, and fails above 6,000 in all or 2,000 on register-to-register paths inside ``clk``.

Port registers, SRAMs and scan
------------------------------

The port registers along the south band are clocked about 15 ps ahead of the mean arrival.
The gates over them are moved to the tree taps that give that lead.
This does not hold the ingress inputs, which have no minimum delay: at FF that takes a lead of about 27 ps, or 38 ps at SS, outside the window of 30 ps around the mean that the sign-off allows.
The ingress data therefore takes about 1,700 hold cells beside its input buffers, three for each bit.
The other port registers of ``clk`` are the two stages of the main reset synchronizer, whose first stage takes ``rst_n``, and the last flop of each scan chain, which drives ``scan_out`` and has budgets in the functional mode too.
The synchronizer moves to the ungated leaf whose registers arrive nearest the mean, and each chain ends on its flop clocked nearest the mean.

The SRAMs need 50 ps of hold at all corners.
Their clock pins are tapped about 60 ps ahead of their interface registers at SS, so the tree meets most of that hold instead of thousands of delay buffers.
The lead is tree delay and shrinks to about 35 ps at FF, where the view's hold does not, so the shortest paths into the macros still take hold cells (about 800).
This costs the same 60 ps on the short path from the slice-group address register into the macro, which is why that register sits in the channel of its pair.

In shift mode each chain is ordered by leaf net, latest arrival first, so that a chain steps from a later leaf to an earlier one.
The order is taken from arrivals at SS, and copies of one gate that arrive within a few picoseconds can swap at FF, while the step to the flop nearest the mean at the end of each chain goes up the tree.
These steps take about 1,000 hold cells.

``ring_clk`` has a separate small tree for the ring node.
The two clocks are asynchronous, and only the request, acknowledge and held data of the ring handshakes cross between them, through two-flop synchronizers.

Clock gating is used throughout.
Each gate is a ``kudu_clock_gate`` whose ``test_enable`` is ``scan_en``.
In the synthesized netlist, 26,293 of the 28,075 registers (93.7%) are clocked through a gate, from 79.6% in the ordering unit to 99.1% in each lane (``make clock-report``).

Release 1.0 (run r4) built the tree from the pin with the gates as branches and no copies.
Its insertion delay at SS was 343, 378 and 400 ps (least, mean, latest), and it kept 16,872 hold buffers.

Power grid
==========

M1 and M2 carry the rails.
M5 and M6 straps cross the M4 supply pins of the macros.
An M8 and M9 mesh covers the whole die, and its M9 straps are the supply pins of the block.
M7 straps join M6 to the mesh at the mesh's pitch of 10.8 um.
Over the macros, M5 straps at a pitch of 1.08 um reach every M4 supply pin, because a register file that met a single pair of core straps had the worst drop of the die (8.4% in run r1).
The core's M5 straps stop 0.54 um from each macro, inside the rows' halo of 1.08 um, so that they reach the rail of the row next to each macro row.
Stopped at the rows' halo, they missed the VDD rail of the top row of the south band, which was fed along its M1 and M2 rails from up to 22 um away, and the clock buffers on it had the worst drop of run r3 (3.59%).

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Load
     - Power (mW)
     - Current at 0.63 V (mA)
   * - ``fakeram_256x128``, 32 x 5 mW
     - 160
     - 254
   * - ``fakeregfile_64x64``, 2 x 2 mW
     - 4
     - 6
   * - Logic (estimate)
     - 200
     - 317
   * - Total
     - 364
     - 578

Static IR drop must stay under 3% per rail, which is 18.9 mV at 0.63 V.
The grid must therefore present less than about 33 mΩ per rail from the M9 pins to the worst cell or macro pin.
Each large SRAM draws about 8 mA through its M4 pins, so the M5 and M6 straps over the macros must reach all of them.

Configuration
=============

``COMBINE_TIMEOUT``, ``VERIFY_TIMEOUT``, ``EPOCH`` and, from release 1.2, ``CONTROL`` are held on the ring side, and the engine works from a copy of each in the main domain.
The ring side sends all of them in one transfer.
It loads them into a hold register and raises a request, and the main side copies the held word once the request has passed its synchronizer and answers with an acknowledge.
A write to a time-out or to ``CONTROL``, the end of a ring reset and the end of a main reset each ask for a transfer, and a transfer starts only when the acknowledge of the one before has fallen.
A write in the cycle in which a transfer starts misses that transfer and is carried by the next one.
In that worst case the new value waits for two request and acknowledge round trips through the two-flop synchronizers, and it reaches the engine about 12 ``ring_clk`` cycles after the edge that samples the last byte of the write packet, within the 16 that the interface document gives.
It never reaches the engine sooner than 3 ``ring_clk`` cycles after that edge.
The copies in the main domain have no reset, because the transfer after every reset replaces them before ``ingress_tready`` rises.

Resets
======

Each domain has an active-low reset, synchronized inside the block by ``kudu_reset_sync``.
All registers use a synchronous reset, in the main domain from a pipelined reset tree, because the ASAP7 scan flops have no asynchronous reset.
Only control state is reset, and data registers are written before any output or control decision uses them.
Both clocks must run during either reset.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Reset
     - Effect
     - Minimum length
   * - ``rst_n`` alone
     - All main-domain state is cleared. Open chunks and buffered data are dropped, commits in flight are lost, the table is emptied, and counters and ``STATUS`` clear. The ring registers, ``CONTROL`` included, keep their values. When the reset ends, the ring side raises ``EPOCH`` and sends the configuration again.
     - 64 ``clk`` cycles and 4 ``ring_clk`` cycles
   * - ``ring_rst_n`` alone
     - The ring registers return to their reset values, and the configuration is sent again. Chunks in flight continue, and ``ingress_tready`` and ``verify_tready`` stay low until the new configuration has arrived. Until then the engine keeps the configuration it held, so chunks in flight are probed with the old ``dedup_disable`` while ``CONTROL`` already reads 0.
     - 8 ``ring_clk`` cycles
   * - Both
     - Both of the above. Whether ``EPOCH`` counts the end of the main reset depends on which reset ends last.
     - Both of the above

Inside the main domain, the synchronizer and reset tree take 3 cycles.
The length is set by the ring side, whose two-flop synchronizer must see the reset for at least two ``ring_clk`` cycles to raise ``EPOCH`` and abandon any handshake in progress.
At the nominal clocks 64 ``clk`` cycles are just over 4 ``ring_clk`` cycles, and both conditions apply because the clocks are independent.
The ``ring_rst_n`` length covers its synchronizer and two full request and acknowledge round trips, so no handshake is left half done when the reset ends.

After either reset ends, the ring side sends all configuration registers across, and ``ingress_tready`` and ``verify_tready`` stay low until that has finished, so both domains hold the same configuration.
No port accepts a transfer while the logic behind it is in reset.
Port timing around the resets is given in the interface document.

In ``scan_mode`` the reset synchronizers pass the reset pins straight through, so the tester controls reset directly.

Scan
====

The design has full scan.
Flops are swapped for ``SDFH`` scan flops after the floorplan and stitched by location after global placement.
Once the clock tree is built, each chain keeps its flops and is reordered by clock net, latest arrival first, so that shift hold is met with few delay cells.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Chains
     - Clock
     - Contents
   * - 0 to 22
     - ``clk``
     - Main-domain flops, including the ``clk`` side of the ring handshakes, balanced within one flop
   * - 23
     - ``ring_clk``
     - Ring-domain flops

No chain changes clock, so no lockup latches are needed.
With 28,086 scan flops, chains 0 to 22 hold 1,204 or 1,205 flops and chain 23 holds 373.
In mode ``shift`` both clocks run at 10 ns from the tester, and ``scan_en`` gets a buffer tree.

Verification
============

A Python reference model and two Murphi models come before the RTL of the units they cover.
The message model covers chunk close, probe, insert, egress, verify response, commit and the reclaiming of stored chunks by the back end.
The probe model covers the probe pipeline with its bucket lock, cycle by cycle.
Both check per-LBA order, descriptor contents and deadlock, at the smallest size at which requests collide.
The probe model follows the table RTL cycle by cycle with two lanes, two banks and one bucket, and it explores 2,592,000 states in 138 s (``make -f model/murphi/model.mk model``).
It leaves out the other two lanes, the table clear after reset, ages above 2, and a lane that probes again before its result has returned.

The self-checking testbench is written from this specification and the interface document, not from the RTL.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Checks
   * - ``workload``
     - Four interleaved streams at full rate, all chunks unique. Prints ``FIGURE chunk_interval_cycles`` and gives the activity for power. An output stall follows, after which the interval must return to 64 cycles.
   * - ``single``
     - One chunk alone at queue depth 1 reaches its descriptor, then one stream at full rate with an output stall.
   * - ``latency``
     - Lone chunks directed to the farthest buffer bank and table bank. Prints ``FIGURE buffer_read_cycles`` and ``FIGURE probe_cycles`` with the bank measured.
   * - ``dedup``
     - Every way of every table bank is filled, probed, refilled by eviction and probed again, with verify responses up to 1,500 cycles late, and a third of the responses after the refill report a mismatch. Duplicates, verify match and mismatch, fingerprints equal in bits 42:0, eviction by age, and random duplicates under back-pressure.
   * - ``order``
     - Writes of one LBA that meet in flight (C0, C1, C2), rewrites while combining and after close, and a packet that completes its chunk part-way. One LBA is written 128 times in a row, and each repeated chunk gets its verify response only after the next chunk has left. Two-cycle drops of ``egress_tready`` at every word position. A lane is held off its buffer bank by ingress rewrites and by partial chunks that egress drains from the same bank, so it gets the bank only through the 256-cycle promotion, and no egress word may be lost (seed 5: the chunk committed 16,561 cycles after its last sector while ingress took 13,400 beats and egress drained 55 partial chunks).
   * - ``partial``
     - The oldest of 16 open chunks is flushed and no other. Combining time-out, dropped packets and late ``ingress_tlast``, a partial close in the same cycle as a table miss, the flush rule with some slots closed and with all 16 open, and 20 open streams. Packets cut by an early ``ingress_tlast`` give the following outcomes: a rewrite of sector 2 in a combining chunk still leaves a full chunk, a rewrite of a lone sector 4 leaves a partial chunk with mask ``10`` after the time-out, and a first write into a fresh chunk leaves no egress chunk and no descriptor while the engine goes on. The data of a sector whose rewrite was cut is not compared.
   * - ``timeout``
     - Ring protocol, verify time-out with a fresh reference, late and foreign responses, epochs across ``rst_n``, reference reuse.
   * - ``reset``
     - Each reset alone in mid-traffic at minimum length, both together, from a random start state, and an access in the first cycle after each.
   * - ``sweep``
     - ``rst_n`` and ``ring_rst_n`` swept across configuration writes, so that a reset meets every cycle of a handshake between the clocks.
   * - ``random``
     - Random traffic with random ``egress_tready``, ``descriptor_tready``, ingress gaps and response delays, two seeds.
   * - ``dedup_disable`` (release 1.2)
     - From a random start state: ``CONTROL`` as a register (reset value, bit 0 read back in the next packet, bits 31:1 zero, writes to other nodes and addresses ignored, a read during ``rst_n``). The rate with the bit set and every chunk a copy of one entry, measured as in ``workload``, which prints ``FIGURE chunk_interval_disabled_cycles``. Two buckets in every bank filled with the bit clear, copies and new repeated chunks all unique with it set, and all hit once it is cleared again, some on entries inserted while it was set. Random duplicates under back-pressure while ``CONTROL`` is set and cleared nine times. A write swept across the probes of two copies and an older entry in one bucket. Two verify chunks waiting while the bit is set, one answered and one left to time out. A ring reset alone, a main reset alone, a write at 18 points of the resend after ``rst_n``, and both resets together. Each duplicate is judged at its descriptor, with either outcome accepted only inside the window of a write or a ring reset (interface document, section A CONTROL write and probes in flight). Each case also has a run of its own (``control``, ``disable``, ``disable_rate``, ``disable_switch``, ``disable_meet``, ``disable_reset``), which the sign-off's limit of twelve runs leaves out of its list.
   * - ``offsets``
     - Three streams that take turns by sector in step (stream fields 0x10 to 0x12, chunk LBAs from 0x1000, 0x101000 and 0x201000), then two, three and four streams in which stream i begins in round i x k of the turns, i x k sectors behind stream 0, for k from 1 to 7, all at full rate and all chunks unique. Each of the 22 patterns is measured as in ``workload``, with the same output stall, and prints its interval. The worst prints ``FIGURE chunk_interval_cycles``, rounded as in ``workload``. The sign-off's limit of twelve runs puts the patterns inside the ``dedup_disable`` run, after its rate.
   * - ``proof-release`` (formal)
     - The ``slot_closing`` term of slot 2 in the release condition of ``kudu_ingress_slots`` cannot change the release: slot 2 is never closing while idle with no sector written. Six k-induction stages in sby (smtbmc with yices, and z3 for the stage that keeps one matchable chunk per LBA), each assuming the ones before, with chunk LBAs limited to 32 values, which gives every pattern of equal and unequal LBAs among the 23 held at once (``make -f tests/formal/formal.mk proof-release``).
   * - ``proof-probe`` (formal)
     - No lane finishes a chunk while its last probe waits, so the held-result branch of ``kudu_lane`` cannot be reached: ``result_ready`` of the ordering unit is proved high from the second cycle after reset, and under it k-induction on four lanes and the table proves the branch dead (``make -f tests/formal/formal.mk proof-probe``).
   * - ``proof-writeback`` (formal)
     - No read of a table bank goes ahead of the write-back of the miss before it, and every miss writes its tag, its reference as given in the result, and age 1 into the probed bucket. k-induction in sby (smtbmc with yices) on the table with four free lanes, a free ``result_ready`` and a clear that may end after any number of cycles (``make -f tests/formal/formal.mk proof-writeback``, 24 s). A copy of the table that lets a bank be granted in the cycle its result is taken fails it at the first such grant.
   * - ``bench-lanes`` (outside the sign-off's run list)
     - The testbench built with the define ``KUDU_NUM_LANES`` at 1, 2 and 3 lanes runs the list of lanes runs (``runs_lanes.txt`` of the testbench of release 1.2) and expects 256 / ``NUM_LANES`` cycles per chunk, and not less than 64 (``make -f tools/bench.mk bench-lanes``). At three lanes the lanes run in step and the descriptors repeat every 12 chunks (1,024 cycles), so the rate is taken over 60 and 24 chunks instead of 64 and 32. ``make signoff`` runs it.
   * - ``counters`` (long)
     - ``PARTIAL_COUNT`` and the other counters read at 65,535, 65,536 and 65,537 partial commits, across the carry between the 16-bit halves of a counter (1.05 million cycles, 19.7 s in Verilator). It is listed in ``tb/runs_long.txt`` outside the sign-off's run list, and ``make signoff`` runs it.

Besides the sign-off, the project's own checks run under ``make signoff``.
Each was seen to fail on a bad input of its own target.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Target
     - Check
   * - ``reset-x``
     - From an unknown state, after each reset at its minimum length, no control output of the RTL or the synthesized netlist is unknown for 2,466 ``clk`` cycles.
   * - ``scan-shift``
     - The chains of the final netlist are traced from ``scan_out`` back to ``scan_in``, and a pattern shifted through all 24 chains comes back, with the inversion of each QN-only flop counted.
   * - ``check-floorplan``
     - Utilization against 58%, SLVT at most 25% of cells, macro places and orientations, keep-outs, pin sides, order and layers, routing layers and scan flops, on the routed DEF. The south order is read from the table in Pins above, with the bus widths of the RTL, and the pin table of the abstract is held to it as well.
   * - ``equiv-final``
     - The routed netlist equals the RTL with scan held off.
   * - ``clock-report``
     - Insertion delay of both clocks, the spread of the port registers around the mean arrival, and each SRAM's clock lead, in both modes at both corners, and the share of registers whose clock passes a clock gate, by top-level instance.
   * - ``bank-slack``
     - The worst setup slack into and out of each buffer bank, table bank and the commit queue, with the other end of each path, and of each of the 34 macros, written as a table that names the run and the commit.
   * - ``farthest-banks``
     - The buffer bank and the table bank farthest from the south port registers are the ones that the ``latency`` run of the testbench measures.
   * - ``hold-buffers``
     - The hold buffers of the final database, classed by the paths they serve: scan shift, input ports, SRAM inputs, crossings between the clocks, register to register inside ``clk``, and other.

RTL freeze
==========

The RTL is frozen at commit afaf554.
From freeze on, an RTL change needs a reason from a report, a review or a failing test, named in its commit.
The outline in Area and outline and the pin order in Pins are fixed with it.
