==================
kudu-dde interface
==================

``kudu_dde`` has four AXI4-Stream interfaces on ``clk`` and a byte-wide register ring on ``ring_clk``.
Host sectors enter on the ingress stream.
Chunks leave on the egress stream, one descriptor for each chunk leaves on the descriptor stream, and the back end answers verify chunks on the verify stream.
The streams follow the AXI4-Stream handshake, and a transfer takes place in a cycle in which ``tvalid`` and ``tready`` are both high.
You will find the rules behind the behaviour described here in the kudu-dde specification.

Ports
=====

Every output is driven from a register, and no input reaches an output without passing a register.
Payload outputs (``egress_tdata``, ``egress_tlast``, ``egress_tuser``, ``descriptor_tdata``) are undefined while their ``tvalid`` is low.

Clocks, resets and scan
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 20 9 8 13 50

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Main clock, 1.5 GHz (666.6 ps) in ``func``, 10 ns in ``shift``
   * - ``rst_n``
     - in
     - 1
     - async
     - Main-domain reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - Ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - Ring-domain reset, active low
   * - ``scan_en``
     - in
     - 1
     - both
     - Scan shift enable, low in ``func``
   * - ``scan_mode``
     - in
     - 1
     - static
     - Test mode, low in ``func``. When high, the reset pins act directly, without synchronizers.
   * - ``scan_in``
     - in
     - 24
     - both
     - Chain inputs. Chains 0 to 22 are on ``clk``, chain 23 on ``ring_clk``.
   * - ``scan_out``
     - out
     - 24
     - both
     - Chain outputs, meaningful in ``shift`` only

Ingress stream
--------------

.. list-table::
   :header-rows: 1
   :widths: 20 9 8 13 50

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``ingress_tdata``
     - in
     - 512
     - ``clk``
     - Sector data, 64 B per beat
   * - ``ingress_tuser``
     - in
     - 64
     - ``clk``
     - Sector header, sampled on the first beat of a packet
   * - ``ingress_tlast``
     - in
     - 1
     - ``clk``
     - Last beat of a packet
   * - ``ingress_tvalid``
     - in
     - 1
     - ``clk``
     - Beat valid
   * - ``ingress_tready``
     - out
     - 1
     - ``clk``
     - Engine takes the beat

Egress data stream
------------------

.. list-table::
   :header-rows: 1
   :widths: 20 9 8 13 50

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``egress_tdata``
     - out
     - 512
     - ``clk``
     - Chunk data, one 64 B word per beat
   * - ``egress_tuser``
     - out
     - 64
     - ``clk``
     - Chunk header, constant through a chunk
   * - ``egress_tlast``
     - out
     - 1
     - ``clk``
     - Last beat of a chunk
   * - ``egress_tvalid``
     - out
     - 1
     - ``clk``
     - Beat valid
   * - ``egress_tready``
     - in
     - 1
     - ``clk``
     - Back end takes the beat

Descriptor and verify streams
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 9 8 13 50

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``descriptor_tdata``
     - out
     - 128
     - ``clk``
     - One descriptor for each committed chunk
   * - ``descriptor_tvalid``
     - out
     - 1
     - ``clk``
     - Descriptor valid
   * - ``descriptor_tready``
     - in
     - 1
     - ``clk``
     - Back end takes the descriptor
   * - ``verify_tdata``
     - in
     - 32
     - ``clk``
     - Verify response
   * - ``verify_tvalid``
     - in
     - 1
     - ``clk``
     - Response valid
   * - ``verify_tready``
     - out
     - 1
     - ``clk``
     - Engine takes the response. High whenever the main domain is out of reset and holds a valid configuration.

Ring ports
----------

.. list-table::
   :header-rows: 1
   :widths: 20 9 8 13 50

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``ring_in_data``
     - in
     - 8
     - ``ring_clk``
     - Packet byte from the previous node
   * - ``ring_in_frame``
     - in
     - 1
     - ``ring_clk``
     - High on each byte of a packet
   * - ``ring_out_data``
     - out
     - 8
     - ``ring_clk``
     - Packet byte to the next node, zero while ``ring_out_frame`` is low
   * - ``ring_out_frame``
     - out
     - 1
     - ``ring_clk``
     - High on each byte of a forwarded packet

Data order
==========

