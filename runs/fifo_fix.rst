Holding-FIFO fix and new layouts
================================

Commit 7a54955 mends a fault of release 2.1's holding FIFO, with new layouts of both levels: the partition from the mended RTL, and the top, whose RTL is unchanged, on the new partition's views.
The ports, the cycle behaviour elsewhere, the outlines and the top and partition pins are release 2.1's.
This record holds the fault and its mend, the layout runs, the sign-off of the working tree, the timed runs and what was not run.
It is not a release: no release run from a clean checkout was made of this commit.

The fault
---------

A hit that the resynchronizer takes on the edge that unlocks its link (the link-silence timeout's loss edge, or the unlock of a configuration write) must be written when its bucket is free, since the hits then held in the holding FIFO are dropped by the unlock and have no claim on it (interface, *Epoch resynchronization*).
The FIFO's flush follows ``!locked``, so the held hits leave on the edge after the unlock, and that hit reaches the FIFO in the same cycle.
It could pass straight to the writer only while the FIFO was empty, and the flush refused to enqueue it, so whenever hits were held it was dropped and counted: one dropped hit too many per unlock that found hits waiting.

With the corrected reference model and testbench, ``test=timeout`` failed at seed 1 on its dead-group case::

    BENCH FAIL: group 2 dropped-hit count 10 in epoch 1403: 12 reported since reset, stimulus caused 2 to 11

The arrival is now the candidate of the bucket check, the pass and the writer's payload select while the flush is high (``rtl/holding_fifo.v``).
The flush is the only place where an arrival meets it: a marker that loses lock brings no hit on that edge, and hits taken after the unlock are dropped by the resynchronizer.
After the mend, all 12 testbench runs passed at seeds 1 to 16 (192 runs), and the sign-offs' bench, coverage and mutant checks below ran on the mended RTL.

Layout runs
-----------

The mended RTL changed the partition's netlist, and its layout changed throughout.
The first pass, with release 2.1's scripts, was judged at global route and on the routed database:

==========================================  ===================  ===================  ===================
Figure                                      Release 2.1          First pass           With the blockage
==========================================  ===================  ===================  ===================
partition, global routing edges over        3                    13                   6
partition, setup before the timing ECO      +0.299 ns            -0.055 ns            +0.409 ns
partition, timing ECO stage                 kept the database    2 cells resized,     kept the database
                                                                 4 nets routed again
top, global routing edges over (worst)      0                    3                    0
``rst_n`` setup in the partition's slow     1.436 ns             2.169 ns             2.276 ns
view (rising, first table entry)
==========================================  ===================  ===================  ===================

All 13 overflowed edges of the first pass lay at x 1382 to 1390 µm and 1612 to 1620 µm, y 309 to 360 µm: horizontal demand under SRAM 1's south-east corner and SRAM 2's south-west corner, where link 1's and link 2's port-A and read buses turn into the compactor column.
A partial placement blockage of 60 x 60 µm at 40% density on each of those corners (``SRAM_MOUTH`` in the partition's settings) left 6 edges, five at x 1382 to 1447 µm, y 281 to 353 µm and one under SRAM 2's corner, each over by one track and with free tracks; detailed routing is clean.
A wider blockage, 120 x 90 µm at 40%, gave 12 edges and was not kept.
The partition's miss of the no-overflow target therefore stays open, at 6 edges where release 2.1 had 3.

In the first pass the partition's clock tree reached link 1's gate 0.44 ns earlier than release 2.1's (0.654 against 1.090 ns after the ``clk`` pin at slow, the router's timer), while the ``rst_n`` path to that gate kept its slack of +0.52 ns against the partition's budget, and both new layouts' slow views ask for ``rst_n`` 0.7 to 0.8 ns earlier than release 2.1's.
The top's flow, which times every mode and both corners in one session, then read its reset path into group 3 against ``scan_clk_g3`` at -1.329 ns at global route (release 2.1's layouts: -0.285 ns); sign-off, a mode and a corner at a time, gives the top +0.609 ns of setup, and the project's flat timing, which reads both levels' netlists, +0.359 ns over every mode at both corners.

