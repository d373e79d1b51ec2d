Analcime-TSB interface
======================

Analcime-TSB sorts the hits of 16 front-end links by epoch and sends each closed epoch as one microslice on one of two 64-bit output lanes.
This document gives what the block shows at its ports and keeps in its registers, fully enough to build a testbench from it alone.
The top level is ``tsb_top``, and the hardened link-group partition ``link_group`` is placed in it four times as ``u_group0`` to ``u_group3``.
All times are in cycles of ``clk`` unless stated. The block comes in two speed grades with the same ports and cycle behaviour: 140 MHz (7.143 ns, release 2.0) and 120 MHz (8.333 ns, releases 1.0 to 1.3); the release 2.0 layouts meet both.
An epoch is a 16-bit number; epochs compare modulo 2^16, so ``a`` is before ``b`` when ``(b - a) mod 2^16`` lies in 1 to 32767.

Top-level ports
---------------

=================  =====  ======  ==========================================================
Port               Dir    Width   Meaning
=================  =====  ======  ==========================================================
``clk``            in     1       core clock, 140 MHz (120 MHz in the slower grade)
``rst_n``          in     1       reset, low active, asserted asynchronously
``link_data``      in     512     link k on bits 32k+31 to 32k
``link_valid``     in     16      one word on link k in this cycle
``dl_data``        in     16      downlink word
``dl_valid``       in     1       one downlink word in this cycle
``lane0_data``     out    64      microslice word of lane 0
``lane0_valid``    out    1       ``lane0_data`` holds a word in this cycle
``lane0_credit``   in     1       the serializer grants lane 0 one more word
``lane0_ready``    out    1       lane 0 takes credits; low in reset and BIST
``lane1_*``        ...            the same for lane 1
``scan_clk_g0``    in     1       shift clock of group 0 (also ``_g1`` to ``_g3``, ``_top``)
``test_mode``      in     1       scan test
``scan_en``        in     1       scan shift enable
``scan_in``        in     8       scan channel inputs
``scan_out``       out    8       scan channel outputs
``bist_mode``      in     1       memory BIST mode
``bist_start``     in     1       starts a BIST run
``bist_done``      out    1       every BIST controller has finished
``bist_fail``      out    20      one bit a macro, set when its March test failed
=================  =====  ======  ==========================================================

Every output is driven by a register.
``scan_out`` is defined in shift mode only: outside it, each bit shows the last flop of its chain, which has no reset.
``bist_fail`` bits 4g to 4g+3 belong to the link SRAMs of group g (link 4g+i on bit 4g+i); bit 16 is the low half of lane 0's FIFO, 17 its high half, 18 and 19 the same for lane 1.

Link words
----------

A link delivers one 32-bit word in each cycle in which its ``link_valid`` bit is high.
Bits 31 and 30 give the kind of word.

==========  =======  ============================================================
Bits 31:30  Kind     Fields
==========  =======  ============================================================
``01``      hit      chip [29:20], channel [19:10], epoch tag [9:7], fine time [6:0]
``10``      marker   reserved [29:16] (ignored), local epoch [15:0]
``00``      invalid  counted and discarded
``11``      invalid  counted and discarded
==========  =======  ============================================================

The front end sends the marker of local epoch L at the start of its epoch L.
A hit carries the low three bits of its local epoch as its tag, and may arrive a little before or after the marker of its epoch.
Words of a disabled link are ignored and not counted.

Epoch resynchronization
-----------------------

Each link keeps a local epoch L from its markers and a global epoch E = L + OFFSET (mod 2^16), where OFFSET is the link's configured offset.

Marker lock.
A link starts unlocked.
Two markers in sequence (the second equal to the first plus one) lock it, with L set to the second.
A locked link accepts a marker equal to L (repeated), L+1 (next) or L+2 (one marker lost), and sets L to it.
Any other marker is a loss of lock: the link is unlocked, and that marker counts as the first of a new pair.
A write to the link's configuration register unlocks it, whatever the data.

Link-silence timeout (release 1.3).
A locked link whose front end falls silent loses lock by itself, so that it leaves its group's progress minimum and the other links' epochs keep closing.
Release 1.2 and earlier lack it: there, such a link holds every close of the block until a write to its configuration register.