``tdata[7:0]`` is the first byte of a beat.
A sector is 512 B in 8 beats, and beat ``k`` of a sector holds bytes ``64k`` to ``64k+63``.
A chunk is 4 KiB in 8 sectors or 64 words, and sector ``s`` of a chunk holds chunk bytes ``512s`` to ``512s+511``.

Ingress packets
===============

A packet carries 1 to 8 sectors of one chunk.
The header is held on ``ingress_tuser`` through the packet, and the engine samples it on the first beat only.

.. list-table:: Sector header, ``ingress_tuser``
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - [47:0]
     - lba
     - Address of the first sector, in 512 B sectors. The chunk LBA is ``lba[47:3]`` and the sector within the chunk is ``lba[2:0]``.
   * - [55:48]
     - stream
     - Host stream, carried to the descriptor of a chunk that the packet opens
   * - [63:56]
     - length
     - Sectors in the packet, 1 to 8, with ``lba[2:0] + length`` at most 8

The packet writes sectors ``lba``, ``lba+1`` and so on, and ends with ``ingress_tlast`` on beat ``8 x length``.
The source may drop ``ingress_tvalid`` between beats.
``ingress_tready`` can be low in any cycle.

A malformed packet sets ``STATUS.protocol_error`` and is handled as follows:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - ``length`` is 0, or the packet crosses a chunk boundary
     - All beats up to ``ingress_tlast`` are taken and discarded. No sector is written.
   * - ``ingress_tlast`` comes early
     - The sectors completed before it are kept. The sector in progress is left undefined, and its mask bit is not changed, so a first write of that sector leaves it absent and a rewrite leaves undefined data in it. A chunk left with no complete sector is freed within 4 cycles of the packet's last beat and produces no egress chunk and no descriptor. A packet that opens a chunk in those cycles still counts the freed chunk's slot as in use, so with 16 chunks open it flushes the oldest. In the same way a full chunk counts as open until its completing sector has been written, so a sector for a new chunk LBA whose first beat follows the completing beat by at most 3 idle cycles (more while ingress waits) can still flush the oldest open chunk, and both outcomes are correct.
   * - ``ingress_tlast`` comes late
     - Beats after beat ``8 x length`` are taken and discarded up to ``ingress_tlast``.

Egress chunks
=============

.. list-table:: Chunk header, ``egress_tuser``
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - [27:0]
     - chunk_ref
     - Reference, as given for each kind below
   * - [43:28]
     - tag
     - Tag of the chunk, which pairs it with its descriptor and verify response
   * - [51:44]
     - mask
     - Sectors present, bit ``s`` for sector ``s``. All ones for unique and verify chunks.
   * - [53:52]
     - kind
     - 0 unique, 1 verify, 2 partial
   * - [63:54]
     -
     - Zero

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - Kind
     - Chunk
     - chunk_ref and words sent
   * - unique
     - Full chunk that missed in the table
     - Newly allocated reference. All 64 words in order.
   * - verify
     - Full chunk that hit in the table
     - Reference of the stored chunk that the back end must compare it with. All 64 words in order.
   * - partial
     - Chunk closed before its mask was full
     - Fresh reference. The 8 words of each present sector, in ascending sector order.

``egress_tlast`` marks the last word of a chunk.
``egress_tvalid`` can be low between beats of a chunk, and ``egress_tready`` can be low in any cycle without loss of data.

Descriptors
===========

Each chunk that closes produces one descriptor, which is sent after the chunk has left on the egress stream.
The two carry the same tag.

.. list-table:: Descriptor, ``descriptor_tdata``
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - [44:0]
     - chunk_lba
     - Chunk LBA, ``lba[47:3]`` of its sectors
   * - [47:45]
     -
     - Zero
   * - [55:48]
     - mask
     - Sectors written, all ones except for partial commits
   * - [63:56]
     - stream
     - ``stream`` of the packet that opened the chunk
   * - [91:64]
     - chunk_ref
     - Reference that the LBA now holds, as given for each kind below
   * - [93:92]
     - kind
     - 0 unique, 1 reference, 2 partial
   * - [94]
     - timed_out
     - 1 if the verify response did not come in time
   * - [95]
     -
     - Zero
   * - [111:96]
     - tag
     - Tag of the egress chunk
   * - [127:112]
     -
     - Zero

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Kind
     - Sent for
     - chunk_ref
   * - unique
     - A unique chunk, or a verify chunk whose response was a mismatch or did not come in time
     - The reference from the egress header for a unique chunk, or a fresh one for a verify chunk
   * - reference
     - A verify chunk whose response was a match
     - The stored chunk reference from the egress header
   * - partial
     - A partial chunk
     - The reference from the egress header

