Release 1.0
===========

Release 1.0 is commit 2daf893. It was cloned into a fresh folder with an empty build folder and run with eight
layout threads on a 15-core host: ``make signoff``, then ``make handoff``, then ``signoff run --release`` on each
level. Every step passed, and no item is open at either level.

==================================  ===========  =======  =======================================================
Step                                Wall time    Result   Verdict
==================================  ===========  =======  =======================================================
``make signoff``                    44 min       pass     12 steps passed, 0 failed
``make handoff``                    9 min        pass     every view of both levels, GDS and view checks passed
``signoff run --release``,          6 min        pass     SIGNOFF PASS link_group: 30 passed; not applicable:
``link_group``                                            frozen, rebuilt, levels, faults
``signoff run --release``,          15 min       pass     SIGNOFF PASS tsb_top: 31 passed; not applicable:
``tsb_top``                                               frozen, rebuilt, faults
==================================  ===========  =======  =======================================================

The whole run took 75 minutes, from 07:53 to 09:08 UTC on 2026-12-24.
The sign-off's record check compared each level's main figures with ``runs/signoff.csv`` and found all within 2%
(20 figures for the partition and 21 for the top). The figures of the clean run equal those of the working tree's
sign-off of the same commit, and the final DEF of each level has the same checksum in both.

``make signoff``
----------------

::

    commit   2daf89309517
    host     15 cores, threads 8
    pass  partition-to-views           68 s
    pass  top-to-gds                  108 s
    pass  signoff-link_group          871 s
    pass  signoff-tsb_top             787 s
    pass  own-checks                   64 s
    pass  gatesim-scan-group            1 s
    pass  gatesim-scan-top              5 s
    pass  gatesim-bist                  2 s
    pass  gatesim-shift               395 s
    pass  shift-ir                    359 s
    pass  reset-four-state              0 s
    pass  latency-hit                  13 s
    ended    2026-12-24 08:37:33 UTC, wall time 44 min
    12 passed, 0 failed

Results of the project's own checks and simulations in that run:

=======================  ==================================================================================
Check                    Result
=======================  ==================================================================================
flat timing              setup +0.205 ns, hold +0.021 ns (``dl_data[8]``, fast); across the boundary setup
                         +0.205 ns and hold +0.112 ns; 8 runs (4 modes, 2 corners)
hold buffers             0.40% of cell area in the partition, 1.72% at the top (limit 10%)
utilization              0.5260 against 0.53 (band 0.51 to 0.55)
chain lengths            partition 711 flops in each chain, top 590 to 591 (limit 10% spread)
shift edges              worst spacing 3.712 ns slow, 4.422 ns fast (at least 3 ns)
scan shift simulation    8 chains of 711 flops in the partition; 8 channels of 3,434 or 3,435 flops through all
                         40 chains of the final netlists
BIST simulation          all 20 macros, ``bist_done`` 5,130 cycles after ``bist_start``, ``bist_fail`` zero
shift activity           every scan flop toggles in the dumped window of 80 shift cycles
shift IR                 top 297.45 mW, VDD 0.531%, VSS 0.495%; partition 62.20 mW, VDD 0.040%, VSS 0.035%
                         (at most 0.8% a level)
four-state reset         pass
hit latency              6 cycles for each of 2,746 hits that were not held (at most 7)
=======================  ==================================================================================

Sign-off figures
----------------

===========================  ==================  ==================
Figure                       ``link_group``      ``tsb_top``
===========================  ==================  ==================
setup, worst mode (ns)       +0.417              +0.574
hold, worst mode (ns)        +0.061              +0.034
power, full-load window      39.38 mW            182.04 mW
IR drop VDD / VSS            0.032% / 0.028%     0.364% / 0.315%
cells, synthesized           27,097              13,246
cells, placed                33,398              21,596
die area (um²)               1,847,966           14,287,320
line / branch coverage       100% / 99.6%        100% / 99.5%
mutants killed               27 of 30, 19 of 20  27 of 30, 19 of 20
DRC markers                  0                   0
===========================  ==================  ==================

Not run or left out
-------------------

The kit's extra DRC rules were not run at either level, as the sign-off leaves them out of a release over 10,000
cells. The top's DRC and LVS treat the partition as a black box that passed its own run.
The final-netlist simulations run without delays, so shift timing rests on static timing.
The stuck-cell BIST case is not part of ``make signoff``; it was run on its own on the same final netlists and set
``bist_fail`` bit 9 alone.
The partition leaves global routing with 6 single-track gcell edges over the derated capacity, which detailed
routing clears (*Partition, global-route overflow*).