* Edges are counted at the resynchronizer. A word sampled at ``link_data`` on edge S is taken by its link's resynchronizer on edge S+3, and that edge decides both what a marker does and whether a hit finds its link locked.
* Each group has a prescaler of 64 cycles that runs freely from reset. Its ticks are the edges 64, 128, 192 and so on after the edge at which the logic leaves reset (the second rising edge of ``clk`` after ``rst_n`` rises, and after BIST the reset that must follow it). The group's own reset is released on that same edge.
* A forward marker is one that locks the link (the second of a pair) or that a locked link takes as L+1 or L+2. Local epochs are compared, so the offset plays no part. A repeated marker (equal to L) is taken as before but is not a forward marker, and neither are hits and invalid words.
* A locked link loses lock on the seventh tick after the edge R on which its resynchronizer took its last forward marker. A tick on R itself does not count. The loss edge therefore lies 385 to 448 edges after R. A forward marker taken on any edge up to R+384 always finds the link locked and starts the count again, and a link that has taken no forward marker for 448 edges has lost lock.
* The loss acts on that edge as the unlock of a write to the link's configuration register does, without changing the register. The link is unlocked, with no marker kept as the first of a new pair, and it leaves the progress minimum. Every hit then in its holding FIFO is dropped and counted, with its drop flag set. Two markers in sequence lock it again, after which it rejoins by the rule below.
* A hit taken by the resynchronizer on the loss edge or earlier goes on as from a locked link. One taken on the loss edge reaches the holding FIFO after the loss has emptied it, so it is written when its bucket is free or holds its own epoch, whatever the FIFO held, and is dropped and counted otherwise. A hit taken after the loss edge is dropped as from an unlocked link until the link locks again. The same holds for the unlock of a configuration write.
* Hits dropped at the loss are counted over the following edges, like every drop, and go into the segment header of the first close whose snapshot comes after they are counted.
* On the loss edge a marker taken on that edge is discarded and is not kept as the first of a new pair, a configuration write that unlocks the link on that edge gives one unlock and writes the register, and a link that would have joined on that edge does not join. A link cannot time out on the edge on which it locks, because it is not locked before it, and its count starts from the marker that locks it.
* A marker that loses lock (see Marker lock) ends the count, and stays the first of a new pair even if the count would have expired on the next edge. The link times out again only after it has locked again.
* A link that is not locked, and so a disabled link, never times out. Reset, BIST (which holds the functional reset) and a configuration write (which unlocks the link) clear the count.
* A close that a loss releases is judged from the loss edge: the first header word of the epoch leaves at most 21 cycles after that edge, when its lane is idle and holds credits.
* No port, register field or packet format changes. A loss shows in the drop flag and dropped-hit count of a header when held hits are dropped, in the joined bits of later headers, and in the dropped hits of the link until it locks again. The joined bits give each link's state at the close, so epochs that a dead link completed before its loss are reported with its joined bit clear.
* When every link of the block has lost lock, no group is valid, and no close or microslice leaves until a link locks and rejoins. A front end that restarts from an older epoch than the last closed one finds its hits late until its offset is written again, or until a reset.

Hit window.
A hit of a locked link gets its local epoch h as the one value in L-2 to L+3 whose low three bits equal its tag, and its global epoch G = h + OFFSET.
The two tags that match no value of that window ((L+4) mod 8 and (L+5) mod 8) mark the hit as out of window.

Dropped hits.
A hit is dropped and counted, with its link's drop flag set, when:

