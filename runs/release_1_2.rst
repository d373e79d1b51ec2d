Release 1.2
===========

Release 1.2 is commit 89349d1. It adds islands of spare cells to both levels for metal-only changes (specification, *Spare cells*) and changes nothing at the ports.
It was cloned into a fresh folder with an empty build folder and run with eight layout threads on a 15-core host: ``make signoff``, then ``make handoff``, then ``signoff run --release`` on each level.

Both levels gave SIGNOFF PASS with the release bars.
``make signoff`` passed 12 of its 13 steps. The own checks failed on the spare check alone, whose two misses are listed in ``signoff/pending`` with the partition's one overflowed gcell edge of release 1.1: the top's farthest cell is 287 µm from an island (limit 250 µm), and the partition's four link clock gates end 39 to 253 µm from their islands.
Release 1.2 is therefore not signed off against every target, although both levels give SIGNOFF PASS.

==================================  ===========  =======  =======================================================
Step                                Wall time    Result   Verdict
==================================  ===========  =======  =======================================================
``make signoff``                    55 min       fail     12 steps passed, 1 failed (own checks: ``spares``)
``make handoff``                    9 min        pass     every view of both levels, the spare inventories, GDS
                                                          and view checks passed
``signoff run --release``,          6 min        pass     SIGNOFF PASS link_group: 30 passed; not applicable:
``link_group``                                            frozen, rebuilt, levels, faults
``signoff run --release``,          10 min       pass     SIGNOFF PASS tsb_top: 31 passed; not applicable:
``tsb_top``                                               frozen, rebuilt, faults
==================================  ===========  =======  =======================================================

The whole run took 81 minutes, from 23:22 on 2026-12-24 to 00:43 UTC on 2026-12-25.
The final DEF of each level has the same checksum as the working tree's layout of the same commit, and the sign-off's record check found every main figure within 2% of ``runs/signoff.csv``, which the working tree's sign-off of the same layouts wrote.
Every spare of both levels is free in the hand-off inventories (680 cells in the partition, 595 at the top).

Before and after
----------------

Release 1.1 figures are those of its release run (commit 93a122d). The spare cells are counted in the cell figures of release 1.2.

=========================================  ========================  ==============================
Figure                                     Release 1.1               Release 1.2
=========================================  ========================  ==============================
spare islands, partition / top             none                      40 / 35
spare cells and area, partition            none                      680, 11,104 µm² (1.85%)
spare cells and area, top                  none                      595, 9,716 µm² (1.95%)
farthest cell from an island, partition    --                        174 µm (limit 200 µm)
farthest cell from an island, top          --                        287 µm (limit 250 µm, open)
link gates to their islands                --                        39 to 253 µm (open)
partition die (µm)                         2974.56 x 582.12          3011.04 x 582.12
partition die area (µm²)                   1,731,551                 1,752,787
top die (µm)                               4275.84 x 2672.46         4275.84 x 2672.46
cells placed, partition / top              25,222 / 20,947           27,239 / 22,025
partition utilization                      52.9%                     53.45%
chains, partition / top                    711 / 590 to 591          721 / 599 to 600
ungated clock sinks, partition / top       680 / 980                 760 / 1,050
clock power, partition / top own (mW)      6.42 / 5.23               6.61 / 5.05
power, partition / block (mW)              25.09 / 124.25            25.75 / 127.00
setup, partition / top (ns)                +0.453 / +0.571           +0.612 / +1.304
hold, partition / top (ns)                 +0.053 / +0.073           +0.076 / +0.079
flat setup / hold (ns)                     +0.514 / +0.053           +0.685 / +0.077
gate enables, setup at slow (ns)           +0.748 (partition)        +0.773 (partition); link
                                                                     gates +0.921 to +1.109
IR, partition VDD / VSS, functional        0.107% / 0.087%           0.090% / 0.083%
IR, top VDD / VSS, functional              0.269% / 0.230%           0.242% / 0.234%
IR, partition VDD / VSS, shift             0.120% / 0.100%           0.113% / 0.109%
IR, top VDD / VSS, shift                   0.488% / 0.481%           0.486% / 0.492%
worst sum of the levels x 1.25             0.76%                     0.75%
hold buffers, partition / top              0.68% / 2.15%             0.83% / 2.43%
shift edges, slow / fast (ns)              3.636 / 4.420             3.825 / 4.506
overflowed gcell edges, partition / top    1 / 0                     1 / 0
wire length, partition (µm)                2,162,924                 2,248,401
wire length, top (µm)                      1,847,636                 1,856,401
``make signoff`` (wall time)               55 min                    55 min
``make handoff`` (wall time)               9 min                     9 min
=========================================  ========================  ==============================