Sign-off of the working tree
----------------------------

The final DEFs were built twice, in the working tree and in a clean clone, with the same checksums (``link_group.def`` 8e5ab532, ``tsb_top.def`` 5b57873e).
Whole sign-off runs of the working tree, one at a time, gave SIGNOFF PASS on all four configurations and wrote ``runs/signoff.csv`` (commit 7a54955); ``signoff run --release`` then ran on each with the release bars, the record check comparing each figure with that file.

==================================  ===========  =======  =======================================================
Run                                 Wall time    Result   What it gave
==================================  ===========  =======  =======================================================
``signoff run --record``            25 min       pass     SIGNOFF PASS ``link_group_140``, 29 checks; setup
                                                          +0.472 ns, hold +0.035 ns, 30.87 mW
``signoff run --record``            26 min       pass     SIGNOFF PASS ``link_group``, 29 checks; setup
                                                          +0.549 ns at 120 MHz
``signoff run --record``            13 min       pass     SIGNOFF PASS ``tsb_top_140``, 30 checks; setup
                                                          +0.609 ns, hold +0.082 ns, block 151.3 mW
``signoff run --record``            11 min       pass     SIGNOFF PASS ``tsb_top``, 30 checks; setup +0.609 ns
``signoff run --release``           7 min        pass     SIGNOFF PASS ``link_group_140``, 30 checks
``signoff run --release``           13 min       pass     SIGNOFF PASS ``tsb_top_140``, 31 checks
``signoff run --release``           8 min        pass     SIGNOFF PASS ``link_group``, 30 checks
``signoff run --release``           12 min       pass     SIGNOFF PASS ``tsb_top``, 31 checks
own checks                          3 min        fail     all but ``spares``, which fails on the listed misses
path classes and bad cases          7 min        pass     every class met; SRAM clocks 0.920 to 0.937 ns and
                                                          1.064 to 1.211 ns early at slow
gate-level scan, BIST, stuck cell   under 1 min  pass     every chain shifts; 20 macros pass in 5,130 cycles;
                                                          the stuck cell sets ``bist_fail`` bit 9 alone
full-toggle shift run, shift IR     8 and 6 min  pass     0.104% and 0.499% (VDD), sum x 1.25 0.75%
four-state reset, hit latency       under 1 min  pass     6 cycles for all 2,746 hits that were not held
strict antenna check and bad case   22 min       pass     0 markers in the top's GDS with its partitions; the
                                                          bad case marks its 14 expected cells
timed SDF, checks and twins         4 min        pass     ten files; both twins fail for their reasons
timed runs and twins                24 min       pass     0 of 10 failed at slow, 0 of 13 at fast
``make handoff``                    16 min       pass     every view of both levels, the SDC of both grades, IR
                                                          reports, spare inventories (0 used) and the six SDF
                                                          files; all 729 top pins and 336 partition pins equal
                                                          to release 1.2's; the simulation SDF equal to the
                                                          timed runs' but for the generator's line
==================================  ===========  =======  =======================================================

The own checks, path classes, gate-level runs, shift IR, reset and latency checks and the timed SDF ran at commit 0610807, the timed runs and the strict antenna check at commit 12e331a, and the sign-offs at commits 6dd6727 to 7a54955, all on the same final layouts; the commits between changed only documents, open items and the two twins' settings.
The record runs took longer than release 2.1's (25 against 23 minutes for the partition) because timed runs and the strict antenna check ran beside them.
A tsb_top run that came before the partition's 120 MHz run failed on power, IR, DRC, LVS and levels, which read the partition's sign-off report of the same grade; it was run again after that report existed.
A clean-clone ``make signoff`` of this commit was started twice and stopped: the first clone stood outside the folder that holds the locked files, so its lock check had nothing to compare, and the second would have failed its record check, since ``runs/signoff.csv`` then still held release 2.0's figures and the top's setup had moved by 0.17 ns, over the 2% bound (0.167 ns at 120 MHz).
The first of them passed ``link_group_140`` with the rebuilt layouts before it was stopped.
``make handoff`` reports that the partition's hand-off abstract differs from the one that the top was built with; the two files hold the same lines in another order (their sorted lines are equal), as in releases 1.3 and 2.0.