A unique or partial descriptor is sent after the last beat of its chunk.
The descriptor of a verify chunk is sent after its response was taken or its time-out expired.
The rules that the back end must follow when it applies descriptors are in the section References of the specification.

Tags
====

.. list-table:: Tag, in ``egress_tuser``, ``descriptor_tdata`` and ``verify_tdata``
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - [7:0]
     - sequence
     - Count of chunk closes since ``rst_n``, wrapping at 256
   * - [11:8]
     - timeout_epoch
     - Count of verify time-outs since ``rst_n``, wrapping at 16
   * - [15:12]
     - reset_epoch
     - ``EPOCH`` as sent to the main domain, see the register below

The sequence number is given when the chunk closes, and the two epochs are those current when the chunk enters the egress queue.
No two chunks in flight have the same tag.
A response to a chunk that timed out or was lost in a main reset is recognized as late while fewer than 16 time-outs and 16 main resets have passed since, and the ring domain has not been reset.
Any other stray response, such as a second response for one chunk, is recognized only until 256 more chunks have closed.
After a reset of both domains together, ``EPOCH`` starts again, so the back end must not send responses for chunks it received before that reset.

Verify responses
================

.. list-table:: Verify response, ``verify_tdata``
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - [15:0]
     - tag
     - Tag from the header of the verify chunk
   * - [16]
     - match
     - 1 if the chunk equals the stored chunk named by its ``chunk_ref``
   * - [31:17]
     -
     - Ignored

The back end sends one response for each verify chunk, after its last beat.
Responses may come in any order.
A response is matched to a chunk by the full tag only.
It is taken for a verify chunk whose last beat was taken in an earlier cycle and which has not yet been decided.
Any other response is discarded and sets ``STATUS.late_response``.

The verify time-out of a chunk expires between ``VERIFY_TIMEOUT`` and ``VERIFY_TIMEOUT + 8`` cycles after its last beat was taken.
A response taken less than ``VERIFY_TIMEOUT`` cycles after the last beat always decides the chunk.
A response taken more than ``VERIFY_TIMEOUT + 8`` cycles after it is always late.
Between the two either outcome is correct, and ``timed_out`` in the descriptor shows which one happened.
A new ``VERIFY_TIMEOUT`` applies at once to every verify chunk that waits, counted from its last beat, and chunks that are already past it then expire one after another in the order they were sent.
A time-out that falls due while the configuration is being sent again after a reset is taken once the configuration has arrived.

Register ring
=============

Packets
-------

A packet is six bytes on consecutive ``ring_clk`` cycles with ``ring_in_frame`` high.
``ring_in_frame`` must be low for at least one cycle between packets.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Byte
     - Contents
   * - 0
     - [7] write, [6] done, [5:0] node id
   * - 1
     - Register byte address
   * - 2 to 5
     - Data, least significant byte first

The node forwards every byte with a latency of 2 ``ring_clk`` cycles, and ``ring_out_data`` is zero while ``ring_out_frame`` is low.
The node takes a packet with node id 0x01 and done clear:

* A write updates the register, and the packet is forwarded with done set.
* A read is forwarded with done set and bytes 2 to 5 replaced by the value of the register.
* An unknown address reads as zero and ignores writes, and done is still set.

Other packets pass unchanged.
A frame of another length gives an undefined result at this node but is forwarded with its length unchanged.

Registers
---------

All registers are 32 bits.
Addresses that are not listed, including addresses that are not a multiple of 4, are unknown.

