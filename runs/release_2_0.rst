Release 2.0
===========

Release 2.0 is commit 4bb443e.
This record holds its release run from a clean checkout, then the figures of the working tree at commit cdf5c84, on the same layouts, the worst path of each class, the before-and-after table against release 1.3 and the runs that decided something.
The trial that came first is in the run record *Release 2.0, trial at 140 MHz*.

Release run
-----------

Commit 4bb443e was cloned into a fresh folder with an empty build folder and run with eight layout threads on a 15-core host, from 18:13 to 20:06 UTC on 2026-12-25: ``make signoff``, then ``make handoff``, then ``signoff run --release`` on each of the four configurations.

All four configurations gave SIGNOFF PASS with the release bars.
``make signoff`` passed 16 of its 17 steps. The own checks failed on the spare check alone, on the misses listed in ``tb/pending`` (the top's farthest cell 416 µm from an island, the partition's link clock gates 88 to 618 µm from their islands).
Release 2.0 is therefore not signed off against every target, although every configuration gives SIGNOFF PASS.

==================================  ===========  =======  =======================================================
Step                                Wall time    Result   What it gave
==================================  ===========  =======  =======================================================
``make signoff``                    80 min       fail     16 steps passed, 1 failed (own checks: ``spares``);
                                                          SIGNOFF PASS on ``link_group_140`` and ``link_group``
                                                          (30 checks each), ``tsb_top_140`` and ``tsb_top`` (31)
``make handoff``                    7 min        pass     every view of both levels, the SDC of both grades, IR
                                                          reports at 140 MHz power, spare inventories (0 used);
                                                          all 729 top pins and 336 partition pins equal to
                                                          release 1.2's
``signoff run --release``           4 min        pass     SIGNOFF PASS ``link_group_140``, 30 checks
``signoff run --release``           8 min        pass     SIGNOFF PASS ``tsb_top_140``, 31 checks
``signoff run --release``           5 min        pass     SIGNOFF PASS ``link_group``, 30 checks
``signoff run --release``           8 min        pass     SIGNOFF PASS ``tsb_top``, 31 checks
==================================  ===========  =======  =======================================================

``make signoff``'s steps, in its summary: both levels to GDS (2 minutes), the four sign-offs (21, 21, 8 and 9 minutes), the own checks (2 minutes, failing on ``spares``), their bad-input cases, the path classes with theirs (5 minutes), the gate-level scan, BIST and stuck-cell runs, the full-toggle shift run (6 minutes), shift IR (4 minutes), the four-state reset check and hit latency.
Each configuration counts one check more than in the working tree's runs, whose ``--record`` left the record check out: the release run's record check found every main figure within its bound of ``runs/signoff.csv``.
The final DEF of each level has the same checksum as the working tree's, whose sign-off wrote ``runs/signoff.csv``, and every figure of the four sign-offs (setup and hold slack, power, cell area, wire length, synthesized cells) and of the own checks and path classes equals the working tree's below.
The GDS of both levels, digested layer by layer (``flow/handoff/gds_digest.py``), are recorded as ``runs/handoff/release_2_0_link_group_gds.tsv`` and ``runs/handoff/release_2_0_tsb_top_gds.tsv``, the base that ``make eco-base-digest`` holds the next metal-only change's rebuild to; the working tree's GDS give the same digests.
``make handoff`` reports that the partition's hand-off abstract differs from the one that the top was built with; the two files hold the same lines in another order (their sorted lines are equal), as in release 1.3.

After the release, ``make signoff`` of commit 0e91aa7, with the partition's timing ECO stage in its flow and the strict antenna check among its steps, was run on another fresh clone with eight layout threads, from 20:56 to 22:28 UTC: 18 of its 19 steps passed in 91 minutes, the own checks failing on the spare check alone as above. The timing ECO stage kept the routed partition (no endpoint under its margins), the final DEFs of both levels have the release's checksums, the four configurations gave SIGNOFF PASS, the stage's bad case repaired and routed clean, and the strict antenna check found no marker.