Before and after
----------------

=======================================  ==================================  ==================================
Figure                                   Release 2.1 (2.0's layouts)         Commit 7a54955
=======================================  ==================================  ==================================
setup, sign-off, partition and top       +0.457 ns and +0.439 ns             +0.472 ns and +0.609 ns
setup at 120 MHz, partition and top      +0.557 ns and +0.439 ns             +0.549 ns and +0.609 ns
setup, flat                              +0.255 ns                           +0.359 ns
hold, sign-off, partition and top        +0.037 ns and +0.090 ns             +0.035 ns and +0.082 ns
hold, flat                               +0.077 ns                           +0.068 ns
link gate enables at slow                +1.326, +1.309, +1.556, +1.626 ns   +1.863, +1.850, +1.486, +1.467 ns
other gate enables, partition and top    +0.420 ns and +2.372 ns             +0.672 ns and +2.802 ns
SRAM clock earliness at slow             0.908 to 0.975 ns, 1.037 to         0.920 to 0.937 ns, 1.064 to
                                         1.077 ns                            1.211 ns
SRAM read setup, partition and top       +0.466 ns and +0.587 ns             +0.474 ns and +0.645 ns
cells, partition (synthesized, placed)   19,154 and 27,561                   19,154 and 28,025
cells, top (synthesized, placed)         12,991 and 21,529                   12,978 and 21,517
cell area, partition and top             613,681 and 495,767 µm²             612,391 and 494,014 µm²
partition utilization                    54.70%                              54.58%
power, partition and block               30.79 mW and 151.5 mW               30.87 mW and 151.3 mW
shift IR drop, partition and top (VDD)   0.122% and 0.496%                   0.104% and 0.499%
hold buffers, partition and top          0.58% and 2.02%                     0.57% and 2.00%
spare islands, partition and top         40 and 33 (1.85%)                   40 and 34 (1.91%)
farthest cell from an island, top        416 µm                              502 µm
link gates from their islands            88 to 618 µm                        64 to 434 µm
global routing, edges over               partition 3, top 0                  partition 6, top 0
shift edges, slow and fast               3.204 ns and 4.257 ns               3.668 ns and 4.439 ns
chains, partition and top                8 x 724, 8 x 598 to 599             the same
hit latency                              6 cycles                            6 cycles
=======================================  ==================================  ==================================

The path classes (``make path-classes``) on the new layouts: SRAM enable +1.830 ns (partition) and +3.296 ns (top), SRAM address and data +1.420 ns with hold +0.092 ns (partition) and +3.473 ns with hold +0.148 ns (top), the fill-pointer loop +1.755 ns, the band +1.061 ns, the partition's outputs +0.536 ns, the top's ports +0.774 ns, and worst hold +0.037 ns (partition, ``link_data`` to its input register) and +0.081 ns (top).

Timed runs
----------

``make timed-corners`` at the final commit's tools in the working tree, both corners side by side at four threads each beside a sign-off run, repeated every timed run on the new final netlists with the SDF of their corners (``make timed-sdf``: ten files, no entry written as 0, every Liberty arc and check on every instance found, and both SDF twins failing for their reasons).
All 23 runs and twins ended as they must (``timed runs at slow: 0 of 10 failed``, ``timed runs at fast: 0 of 13 failed``).
Checks are counted inside the start window and after it; a run passes with none after it.

================================  ==========  ======  =====  ======================  ===========  =======  =========
Run                               Level       Corner  Grade  Cycles                  Checks       Result   Wall time
================================  ==========  ======  =====  ======================  ===========  =======  =========
scan shift                        link_group  slow    both   1,448                   0 / 0        pass     18 s
scan shift                        link_group  fast    both   1,448                   0 / 0        pass     19 s
scan shift                        tsb_top     slow    both   6,990                   0 / 0        pass     414 s
scan shift                        tsb_top     fast    both   6,990                   0 / 0        pass     366 s
capture, 4 patterns               link_group  slow    140    3,620                   0 / 0        pass     33 s
capture, 4 patterns               link_group  fast    140    3,620                   0 / 0        pass     28 s
capture, 1 random fill            tsb_top     slow    140    6,990                   0 / 0        pass     311 s
capture, 1 random fill            tsb_top     fast    140    6,990                   0 / 0        pass     289 s
capture, 1 random fill            link_group  fast    120    1,448                   0 / 0        pass     16 s
BIST, 20 macros                   tsb_top     slow    140    5,130                   150 / 0      pass     18 s
BIST, 20 macros                   tsb_top     fast    140    5,130                   0 / 0        pass     17 s
BIST, 20 macros                   tsb_top     fast    120    5,130                   0 / 0        pass     19 s
BIST, stuck cell in link 9        tsb_top     slow    140    5,130                   150 / 0      pass     18 s
functional against the RTL        tsb_top     slow    140    1,900                   181 / 0      pass     15 s
functional against the RTL        tsb_top     fast    140    1,900                   0 / 0        pass     15 s
================================  ==========  ======  =====  ======================  ===========  =======  =========

The twins: a BIST read 1.5 ns late fired 93 checks after the window and set its macro's bit alone; the capture edge inside the read setup fired 16; the reset-phase record fired 2 and 3 checks at its two times; the hop's hold twin fired 2,977 checks on its flop and the race twin broke one channel without a check; the changed trace, the judge's window and the flop map failed on their own items.
The top's capture fill now times eleven SRAM reads (release 2.1: four), and the partition's patterns three, as before.

Two twins changed with the layouts.
The reset-phase record (``make timed-bist-reset-phase``) asserted ``rst_n`` after BIST 3.571 ns after the edge, where release 2.1's layouts fired checks at three clock gates' enables; on the new layouts nothing fired there.
A scan of the assertion times from 0.2 to 7.0 ns in steps of 0.2 ns at slow fired checks at 1.4 ns (the top's ``group_bist_fail_q[10]`` and the reset synchronizer's second stage) and at every step from 3.8 ns on but 4.6, 5.0, 5.4 and 6.8 ns, at clock gates' enables (link, compactor, BIST and the lane framer's pair gate) and at flops that the reset clears, up to 133 ps inside their setup.
The record now asserts at 3.8 ns (two ``silence_prescaler`` flops of group 0, up to 103 ps) and 4.8 ns (link gates 0 and 1 of group 1, up to 40 ps, and a spare flop of group 3); the item stays open.
The capture bench's flop-map twin expected its two exchanged flops to differ after the first fill alone; the new scan stitch puts them at chain 6 positions 593 and 121, where both fills load different bits, so it named them twice each and did not fail as it must.
It now asks that both flops be named at least once, and that no other flop and no other error be reported; the judge's new at-least count fails on the same log when asked for three.

What was not run
----------------

* A metal-only change on release 2.1's layouts: the fix was made by new layouts, so no spare cell is used.
* The timed runs leave out the same items as in release 2.1 (tester tolerance, a whole-cycle-late read twin, a timeout or held hit in the functional run, a compare floor per capture flop, the top's own SDF beside the partition's).
* The functional timed run holds no link-silence timeout, so the mended path was not simulated with delays; sign-off's bench on the RTL and its gate-level runs of the bench on the final netlists, without delays, and static timing cover it.
* The reset-assertion scan was run at slow alone, in steps of 0.2 ns.
