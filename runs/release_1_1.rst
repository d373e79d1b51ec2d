Release 1.1
===========

Release 1.1 is commit 93a122d. It was cloned into a fresh folder with an empty build folder and run with eight
layout threads on a 15-core host: ``make signoff``, then ``make handoff``, then ``signoff run --release`` on each
level.

Every step passed. Both levels gave SIGNOFF PASS with the release bars, with nothing open in the sign-off's own
items. One target that the sign-off does not judge stays open and is listed in ``signoff/pending``: the partition's
global routing ends with one gcell edge over its derated capacity by one track.

==================================  ===========  =======  =======================================================
Step                                Wall time    Result   Verdict
==================================  ===========  =======  =======================================================
``make signoff``                    55 min       pass     13 steps passed, 0 failed
``make handoff``                    9 min        pass     every view of both levels, GDS and view checks passed
``signoff run --release``,          6 min        pass     SIGNOFF PASS link_group: 30 passed; not applicable:
``link_group``                                            frozen, rebuilt, levels, faults
``signoff run --release``,          11 min       pass     SIGNOFF PASS tsb_top: 31 passed; not applicable:
``tsb_top``                                               frozen, rebuilt, faults
==================================  ===========  =======  =======================================================

The whole run took 81 minutes, from 17:16 to 18:37 UTC on 2026-12-24.
The final DEF of each level has the same checksum as the working tree's layout of the same commit.

The sign-off's record check compared each level's main figures with ``runs/signoff.csv``, which the working tree's
sign-off of the same layouts wrote, and found all within 2%.

``make signoff``
----------------

::

    commit   93a122db3d7d
    host     15 cores, threads 8
    pass  partition-to-views           88 s
    pass  top-to-gds                  105 s
    pass  signoff-link_group         1585 s
    pass  signoff-tsb_top             642 s
    pass  own-checks                  113 s
    pass  gatesim-scan-group            1 s
    pass  gatesim-scan-top              9 s
    pass  gatesim-bist                  3 s
    pass  gatesim-bist-stuck            4 s
    pass  gatesim-shift               455 s
    pass  shift-ir                    306 s
    pass  reset-four-state              0 s
    pass  latency-hit                  16 s
    ended    2026-12-24 18:11:33 UTC, wall time 55 min
    13 passed, 0 failed

The own checks gave flat setup +0.514 ns and hold +0.053 ns (+0.134 ns across the boundary, +0.131 ns on port
paths), hold buffers 0.68% and 2.15%, utilization 0.5288, chains of 711 and 590 to 591 flops, shift edges 3.636 ns
slow and 4.420 ns fast, and the clock balance below. The stuck-cell BIST case set ``bist_fail`` bit 9 alone, and the
hit latency was 6 cycles for each of 2,746 hits.

Clock balance at the slow corner (own ``clock-balance``): in the partition 680 sinks without a gate arrive at a mean
of 2.157 ns, 1,408 behind one gate at 2.194 ns and 3,616 behind two at 2.226 ns, 0.992 ns apart in all with the
SRAMs, whose clocks come earliest. At the top 980 ungated sinks arrive at 3.043 ns and 3,759 gated ones at 3.121 ns.
Every gate enable meets setup at the slow corner by +0.748 ns (partition) and +2.600 ns (top) against the gate's own
clock, and hold at the fast corner by +0.331 ns and +0.344 ns.

Before and after
----------------

Release 1.0 is its own release run (commit 2daf893, ``release_1_0.rst``), and release 1.1 the run above.
Power is sign-off's, at the typical corner over the full-load window of the workload run, and the partition's
figures are for one copy. Shift power and drop are the project's full-toggle shift check.

=====================================  ========================  ========================
Figure                                 Release 1.0               Release 1.1
=====================================  ========================  ========================
top die (µm)                           4778.40 x 2989.98         4275.84 x 2672.46
top die area (µm²)                     14,287,320                11,427,011
partition outline (µm)                 2793.60 x 661.50          2974.56 x 582.12
partition die area (µm²)               1,847,966                 1,731,551
partition rows                         173                       152
cells synthesized, partition           27,097                    18,870
cells synthesized, top                 13,246                    12,961
cells placed, partition                33,398                    25,222
cells placed, top                      21,596                    20,947
standard-cell area, partition (µm²)    640,712                   582,148
standard-cell area, top (µm²)          488,901                   486,874
partition utilization                  52.6%                     52.9%
clock gates, partition                 6                         130
clock gates, top (own)                 81                        87
setup, partition (ns)                  +0.417                    +0.453
setup, top (ns)                        +0.574                    +0.571
hold, partition (ns)                   +0.061                    +0.053
hold, top (ns)                         +0.034                    +0.073
flat setup / hold (ns)                 +0.205 / +0.021           +0.514 / +0.053
flat hold across the boundary (ns)     +0.112                    +0.134
power, partition (mW)                  39.38                     25.09
of it clock / sequential (mW)          10.40 / 24.88             6.42 / 14.96
power, block at the top (mW)           182.04                    124.25
top's own clock / sequential (mW)      5.46 / 13.68              5.23 / 13.19
shift power, partition / top (mW)      62.20 / 297.45            58.04 / 280.83
IR, partition VDD / VSS, functional    0.032% / 0.028%           0.107% / 0.087%
IR, top VDD / VSS, functional          0.364% / 0.315%           0.269% / 0.230%
IR, partition VDD / VSS, shift         0.040% / 0.035%           0.120% / 0.100%
IR, top VDD / VSS, shift               0.531% / 0.495%           0.488% / 0.481%
worst sum of the levels x 1.25         0.71%                     0.76%
hold buffers, partition / top          0.40% / 1.72%             0.68% / 2.15%
shift edges, slow / fast (ns)          3.712 / 4.422             3.636 / 4.420
overflowed gcell edges, partition      6                         1
overflowed gcell edges, top            0                         0
wire length, partition (µm)            2,483,761                 2,162,924
wire length, top (µm)                  1,980,811                 1,847,636
``make signoff`` (wall time)           44 min                    55 min
``make handoff`` (wall time)           9 min                     9 min
=====================================  ========================  ========================

The partition's standard cells fell by 14% at synthesis (472,820 to 406,908 µm²) and its final cell area by 9%,
since the scan flops, the clock tree and the repair do not shrink with the multiplexers.
The gates took a third of the partition's power, mostly clock power in the storage banks, and the block's power at
the top fell from 182.0 to 124.2 mW.
The partition's drop tripled with the grid that gave global routing its tracks back, and stays under a sixth of
its 0.8%. The worst sum of the two levels is still in shift, on VDD.

The delay cell on the top's shift clock moves the reference register's ``scan_clk_top`` arrival to 2.65 ns after
the pin at the slow corner (2.45 ns in release 1.0), so the tester now applies each ``scan_in`` bit from 22.7 ns
rather than 22.5 ns after the edge (*Analcime-TSB integration notes*, Test).

Not run or left out
-------------------

The kit's extra DRC rules were not run at either level, as the sign-off leaves them out of a release over 10,000
cells. The top's DRC and LVS treat the partition as a black box that passed its own run.
The final-netlist simulations run without delays, so shift timing rests on static timing.
The partition leaves global routing with one gcell edge over the derated capacity by one track, which detailed
routing clears (*Release 1.1, placement trial at the new outline*). It stands in ``signoff/pending``.