.. list-table::
   :header-rows: 1
   :widths: 10 22 10 14 44

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ``ID``
     - RO
     - 0x4B444445
     - Identifies the engine ("KDDE")
   * - 0x04
     - ``COMBINE_TIMEOUT``
     - RW
     - 4096
     - Idle ``clk`` cycles after which an open chunk is closed as partial, counted at the ports as given below. 0 turns the time-out off.
   * - 0x08
     - ``VERIFY_TIMEOUT``
     - RW
     - 65536
     - ``clk`` cycles from the last beat of a verify chunk to its time-out
   * - 0x0C
     - ``STATUS``
     - RW1C
     - 0
     - Sticky error flags, see below
   * - 0x10
     - ``UNIQUE_COUNT``
     - RO
     - 0
     - Unique descriptors sent, wrapping
   * - 0x14
     - ``REFERENCE_COUNT``
     - RO
     - 0
     - Reference descriptors sent, wrapping
   * - 0x18
     - ``PARTIAL_COUNT``
     - RO
     - 0
     - Partial descriptors sent, wrapping
   * - 0x1C
     - ``VERIFY_FAIL_COUNT``
     - RO
     - 0
     - Verify responses with match clear that decided a chunk, wrapping
   * - 0x20
     - ``BUFFER_LATENCY``
     - RO
     - 0
     - Buffer read latency of the last chunk, see below
   * - 0x24
     - ``PROBE_LATENCY``
     - RO
     - 0
     - Latency of the last probe, see below
   * - 0x28
     - ``EPOCH``
     - RO
     - 0
     - Reset epoch, see below
   * - 0x2C
     - ``CONTROL``
     - RW
     - 0
     - Engine control, see below (release 1.2)

.. list-table:: Fields
   :header-rows: 1
   :widths: 25 12 63

   * - Register
     - Bits
     - Field
   * - ``STATUS``
     - [0]
     - verify_timeout, a verify chunk timed out
   * - ``STATUS``
     - [1]
     - protocol_error, a malformed ingress packet was seen
   * - ``STATUS``
     - [2]
     - late_response, a verify response was discarded
   * - ``BUFFER_LATENCY``
     - [7:0]
     - Cycles from the first read request of the last chunk sent to its first beat at ``egress_tvalid``
   * - ``BUFFER_LATENCY``
     - [9:8]
     - Buffer bank of that chunk
   * - ``PROBE_LATENCY``
     - [7:0]
     - Cycles from the first cycle in which a lane offered the last probe to its result
   * - ``PROBE_LATENCY``
     - [10:8]
     - Table bank of that probe
   * - ``EPOCH``
     - [3:0]
     - reset_epoch, raised by one each time a main-domain reset ends, wrapping at 16
   * - ``CONTROL``
     - [0]
     - dedup_disable, every probe result is a miss, see section Deduplication off

Bits not listed read as zero and ignore writes.
A ``STATUS`` bit is cleared by writing 1 to it.

The counters and the latency registers live in the main domain and clear on ``rst_n``.
The ring side keeps a copy that is refreshed continuously, and a read returns a copy at most 2 us old.
The main domain sends each event flag across with the copy, and the ring side sets the ``STATUS`` bit.
``STATUS`` bits are held on the ring side, so they survive ``rst_n`` and clear only when written with 1 or on ``ring_rst_n``.

``COMBINE_TIMEOUT``, ``VERIFY_TIMEOUT``, ``EPOCH`` and ``CONTROL`` live in the ring domain and are sent to the main domain.
A write to ``COMBINE_TIMEOUT``, ``VERIFY_TIMEOUT`` or ``CONTROL`` takes effect in the engine within 16 ``ring_clk`` cycles after the last byte of the packet.
Until then the engine keeps using the value it holds.
Without waits at ingress, a sector whose first beat follows the chunk's last beat by at most ``COMBINE_TIMEOUT`` + 4 idle cycles joins the chunk, and a later one opens a new chunk.
While ingress waits for a slot or a bank, the beats it has taken wait in its input FIFO, and the time-out and a full close run from their later write.
A new ``COMBINE_TIMEOUT`` applies to an open chunk from the next beat written to it.
A chunk that is already idle keeps counting down from the value loaded at its last write, so it closes no later than that value allows.
A read of ``CONTROL`` returns the ring side's value, which is the new one in any packet after the write, even while the engine still uses the old one.

Deduplication off
-----------------

Release 1.2 adds ``CONTROL``, whose bit ``dedup_disable`` turns deduplication off while traffic goes on.
Release 1.1 lacks the register, and address 0x2C is unknown there, so it reads as zero and ignores writes.

While ``dedup_disable`` is in effect, every probe result is a miss, whatever the table holds.
The table inserts an entry for the chunk as on any other miss, and the chunk gets a newly allocated reference and leaves as a unique chunk.
Its descriptor is a unique one and counts in ``UNIQUE_COUNT``.
No verify chunk is made, so the engine expects no verify response for these chunks.
Partial chunks are not probed and do not depend on the bit.

Once the bit is clear again, probes hit as before, also on the entries inserted while it was set.
A fingerprint can then have an entry in several ways of its bucket, and a hit returns the reference in the lowest of them (specification section Hit, miss and replacement), which need not be the reference of the latest copy.