After the release run, the strict antenna check (``make antenna-strict``, commit 96cc81e) read the release run's top GDS, which holds the four partitions, and found no marker in 13 minutes; its bad case marks both of its gates, the one without a diode and the one whose diode only Metal2 reaches, which the kit's own deck passes.

Results of the working tree
---------------------------

The working tree at commit cdf5c84 built and signed off the same layouts before the release run; its figures are those of the release run, as above.

===========================================  =================================================  ==================================
Check (working tree)                         Result                                             Run
===========================================  =================================================  ==================================
``link_group_140`` (partition, 140 MHz)      SIGNOFF PASS, 29 checks; figures recorded          ``signoff run --record``, 26 min
``link_group`` (partition, 120 MHz)          SIGNOFF PASS, 29 checks; figures recorded          ``signoff run --record``, 22 min
``tsb_top_140`` (top, 140 MHz)               SIGNOFF PASS, 30 checks; figures recorded          ``signoff run --record``, 9 min
``tsb_top`` (top, 120 MHz)                   SIGNOFF PASS, 30 checks; figures recorded          ``signoff run --record``, 9 min
own checks                                   all pass but ``spares`` (the listed misses)        ``make own-checks``, 3 min
path classes and their bad cases             pass                                               ``make path-classes``,
                                                                                                ``path-classes-bad``
gate-level scan, BIST, stuck cell, shift     pass: every chain shifts, all macros pass in       ``make gatesim-*``
                                             5,130 cycles, a stuck cell sets ``bist_fail``
                                             bit 9 alone
shift IR                                     pass: partition 0.122%, top 0.496% (VDD)           ``make shift-ir``
four-state reset, hit latency                pass; 6 cycles                                     ``make latency-hit``
hand-off                                     pass in 8 min: views, SDC of both grades, IR       ``make handoff``
                                             reports, spare inventories; all 729 top pins and
                                             336 partition pins equal to release 1.2's
===========================================  =================================================  ==================================

The own checks' figures, from ``build/own-checks/results`` of that run:

::

    flat-timing    setup 0.255 ns (bist slow), hold 0.077 ns (bist fast); across the boundary setup 0.255 ns,
                   hold 0.129 ns; port paths hold 0.092 ns; link gates +1.124 ns at slow at worst
    hold-buffers   link_group 0.58%, tsb_top 2.02% of cell area (limit 10%)
    utilization    0.5470 against 0.53 (band 0.51 to 0.55)
    chain-lengths  link_group 724 to 724 flops, 0.0%, tsb_top 598 to 599 flops, 0.2% (limit 10%)
    shift-edges    fast 4.257 ns, slow 3.204 ns worst spacing (limit 3 ns)
    clock-balance  link gates +1.326, +1.309, +1.556, +1.626 ns at slow; gate enables +0.420 ns (partition),
                   +2.372 ns (top) at slow, hold +0.351 and +0.332 ns at fast
    reset-copies   farthest multiplexer 17 um from the rst_n pin of its group (limit 200 um)
    spares         link_group 40 islands, 1.81% of cell area, farthest cell 177 um (limit 200 um);
                   tsb_top 33 islands, 1.85% of cell area, farthest cell 416 um (limit 250 um): fails, listed;
                   the partition's link gates 88.4 to 617.7 um from their islands: fails, listed

Worst path of each class on the final layouts
---------------------------------------------

Worst over func, capture and bist at both corners, from ``make path-classes`` (sign-off's timer, the corners' extracted parasitics), against the trial's after the clock tree (the router's timer, placement wires).
The SRAM rows give each macro's clock earliness at slow, midway between early and late arrival, least and most over the four macros.