* its link is not locked;
* it is out of window;
* it is late: its group has not yet taken the tracker's start message since reset, or G is not after the group's closed-up-to epoch (see Closing), tested when the hit leaves the resynchronizer and again by the bucket writer in the cycle in which it would write the hit, against the closed-up-to epoch that includes a close taking effect in that cycle;
* its bucket is busy with a later epoch, which can only follow a backward jump of its link (holding it would keep the link's progress below an epoch that could then never close);
* it finds the link's holding FIFO full;
* its bucket already holds 64 hits of its epoch (the bucket's overflow flag is then set as well);
* it waits in the holding FIFO when its link loses lock or is written (all held hits are then dropped).

Rejoining.
A locked link joins its group's progress minimum once its E is after the group's closed-up-to epoch, or at once while no start message has yet been received since reset (the start message sets the closed-up-to epoch, and the rule applies from then on).
It stays in the minimum until it loses lock.

A link that locks before its group's start message therefore joins the progress minimum at once, though F comes only from the progress that the tracker sees when it starts, and its hits count as late until the start message arrives.
Without that rule, a hit of an epoch before the tracker's first one could be written into a bucket that the start message declares drained, and that bucket would then hold back the link's hits eight epochs later for good.
A link that joins needs no wait before it takes hits: until it has settled (see Closing), a hit that is still in flight when the close of its epoch reaches the group is dropped and counted by the writer's late check, and every other hit ends in its microslice.

Buckets and the holding FIFO
----------------------------

Each link owns one two-port 512x32 SRAM, split into 8 buckets of 64 words.
Epoch G uses bucket G mod 8, at addresses 64 x (G mod 8) to 64 x (G mod 8) + 63.
A bucket is free, or busy with one epoch; it becomes busy with G when the first hit of G is written and free again once the compactor has read that link's hits of its epoch, which can be before the segment's words leave.

A hit whose bucket is free, or busy with its own epoch, is written at the next fill pointer of that bucket, and the pointer is incremented.
A hit whose bucket is still busy with an earlier epoch waits in the link's holding FIFO (``HOLD_DEPTH`` entries) until the bucket is free.
The FIFO keeps arrival order: while it holds a hit, every later hit of the link goes in behind it.
Hits that are not held are written 6 cycles after the edge that samples them at ``link_data`` (the limit is 7), as the hit-latency bench of the release 1.1 run (commit 93a122d) measured for each of its 2,746 hits that were not held.

The stored word replaces the two kind bits with the link's index within its group (0 to 3) and keeps bits 29 to 0.

=============  ==========================================================
Stored bits    Field
=============  ==========================================================
[31:30]        link index in the group (link number mod 4)
[29:0]         chip, channel, epoch tag and fine time, as received
=============  ==========================================================

Progress.
A link's progress is the earlier of its E and the oldest epoch in its holding FIFO.
A group's progress is the earliest progress of its joined links, and is valid while it has at least one joined link.

Closing
-------

The watermark tracker at the top closes epoch e once every valid group's progress is after e+2, at least one group is valid, and every group has drained e-8.
It closes in order, one epoch at a time, and sends each close to all four groups.
It also holds the close of e until the lane of e-8 has built that epoch's header, so that at most eight size reports wait at the top even when both lanes are stalled and every segment is empty.
After a reset it waits for the first valid group progress P and starts at F = P - 2, where P is the earliest progress among the valid groups in that cycle: it first sends a start message with epoch F, on which every group sets its closed-up-to and drained-up-to epochs to F-1, and then closes F, F+1 and so on.
Locked links must stay within 2^15 epochs of the tracker.

On a close of e, each group reports the size of its segment for e on the second edge after the edge that samples the close: the number of hits in the buckets of e of its four links (0 to 256), and for each link its drop flag and the overflow flag of its bucket of e.
On the first edge after the one that samples the close, the group takes a snapshot of its counts of dropped hits and invalid words and of the drop flags, and clears them. The snapshot goes into the segment header of e.

Every hit of a closed epoch in a settled link has been written before the close reaches its group: the close path takes at least 8 cycles from the resynchronizer to the group's close input, and the write path 3, and an assertion in the link pipeline checks it for every link that has been joined for 63 cycles or more.
A link is settled once the tracker has seen its progress and every close sent before has reached its group. Until then a close can overtake one of its hits, which the writer's late check then drops and counts.

Segments
--------

Each group drains its closed epochs in order, one segment per epoch, even where the segment is empty.
A segment is a header word followed by ceil(N/2) words of hits, two hits to a 64-bit word.

Segment header:

=========  ==================================================================
Bits       Field
=========  ==================================================================
[63:60]    ``0x5``
[59:58]    group number
[57]       zero
[56:48]    N, hits in the segment
[47:32]    epoch
[31:28]    joined, one bit a link (bit i for link index i), at the close
[27:24]    drop flag, one bit a link: a hit of that link was dropped since the previous close
[23:20]    overflow flag, one bit a link: its bucket of this epoch refused a 65th hit
[19:16]    zero
[15:8]     hits dropped by the group since the previous close, saturating at 255
[7:0]      invalid words received by the group since the previous close, saturating at 255
=========  ==================================================================

Hit words carry the earlier hit of the pair in bits 63 to 32 and the later one in bits 31 to 0.
When N is odd, bits 31 to 0 of the last word are zero.

Order of hits in a segment.
Hits of one link keep their arrival order.
Across links, hits go by their rank within their link first and their link index second: the first hit of link 0, 1, 2 and 3, then the second hit of each, and so on, skipping links that have no more hits.

A group's segment takes at most 1 + max(ceil(N/2), n) cycles to drain, where n is the number of hits of its fullest link, given credits.

Microslices
-----------

Epoch e goes to lane e mod 2 as one microslice: a header word, the segments of groups 0, 1, 2 and 3 in that order, and a trailer word.

Microslice header:

=========  ==================================================================
Bits       Field
=========  ==================================================================
[63:60]    ``0xA``
[59:48]    words in the microslice, header and trailer included
[47:32]    epoch
[31:16]    drop flags of the 16 links (bit k for link k)
[15:0]     overflow flags of the 16 links
=========  ==================================================================

The size is 2 plus the sum over the groups of 1 + ceil(N/2), at most 518.

Trailer:

=========  ==================================================================
Bits       Field
=========  ==================================================================
[63:60]    ``0xE``
[59:48]    zero
[47:32]    epoch
[31:0]     CRC-32 of every earlier word of the microslice
=========  ==================================================================

The CRC uses the polynomial 0x04C11DB7, starts at 0xFFFFFFFF, takes each 64-bit word from bit 63 down to bit 0, and is neither reflected nor inverted at the end.

Each lane sends its microslices in epoch order.
Both lanes work at once: while lane 0 sends epoch e, lane 1 may already send e+1.
The first header word of epoch e leaves at most 24 cycles after the edge that samples the last closing marker (the marker that brings the last joined link's progress past e+2), when lane e mod 2 is idle and holds credits.
In the testbench runs of the release 1.1 run (commit 93a122d) it left 21 cycles after that edge at worst.

Lanes
-----

Each lane has a 512-word FIFO of 64-bit words in front of its output register.
``laneN_valid`` is high for exactly one cycle for each word sent, and only while the lane holds a credit.
Each cycle in which ``laneN_credit`` is high while ``laneN_ready`` is high grants one word; the lane holds up to 255 credits, and the serializer must grant no more.
``laneN_ready`` is low in reset and while ``bist_mode`` is high, and the lane then holds no credit.
When ``laneN_ready`` rises, the serializer forgets the credits that it gave before and grants its free space afresh.
With credits every cycle, a lane sends a word every cycle, and the two lanes together sent 4.00 hit words a cycle in the release run's throughput test.

Downlink and registers
----------------------

Configuration arrives as packets of three 16-bit words on ``dl_data``, one word in each cycle in which ``dl_valid`` is high.
Words of one packet need not be in consecutive cycles.

======  ==================================================================
Word    Content
======  ==================================================================
0       [15:12] ``0xC`` (register write), [11:8] zero, [7:0] register address
1       write data [31:16]
2       write data [15:0]
======  ==================================================================

A first word whose bits 15 to 12 are not ``0xC`` is discarded, and the next word is taken as a first word again.
A write to an address that is not in the map is discarded.

==============  ========================  ===========  =============================================
Address         Register                  Reset        Bits
==============  ========================  ===========  =============================================
0x00 + k        ``LINK_CFG`` of link k    0x0001_0000  [15:0] epoch offset, [16] enable, others ignored
==============  ========================  ===========  =============================================

A write takes effect in its group at most 6 cycles after the last word of its packet is sampled, and unlocks the link.
Its enable acts one edge after the unlock, so the word that the resynchronizer takes on the edge after the unlock is still judged by the old enable.
Two writes to one register take effect in packet order.
A write to a link in mid-traffic unlocks it, drops its held hits, and takes it out of the progress minimum until it locks again and rejoins.
Writes to different links are independent.

Reset
-----

``rst_n`` resets the whole block; there is no other reset.
It is asserted asynchronously and released through a two-stage synchronizer, so the logic leaves reset on the second rising edge of ``clk`` after ``rst_n`` rises.
It must stay low for at least 4 cycles of ``clk``, with ``clk`` running, so that the synchronizer and every register behind it are cleared.
In reset, the block takes no link word, downlink word or credit, sends no lane word, and holds ``laneN_ready``, ``bist_done`` and ``bist_fail`` low.
``lane0_ready`` and ``lane1_ready`` rise together on the next rising edge, and the block takes transfers from the first cycle in which they are high; a word or credit presented in that cycle is taken, and one presented earlier is not.

After reset every link is enabled with offset 0 and unlocked, no bucket is busy, both lanes are empty with no credit, and the tracker has not started.

Memory BIST
-----------

While ``bist_mode`` is high the functional logic is held in reset, exactly as by ``rst_n``.
A pulse on ``bist_start`` at least 4 cycles after ``bist_mode`` rises starts March C- on all 20 macros in parallel through their BIST ports:
write 0 everywhere; up, read 0 and write 1; up, read 1 and write 0; down, read 0 and write 1; down, read 1 and write 0; read 0 everywhere.
``bist_done`` rises when all five controllers have finished and stays high until ``bist_mode`` falls.
A ``bist_fail`` bit is set by the first wrong read of its macro and stays set until ``bist_mode`` falls.
The memory contents are lost, so ``rst_n`` must be applied after every BIST run before functional traffic.
``bist_mode`` is not sampled in reset, so one that is already high when the logic leaves reset lets the ready outputs rise for one cycle, the functional logic leaves reset for that cycle, and the start delay counts from the edge after.
Raise ``bist_mode`` no earlier than the first cycle in which ready is high after a reset.

Link-group partition ports
--------------------------

The partition's ports are registered on both sides of the boundary, so that every top-level path between levels runs from a register to a register.

================  =====  ======  ==========================================================
Port              Dir    Width   Meaning
================  =====  ======  ==========================================================
``clk``           in     1       core clock; the group's shift clock in shift mode
``rst_n``         in     1       synchronized reset from the top
``group_id``      in     2       group number, tied at the top
``link_data``     in     128     the group's four links
``link_valid``    in     4
``cfg_valid``     in     1       register write
``cfg_addr``      in     4       link number 0 to 15; the group takes its own
``cfg_data``      in     17      [15:0] offset, [16] enable
``prog_valid``    out    1       at least one joined link
``prog_epoch``    out    16      group progress
``close_valid``   in     1       a close or start message
``close_first``   in     1       start message: set closed-up-to and drained-up-to to epoch - 1
``close_epoch``   in     16
``size_valid``    out    1       segment size report
``size_epoch``    out    16
``size_count``    out    9       N
``size_drop``     out    4       drop flags
``size_ovf``      out    4       overflow flags
``drain_epoch``   out    16      drained-up-to epoch
``seg_data``      out    64      segment stream
``seg_valid``     out    1
``seg_credit``    in     1       the top frees one word of its input buffer
``scan_en``       in     1
``test_mode``     in     1
``scan_in``       in     8
``scan_out``      out    8
``bist_mode``     in     1
``bist_start``    in     1
``bist_done``     out    1
``bist_fail``     out    4
================  =====  ======  ==========================================================

The group starts after reset with 8 segment credits, equal to the depth of the top's input buffer for that group, and sends a segment word only while it holds one.

A write unlocks its link on the edge after the one that samples ``cfg_valid``, and its enable acts one edge later.
Closes come in epoch order, each one epoch after the last (the first after a start message of epoch F closes F), and may come on consecutive edges.
A close of e may come once ``drain_epoch`` is e-8 or later and, while ``prog_valid`` is high, on any edge after the one on which ``prog_epoch`` is after e+2.
``drain_epoch`` steps to e on the edge that sends the last word of e's segment (its header when N is 0).
``bist_done`` rises 5127 cycles after the edge that samples ``bist_start`` when that edge comes 5 or more cycles after the one that samples ``bist_mode``, and one cycle later at the minimum of 4.