With the bit set, one chunk every 64 cycles is sustained when all chunks are duplicates, as it is with the bit clear and all chunks unique.
The traffic for which the rate holds is given in the section Throughput of the specification.

Resets at the ports
===================

The effects of each reset on the state of the engine, and the minimum reset lengths, are given in the section Resets of the specification.
In the table below, cycle 0 is the first clock edge at which the reset pin is sampled at its new level.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Event
     - Main-domain ports
     - Ring ports
   * - ``rst_n`` falls
     - From cycle 4 of ``clk`` at the latest until the reset ends, ``ingress_tready``, ``verify_tready``, ``egress_tvalid`` and ``descriptor_tvalid`` are low. Transfers in cycles 0 to 3 are lost with the rest of the state. A chunk cut off on egress gets no further beats and no descriptor.
     - Unaffected. Reads return the old counters until the copy refreshes.
   * - ``rst_n`` rises
     - ``ingress_tready`` and ``verify_tready`` stay low until the configuration has been sent again, at most 64 ``ring_clk`` cycles later. The engine then holds the ``CONTROL`` value that the ring side kept through the reset. The table is cleared in the first 256 cycles, which delays only the first probes.
     - ``EPOCH`` rises by one, and the counters read as zero once the copy refreshes, at most 2 us later.
   * - ``ring_rst_n`` falls
     - ``ingress_tready`` and ``verify_tready`` are low from cycle 4 of ``ring_clk`` at the latest, until the configuration has been sent again. Egress and descriptors continue, and chunks already in the engine are probed with the ``dedup_disable`` value from before the reset until that value is replaced.
     - From cycle 3 of ``ring_clk`` at the latest, ``ring_out_frame`` is low. A packet being forwarded is cut short, and the ring master must treat it as lost.
   * - ``ring_rst_n`` rises
     - ``ingress_tready`` and ``verify_tready`` rise at most 64 ``ring_clk`` cycles later.
     - Registers hold their reset values (``CONTROL`` is 0), and the counters read as zero until the first copy arrives from the main domain.

Where requests meet
===================

This section gives the outcome wherever two requests can meet on one address or resource.
Where the order is free, your testbench must accept each outcome listed.

Two sectors of one LBA
----------------------

Both are in one packet stream, so they arrive in order.
If the chunk is still open when the second arrives, the second replaces the first in place, and one descriptor carries only the second.
If the chunk has closed in between (it became full, timed out or was flushed), the second opens a new chunk.
The two chunks then commit in the order of their sequence numbers, so the back end ends with the second sector.
A chunk can close in the middle of a packet, when a sector completes its mask, and the later sectors of the packet then go to the new chunk.

Rewrite while combining and after close
---------------------------------------

A rewrite of a sector of an open chunk replaces it in place and does not change the mask.
A rewrite after close goes to a new chunk, which is unique, partial or verify according to its data, and its descriptor follows the descriptor of the older chunk.
A rewrite with data equal to a chunk still in flight may hit the entry inserted by that chunk, and is then sent as a verify chunk after it, unless ``dedup_disable`` is in effect.
The older chunk of the LBA may itself hit the entry of the newer one, when the newer one probed first.
Egress then sends the newer chunk first, and the descriptors still leave in sequence order.

Two probes of one bucket
------------------------

A table bank serves one probe at a time, and which lane goes first is free.
If both carry the same fingerprint, the first misses and inserts, and the second hits that entry and becomes a verify chunk with the reference of the first.
Egress sends the first before the second.
If the fingerprints differ, both miss, and the second insert sees the first entry when it picks its way.
With ``dedup_disable`` in effect both miss whatever their fingerprints, both insert, and both leave as unique chunks with references of their own.

A CONTROL write and probes in flight
------------------------------------

This is the behaviour of release 1.2.
A table bank applies ``dedup_disable`` when it compares the tags of a probe, so the setting that a chunk takes depends on when it is probed.
The engine takes the new value after the ``ring_clk`` edge that samples the last byte of the write packet, and at most 16 ``ring_clk`` cycles after that edge.
Counted from that edge, with no other ``CONTROL`` write within 16 ``ring_clk`` cycles of it and no reset in between, each full chunk is probed as follows:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Full chunk
     - Setting
   * - Its first beat was offered on egress (``egress_tvalid`` high) before the edge
     - Old
   * - The last beat of the sector that completed it was taken at ingress more than 16 ``ring_clk`` cycles after the edge
     - New
   * - Any other
     - Either