=====================  ============================  ============================  ============================
Class                  Trial, after the tree         Partition, final              Top, final
=====================  ============================  ============================  ============================
SRAM read              +0.158 / +0.334 ns            +0.466 ns                     +0.587 ns
SRAM enable            +3.953 / +4.389 ns            +2.217 ns                     +2.630 ns
SRAM address and data  +1.953 / +3.413 ns            +1.672 ns, hold +0.083 ns     +3.542 ns, hold +0.130 ns
SRAM clock earliness   0.65 to 0.74 / 0.75 to 0.79   0.908 to 0.975 ns             1.037 to 1.077 ns
link gate enable       +0.330 ns (reset term)        +1.309 ns (reset term)        --
bank and top gates     +0.287 ns / +1.854 ns         +0.420 ns                     +2.372 ns
fill-pointer loop      +0.819 ns                     +1.439 ns                     --
band                   +0.704 ns                     +1.026 ns                     --
boundary               +0.287 / +0.297 ns            +0.550 ns (outputs)           +0.484 ns
ports                  +0.367 ns (top)               --                            +0.484 ns (``link_data``)
all, setup             +0.158 / +0.297 ns            +0.420 ns                     +0.484 ns
all, hold              +0.089 / +0.065 ns            +0.039 ns                     +0.089 ns
=====================  ============================  ============================  ============================

The trial's column gives the partition's figure, then the top's, where both exist.
Sign-off's own slack differs a little from the class tables, which read the hand-off's per-corner parasitics: +0.457 ns and +0.439 ns at slow in the two levels' sign-offs at 140 MHz.

Before and after
----------------

