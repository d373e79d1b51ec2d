Release 1.3
===========

Release 1.3 is commit d9ce907. It adds the link-silence timeout (*Analcime-TSB interface*, section Epoch resynchronization) as the first metal-only change, made in spare cells on release 1.2's base layers (specification, *Release 1.3: link-silence timeout*).
It was cloned into a fresh folder with an empty build folder and run with eight layout threads on a 15-core host: ``make signoff``, then ``make handoff``, then ``signoff run --release`` on each of the four configurations.

All four configurations gave SIGNOFF PASS with the release bars.
``make signoff`` passed 17 of its 18 steps. The own checks failed on the spare check alone, whose misses are release 1.2's and are listed in ``signoff/pending`` (the top's farthest cell 287 µm from an island, the partition's link clock gates 39 to 253 µm from their islands).
Like release 1.2, release 1.3 is therefore not signed off against every target, although every configuration gives SIGNOFF PASS.

==================================  ===========  =======  =======================================================
Step                                Wall time    Result   Verdict
==================================  ===========  =======  =======================================================
``make signoff``                    109 min      fail     17 steps passed, 1 failed (own checks: ``spares``);
                                                          both base levels and both changed levels SIGNOFF PASS
``make handoff``                    31 min       pass     every view of the base and of the change, the spare
                                                          map, inventories (164 used), GDS layer lists
``signoff run --release``,          6 min        pass     SIGNOFF PASS link_group: 30 passed; not applicable:
``link_group``                                            frozen, rebuilt, levels, faults
``signoff run --release``,          11 min       pass     SIGNOFF PASS tsb_top: 31 passed; not applicable:
``tsb_top``                                               frozen, rebuilt, faults
``signoff run --release``,          6 min        pass     SIGNOFF PASS link_group_timeout: 31 passed; not
``link_group_timeout``                                    applicable: rebuilt, levels, faults
``signoff run --release``,          10 min       pass     SIGNOFF PASS tsb_top_timeout: 32 passed; not
``tsb_top_timeout``                                       applicable: rebuilt, faults
==================================  ===========  =======  =======================================================

The whole run took 176 minutes, from 09:38 to 12:34 UTC on 2026-12-25.
``make signoff``'s steps, in its summary: release 1.2's partition and top to GDS (3 minutes), their sign-off (39 minutes), the GDS digest of the rebuilt base against the recorded one (5 minutes, equal at both levels), the change on the partition and the top (9 minutes), the sign-off of both changed levels (37 minutes), and the own checks, gate-level runs, shift IR, four-state reset and hit latency on the changed layouts (16 minutes).
``make signoff`` took longer than the first release run's 88 minutes because a test of the hand-off fix and ``make ci`` on a clean clone of d9ce907 ran beside its first hour.
The final DEF of each of the four layouts has the same checksum as the working tree's of commit c97be53, whose sign-off wrote ``runs/signoff.csv``, the changed partition's netlist and spare map are the same files, and the changed GDS of both levels give the same layer digest (the GDS files differ only in their time stamps).
The sign-off's record check found every main figure within 2% of ``runs/signoff.csv``.
``make handoff`` made the base's full-toggle shift dump again (none was current in the clean build) and kept the change's, which ``make signoff`` had made; it reports that the partition's hand-off abstract differs from the one that the top was built with, and the two files hold the same lines in another order (their sorted lines are equal), as the hand-off writes its pins in another order.

The first release run.
Commit 1b50993 was run the same way first, from 07:27 to 09:33 UTC: ``make signoff`` took 88 minutes and failed only on the spare check, as above, and ``signoff run --release`` gave SIGNOFF PASS on all four configurations (5, 12, 7 and 11 minutes).
``make handoff`` stopped at once: release 1.2's hand-off reads the full-toggle shift dump of the base's final netlists for its shift IR report, and ``make signoff`` had stopped making that dump when its gate-level runs moved to the changed layouts.
Commit d9ce907 has ``make handoff`` make the dump when it is missing or its note lists other netlists; on that run's build it then passed in 30 minutes.
Since ``make signoff`` and the four release runs had passed on the commit before, the whole release run was made again from a fresh clone of d9ce907, and that run is the one above.

Runs of the working tree before the release run
-----------------------------------------------

The runs below are of the working tree at commit c97be53, on the layouts that ``make eco-partition`` and ``make eco-top`` built from release 1.2's rebuild (eight threads, 15-core host).

==========================================  =========  ==============================================================
Step                                        Wall time  Result
==========================================  =========  ==============================================================
``make eco-base-digest``                    5 min      rebuilt release 1.2 GDS equals the recorded digest, both levels
``make eco-base-digest-bad``                1 min      the comparison fails on a moved shape and a missing layer
``make eco-partition``                      2 min      16 changed points, 24 new registers, 164 spares bound, routed
                                                       with 0 violations and 0 antenna violations
``make eco-top``                            7 min      top GDS merged; own wiring and placements equal release 1.2's
``signoff run`` ``link_group_timeout``      29 min     SIGNOFF PASS, 30 checks passed, figures recorded
                                                       in ``runs/signoff.csv`` (``--record``)