In between, the setting is chosen chunk by chunk, and the outcomes need not follow egress order.
Where writes follow each other within 16 ``ring_clk`` cycles, or a ring reset follows a write within that time, either setting is allowed from the first write's edge to the end of the last window.
An event in the same ``clk`` cycle as the edge counts as inside the window.
The transfer that a write starts stops neither ingress nor verify responses.
Only a chunk that would hit with the bit clear tells the two apart, and the kind in its egress header shows which setting it took.
As a verify chunk it leaves the bucket unchanged.
As a unique chunk it has a new reference and has inserted an entry, which ages the bucket and can evict a way, so your testbench must update its table from the kind it sees.

A chunk whose probe hit before the bit took effect still leaves as a verify chunk, whenever it leaves.
Every verify chunk made before the bit took effect is decided by its response or its time-out as usual, and ``verify_tready`` does not depend on the bit.

A ring reset alone sets ``CONTROL`` to 0, and every read served after the reset returns 0 until it is written.
The engine keeps the value it held until the configuration has been sent again after the reset.
With no ``CONTROL`` write in the 16 ``ring_clk`` cycles before the reset, a full chunk whose first beat was offered on egress before ``ring_rst_n`` fell takes the old setting.
A full chunk whose completing sector was taken after ``ingress_tready`` first rose again after the reset takes ``dedup_disable`` clear, until a later write takes effect.
Chunks in between may take either setting.

A main reset alone leaves ``CONTROL`` as it is.
The engine's copy has no reset, and it is replaced by the configuration that is sent before ``ingress_tready`` rises, so every chunk taken after the reset is probed with the value that ``CONTROL`` reads.
A write during or after the reset has the window given above.

Ports meeting in one bank
-------------------------

A bank serves one access per cycle, in the order given in the specification section Bank rotation and arbitration.
The losing port waits, and ``ingress_tready`` falls if ingress waits.
No read and write of the same word can meet, so the data seen at the ports do not depend on the arbitration, only their timing does.

A verify response and a later write of its LBA
----------------------------------------------

The response decides only the chunk whose tag it carries.
A later write of the same LBA commits after that chunk, whether it was committed as a reference, as unique after a mismatch, or as unique after a time-out.
The order of egress chunks between the two is free.

Late or foreign verify responses
--------------------------------

A response whose tag matches no undecided verify chunk is discarded and sets ``STATUS.late_response``, with no other effect.
This covers a response after a time-out, a second response for one chunk, a response from before a reset, and a tag that was never sent.
A foreign response that happens to carry the tag of an undecided verify chunk whose last beat was taken in an earlier cycle is taken as its response, because the engine cannot tell it apart.

Back-pressure
-------------

``egress_tready`` and ``descriptor_tready`` can fall in any cycle, and ``ingress_tvalid`` and ``verify_tvalid`` can be low in any cycle, without loss or reordering.
While ``egress_tready`` is low, slots do not free, and ingress stops once all slots are taken.
Below four lanes a sector that needs a new slot can also wait while a slot is free, until a bank of closed chunks has drained (specification section Slot allocation and flush).
While ``descriptor_tready`` is low, commits wait, and ingress stops once 64 chunks lie between close and commit.
A chunk commits when its descriptor enters the output register, so up to 65 chunks can leave egress before the descriptor of the first is taken.
Verify responses are taken during either stall.
The verify time-out counts from the last beat of a chunk, so a stalled egress does not time out chunks that it has not sent.

Reset of either domain in mid-traffic
-------------------------------------

A main-domain reset drops all chunks and commits in flight, as given in the table above.
The back end must drop a chunk that was cut off without ``egress_tlast``, and responses it sends for chunks from before the reset are discarded.
A ring-domain reset alone loses no data and no chunk.
It cuts off the packet on the ring and stops ingress and verify responses until the configuration has been sent again.

First access after a reset
--------------------------

An ingress beat offered in the first cycle after ``rst_n`` rises waits until ``ingress_tready`` rises and is then taken normally.
A verify response offered then waits until ``verify_tready`` rises, and is then taken and discarded as late.
A ring packet whose first byte arrives within 4 ``ring_clk`` cycles after ``ring_rst_n`` rises is either served whole or dropped whole, with nothing forwarded and no register changed.
Every later packet is served.
During and after ``rst_n`` alone the ring serves packets normally.
