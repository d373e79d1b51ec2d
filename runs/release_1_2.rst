Release 1.2: spare cells, working layouts
=========================================

Release 1.2 adds islands of spare cells to both levels (specification, *Spare cells*).
This record covers the insertion and the trials that chose its settings, on the working layouts built with ``make views-link_group`` and ``make tsb_top-layout`` at eight threads.
The release run from a clean checkout, with ``make signoff``, ``make handoff`` and ``signoff run --release``, has not been made yet, so no figure here is signed off.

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

Figures of the working layouts
------------------------------

From the own checks (``make own-checks``) and the flow's reports on the working layouts.

=========================================  =============================  =============================
Figure                                     Release 1.1 (release run)      Release 1.2 working layouts
=========================================  =============================  =============================
partition die                              2974.56 x 582.12 µm            3011.04 x 582.12 µm
partition utilization (spares counted)     52.9%                          53.45%
spare islands, partition                   none                           40 (680 cells, 11,104 µm²,
                                                                          1.85%), farthest cell 174 µm
spare islands, top                         none                           35 (595 cells, 9,716 µm²,
                                                                          1.95%), farthest cell 287 µm
chains, partition                          8 x 711                        8 x 721 (80 spares)
chains, top                                590 to 591                     599 to 600 (70 spares)
ungated clock sinks, partition / top       680 / 980                      760 (80 spares) / 1,050 (70)
flat setup and hold                        +0.514 ns, +0.053 ns           +0.685 ns, +0.077 ns
gate enables, setup at slow                +0.748 ns (partition)          +0.773 ns; link gates +0.921
                                                                          to +1.109 ns
shift edges, slow and fast                 3.636 ns, 4.420 ns             3.825 ns, 4.506 ns
hold buffers, partition and top            0.68%, 2.15%                   0.83%, 2.43% (spare delay
                                                                          cells left out)
overflowed gcell edges, partition and top  1, 0                           1, 0
=========================================  =============================  =============================

The release 1.1 sink counts are the release 1.2 figures less the spares.
IR drop, power, wire length and run times come with the release run.

Not run
-------

Sign-off has not been run on these layouts, nor the gate-level simulations, ``make handoff`` as a whole or the release run.
The size and power tables of the specification were not regenerated.