The release 1.1 sink counts are the release 1.2 figures less the spare flops, and the hold-buffer shares of release 1.2 leave the spare delay cells out.
The spares cost 0.66 mW in a partition and 2.76 mW in the block, nearly all of it the spare flops' own power on the running clock.
Setup and hold improved at both levels, since the layouts changed throughout and each level was repaired again; no path became critical because of an island.

Partition
---------

Forty islands went in after the first global placement: two rows of 17 at a pitch of 175 µm, two in the compactor column and one beside each link clock gate.
The core grew by 76 sites to 3001.44 µm, so the die is 3011.04 x 582.12 µm (1,752,787 µm²).
At the release 1.1 placement density of 0.58, global routing ended with 13 gcell edges over the derated capacity, in a line at x 1,260 µm below SRAM 1, where the nets of link 3's writer cross west of the column.
We tried the added width as a strip at either end of the core instead of in the column, and a lower density.

==============================================================  ================  =========
Partition layout, islands in                                    Overflowed edges  Islands
==============================================================  ================  =========
density 0.58, column 217.56 µm                                  13                40
density 0.58, column 181.08 µm, the rest east of SRAM 3         22                40
density 0.58, column 181.08 µm, the rest west of SRAM 0         1                 42
density 0.56, column 217.56 µm                                  1                 40
density 0.56, link gates fixed to their islands before          6                 40
the final placement
density 0.54 to 0.57, link gates moved to their islands after   4 to 6            40
the final placement
density 0.56, islands ``k0`` to ``k3`` moved to their gates     6                 40
after the final placement
==============================================================  ================  =========

The layout at 0.56 with the column went on. Its one edge lies under SRAM 1's south-east corner, as in release 1.1, and detailed routing is clean.
The link clock gates are placed again by the final placement, after their islands are fixed, and end 39 to 253 µm from them.
Each way of holding a gate to its island moved the links' logic and left 4 to 6 edges, so the gates stay free and the miss is listed in ``signoff/pending``.
Their enables keep +0.921 ns or more of setup slack at slow against their own clocks (``make own-check-clock-balance``), against the 0.5 ns kept for the planned timeout's extra gate.

Top
---

Three islands go along each lane band from its east end, since the lane's output logic also fills the channel east of its SRAMs.
The rest of the region east of the stack holds logic well apart from the strip's main body: by the east ports (BIST, downlink), beside groups 0 and 3 and along the lane SRAMs.

==============================================================  =======  ==============  ===============
Top islands over the region east of the stack                   Islands  Cell area       Farthest cell
==============================================================  =======  ==============  ===============
staggered grid, 220 µm                                          44       2.44%           221 µm
grid where 40 or more cells are nearest, then single islands    32       not read        459 µm, placed
islands by cells reached within 240 µm                          36       2.17%, placed   269 µm, placed
islands by cells reached within 245 µm, pruned, lane islands    35       1.95%           287 µm
from the band's east end
==============================================================  =======  ==============  ===============

The last row went on. Its farthest cell is a buffer that repair adds after the islands are fixed, in the channel west of lane 0's lower SRAM, where no island may stand.
Reaching it would take a 36th island, over the 2% limit, so the miss is listed in ``signoff/pending``.
A trial that also counted points every 40 µm along the channels beside the lane SRAMs as cells, so that islands would stand where repair later puts buffers, took 66 islands.

GDS digest
----------

The layer-by-layer digest of each level's release 1.2 GDS was taken once, after the release, from the release run's own clean build of 89349d1 (not from a rebuild), by ``flow/handoff/gds_digest.py``.
It is kept in ``runs/handoff/release_1_2_link_group_gds.tsv`` and ``runs/handoff/release_1_2_tsb_top_gds.tsv``.
Each row covers one layer and datatype, over the level's own wiring and the drawing of every placed cell, and one row covers the placements, so GDS time stamps do not enter.
The working tree's rebuild of the same commit gives the same digest at both levels (``make eco-base-digest``), although its GDS files differ byte for byte from the release run's.

Not run
-------

The size and power tables by unit in the specification compare release 1.2 with release 1.1 from the two release runs' netlists and instance power.
The metal-only change procedure was not exercised, since release 1.2 makes no change.
The shift delay script now names each delay cell on its own; a trial top layout with two cells (``SHIFT_TOP_DELAY_CELLS=2``) inserted both and passed its count, but it was not timed.