``signoff run`` ``tsb_top_timeout``         11 min     SIGNOFF PASS, 31 checks passed (``levels`` on the
                                                       partition's run above), figures recorded
own checks on the changed layouts           3 min      all pass but ``spares``, whose misses are release 1.2's
gate-level scan, BIST, stuck cell, shift    9 min      pass
shift IR, four-state reset, hit latency     5 min      pass; hit latency 6 cycles for 2,746 hits
``make handoff-change``                     10 min     every view of both changed levels; inventories 164 used
                                                       (partition) and 0 used (top); abstract equal to release 1.2's
``make ci`` on a clean clone                11 min     6 of 6 steps pass
==========================================  =========  ==============================================================

The own checks were run with the change's folders (``OWN_GROUP_FINAL=build/eco/timeout/final`` and so on), as ``make signoff`` now runs them.
The spare check fails on the two misses that release 1.2 already lists (the link clock gates 39 to 253 µm from their islands, the top's farthest cell 287 µm from an island), and judges the 164 used spares as wired by the map.

Before and after
----------------

Release 1.2 figures are those of its release run (commit 89349d1), and release 1.3's those of its release run (commit d9ce907), which equal the working tree's runs above. The change's IR figures come from its hand-off (``make handoff``), flat timing, gate enables, hold buffers and shift edges from the own checks, and the rest from the sign-off runs.

=========================================  ==============================  ==============================
Figure                                     Release 1.2                     Release 1.3 (change)
=========================================  ==============================  ==============================
spares used in the partition               none                            164 in 23 islands: 24 flops,
                                                                           39 NAND2, 33 NOR2, 1 AOI21,
                                                                           8 OAI21, 19 XOR2, 28 inverters,
                                                                           12 buffers
spares used at the top                     none                            none
cells added, removed, moved                --                              0, 0, 0 at both levels
nets routed again, partition               --                              246 (140 new), 429 pins moved,
                                                                           by the change's rewiring; 256 by
                                                                           sign-off's ``nets_rerouted`` (the
                                                                           10 more were not examined)
wire, partition (µm)                       2,248,401                       2,280,500
GDS layers changed, both levels            --                              Metal1 to Metal5, Via1 to Via4
setup, partition / top (ns)                +0.612 / +1.304                 +0.216 / +0.835
hold, partition / top (ns)                 +0.076 / +0.079                 +0.075 / +0.079
flat setup / hold (ns)                     +0.685 / +0.077                 +0.441 / +0.078
link gate enables, setup at slow (ns)      +0.975, +1.109, +0.921, +0.943  +0.547, +0.657, +0.198, +0.615
IR, partition VDD / VSS, functional        0.090% / 0.083%                 0.090% / 0.083%
IR, top VDD / VSS, functional              0.242% / 0.234%                 0.242% / 0.235%
IR, partition VDD / VSS, shift             0.113% / 0.109%                 0.114% / 0.110%
IR, top VDD / VSS, shift                   0.486% / 0.492%                 0.488% / 0.493%
worst sum of the levels x 1.25             0.75%                           0.75%
hold buffers, partition / top              0.83% / 2.43%                   0.83% / 2.43%
power, partition / block (mW)              25.75 / 127.00                  25.83 / 127.34
chains, partition / top                    721 / 599 to 600                721 / 599 to 600
shift edges, slow / fast (ns)              3.825 / 4.506                   3.815 / 4.505
mutants                                    27 of 30, 19 of 20              27 of 30, 19 of 20
latency, throughput                        6 and 21 cycles; 16, 4.00       6 and 21 cycles; 16, 4.00
``make signoff``, wall time                55 min (both levels)            109 min (base, change and both
                                                                           changed levels)
``make handoff``, wall time                9 min                           31 min (base and change)
``signoff run --release``, wall time       6 and 10 min                    6, 11, 6 and 10 min
=========================================  ==============================  ==============================

Runs that decided something
---------------------------

The rule.
The first rule, the fourth tick of a 128-cycle prescaler (385 to 512 cycles), passed the sustained run with a dead link at 20% load, but the envelope run with a dead link at the envelope limit dropped 1 to 5 hits of live links in 1 to 4 of its 6 trials at every seed tried, as review finding G1 had estimated (about 7 cycles short).
The rule is now the seventh tick of a 64-cycle prescaler (385 to 448 cycles), and the envelope run passes at seeds 1 to 16 with 32 to 67 cycles to spare.

The changed-logic list.
With ``mode: strict``, the equivalence of the changed synthesis with the released netlist left some of the packer's registers without a partner and listed 1,125 points.
Without pairing by name, two new registers were paired by behaviour with released ones and four untouched points were listed.
Paired by name in ``mode: settled`` it lists exactly the 16 changed points and the new registers.

The binding.
The first binding, with no weights and no buffers, put link 1's enable OR 450 µm from its gate, which then missed setup by 0.45 ns, and left two paths of the change 1.1 ns short and five pins over the slew limit.
Weighting the gate enables' nets, registering the tick strobes and buffering long nets with spare buffers closed all three.
A first buffering rule put buffers beside the far loads and left the tick strobe's flop driving 368 fF (limit 300 fF); a net that spans the band now gets its buffer beside its driver.

The top's frozen check.
Sign-off refuses a start that equals the final layout, and the top's DEF is release 1.2's, so the top's check starts from the released netlist and ``make eco-top`` compares the top's own wiring and placements in its GDS instead (``signoff/pending``: ``top-change-layout``).

Not run
-------

The spare check's reach to a wholly free island is reported after the change (946 µm in the partition, where 23 of 40 islands are partly used) but not judged.
Gate-level simulations run without delays, as in earlier releases.