=======================================  ==================================  ==================================
Figure                                   Release 1.3 (120 MHz)               Release 2.0 (140 MHz)
=======================================  ==================================  ==================================
period, setup uncertainty                8.333 ns, 0.25 ns                   7.143 ns, 0.214 ns
setup, sign-off, partition and top       +0.216 ns and +0.835 ns             +0.457 ns and +0.439 ns
setup, flat                              +0.441 ns                           +0.255 ns
hold, sign-off, partition and top        +0.075 ns and +0.079 ns             +0.037 ns and +0.090 ns
hold, flat                               +0.078 ns                           +0.077 ns
link gate enables at slow                +0.547, +0.657, +0.198, +0.615 ns   +1.326, +1.309, +1.556, +1.626 ns
SRAM clock earliness at slow             not measured                        0.908 to 0.975 ns, 1.037 to 1.077 ns
cells, partition (synthesized, placed)   18,922 and 27,239                   19,154 and 27,561
cells, top (synthesized, placed)         12,974 and 22,025                   12,991 and 21,529
cell area, partition and top             599,694 and 498,332 µm²             613,681 and 495,767 µm²
partition utilization                    53.45%                              54.70%
power, partition and block               25.83 mW and 127.3 mW               30.79 mW and 151.5 mW
functional IR drop, partition and top    0.083 to 0.090% and 0.234 to        0.108% and 0.309%
                                         0.242% (release 1.2's reports)
shift IR drop, partition and top (VDD)   0.113% and 0.486% (release 1.2)     0.122% and 0.496%
hold buffers, partition and top          0.83% and 2.43%                     0.58% and 2.02%
spare islands, partition and top         40 (164 spares used) and 35         40 and 33 (1.85%)
farthest cell from an island, top        287 µm                              416 µm
link gates from their islands            39 to 253 µm                        88 to 618 µm
global routing, edges over               partition 1, top 0                  partition 3, top 0
shift edges, slow and fast               3.815 ns and 4.505 ns               3.204 ns and 4.257 ns
``make signoff``, wall time              109 min (base, change and both      80 min (both levels, four
                                         changed levels)                     configurations)
``make handoff``, wall time              31 min (base and change)            7 min
``signoff run --release``, four runs     35 min                              26 min
=======================================  ==================================  ==================================

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - Change
     - What the run showed
     - What followed
   * - reset budget 2.0 ns and a synchronizer copy for each group
     - link gate 1's reset term +0.247 ns routed in the trial; +0.872 ns after the change
     - group 0's copy came 1,334 um from its pin when left to placement, so the top's row script fixed each copy and its multiplexer by the pin (28 to 30 um); replaced below
   * - the reset budget in both grades (review H6)
     - the 120 MHz grade had left the partition 1.046 ns less time inside than the 140 MHz one
     - 2.0 ns in both; ``make grade-budgets`` in CI
   * - top placement density 0.50
     - global routing with no edge over, but 39 spare islands (2.18% of the cell area) and a cell 502 um from an island
     - back to 0.60
   * - the partition's pins
     - the pin placer had moved 324 of the partition's 334 signal pins from release 1.2's places, and the top faces its link pins to the group's
     - every pin placed from release 1.2's table; the top's pins follow
   * - pins from the table
     - link gate 1's reset term fell to +0.264 ns: it runs 12 buffers across the band from the east pin
     - the layout constraints give the link gates 0.8 ns more setup uncertainty: +1.263 ns
   * - the macro clock floor of 0.65 ns, midway (review H10)
     - on one layout macro 1 came only 0.553 to 0.582 ns early from the tree builder's own skew
     - a step after the clock tree moves a short macro's clock pins up the tree
   * - first tree step, target 0.75 ns
     - a macro's four pins sat on different leaves; a tree buffer was left driving 10 pins (fanout limit 8); routed, the macros came 1.13 to 1.24 ns early (limit 1.2 ns), and a compactor gate's enable came out at -0.209 ns
     - the pins share one buffer of their own, moved only onto nets with room, target 0.60 ns on placement wires
   * - repair margin 0.2 ns
     - the partition's cells filled 55.4% of its core (band 51 to 55%)
     - margin 0.1 ns: 54.5%, then 54.7%
   * - tree step removing a buffer
     - three tree nets left with a driver and no load, found by the own clock-balance check
     - the step also removes the buffer above
   * - top hold margin 0.1 ns
     - ``scan_in[2]`` into the top's first scan flop -0.015 ns in flat timing at fast
     - margin 0.2 ns: +0.010 ns flat
   * - top spare islands by reach alone
     - 33 to 39 islands over the layouts, 2.18% of the cell area at the most
     - at most 2% of the cell area: 34 islands, 1.88%, the reach miss listed
   * - sign-off of the top with a second-stage copy for each group
     - the crossing check refused a synchronizer first stage that fed five flops: a metastable release could resolve differently in the copies, and groups leave reset on different edges
     - one second stage drives a bypass multiplexer of each group's own, fixed by the group's pin (16 to 17 um); flat, the reset term into the worst link gate keeps +1.124 ns
   * - top global routing
     - 0 to 5 edges over the derated capacity by one track each, changing with every partition or constraint change; for a while the build allowed the count of the layout in hand
     - the final top ends with none, and the check allows none again


Timing by the two timers
------------------------

The router's own timing of the final top gave setup +0.401 ns and hold +0.089 ns; sign-off's +0.439 ns and +0.090 ns.
On one routed partition the router's timer had given hold slacks up to 0.1 ns lower than sign-off's, and on another a compactor gate's enable +0.100 ns on global-route wires where sign-off's extraction found -0.209 ns; the class tables on final layouts therefore use sign-off's timer, and the partition's repair aims 0.1 ns above each bound.

What was not run
----------------

* a timing ECO in release 2.0's flow: the final layouts left no violation for one to repair. After the release (commit a8e00ac) the partition's flow has a timing ECO stage between routing and the final database (specification, *Release 2.0*); on the release's routed partition it found setup +0.299 ns on the flow constraints (the link gates' 0.8 ns reserve included) and hold +0.042 ns at fast, no endpoint under its 0.05 ns and 0.02 ns margins, and kept the routed database, so that both levels' final DEFs stay the release's. Under a 0.1 ns hold margin (``make timing-eco-link_group-bad``) it found 94 endpoints, added 1,050 cells and resized 79, routed the 2,070 touched nets again with no violation and left hold at +0.123 ns
* a timing ECO of the top: judged in one session on the top's flow constraints with both corners loaded, a trial of the same stage saw setup -0.113 ns on the synchronized reset into group 3 against ``scan_clk_g3`` and hold -0.032 ns, which sign-off, a mode and a corner at a time with the mode pins held, does not see (setup +0.439 ns, hold +0.090 ns); a top ECO would judge and repair each mode and corner on its own, and is not built
* dynamic drop, and the comparison of the SRAMs' power rows with the Liberty (review finding H13)
