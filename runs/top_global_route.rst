Top level, global-route overflow
================================

The signed-off top (pass 3) ended global routing with 618 gcell edges over the derated capacity by 1,099 tracks,
and with 629 edges by 1,059 tracks after the repairs of that stage.
Every such edge still had free tracks and detailed routing finished clean, but the top must leave global routing
with no edge over its derated capacity.
Almost all of it was vertical (Metal2 839 tracks, Metal4 254) and lay in the 78 um between the lane SRAMs' east edge
and the die edge, beside the lane 0 low SRAM (y 2300 to 2650 um) and the lane 1 high SRAM (y 300 to 550 um).

Cause
-----

Each lane FIFO is about 38,000 um² of cells (960 cells, 498 of them flops), and the band between its two SRAMs was
80 um tall.
With the rows 4 um clear of the macros and a placement density of 0.6 that band holds about 31,000 um², so the placer
put a quarter of the lane 0 FIFO south of the low SRAM, towards the framer, and 120 of its cells with the lane's
output buffers into the 40 um channel east of the SRAMs.
The lane pins made it worse: 67 pins at 1.68 um span 113 um, so the column stood 16 um beyond the band at each end,
facing the SRAMs' east edges.
Every net between the band and the cells south of the SRAM then had to pass beside the SRAM, where only Metal2 and
Metal4 run north to south, and the short way led through the east channel.

::

    violation type: Vertical congestion
        comment: capacity:13 usage:21 congestion:8
        bbox = (4708.8000, 2563.2000) - (4716.0000, 2570.4000) on Layer -
    [INFO GRT-0096] Final congestion report: Metal2 839, Metal3 4, Metal4 254, Metal5 2, total 1099

Fix
---

The band is now 160 um, so that the whole FIFO and the pin column sit in front of the SRAMs' pins: 933 of the 959
cells of lane 0 are in its band, against 725 of 967 before.
Three smaller places then showed overflow of a few tracks, each moving from run to run, and each was taken at its
cause.

* The link pins of a group lie 0.84 um apart, and each link needs a port buffer and an antenna diode per pin. With the
  groups 45 um from the die edge the core held a column of 11 um in front of them, and the cells of the lowest link
  of ``u_group3`` spilled south of the group, 9 edges over. The stack now starts 60 um from the west edge.
* The nets between the groups' east pins and the logic at mid-height run north and south along the stack, and the
  cells placed up to the 4 um halo took pin-access tracks from them. Rows beside the stack now start 12 um east of it.
* The tree builder gave double spacing to all 408 clock nets above the leaves, because the groups' timing models
  carry clock tree paths. It now keeps it to the upper half of the tree (27 nets), and nets into the lane SRAMs' clock
  pins no longer overflow the SRAMs' pin rows.

The layer adjustments are unchanged.
The outline is frozen at 4778.4 x 2990.0 um, and ``plan.tcl`` now checks that it still holds the stack and the lane
strip, failing on a group abstract 700 um tall (the stack would need 3,080 um of core height against 2,929.5).
``tsb_top-grt`` now fails on any edge over the derated capacity; it failed as it should on the pass 3 log and on two
trial runs with one edge over.

Results
-------

=======================================  ============================  ============================
Figure                                   pass 3                        after
=======================================  ============================  ============================
overflow after the first global route     618 edges, 1,099 tracks       0
overflow at the end of the stage          629 edges, 1,059 tracks       0
fullest gcell area                        99% at (4694, 2549) um        93% at (2880, 1253) um
global-route wire length                  2,611,737 um                  2,451,823 um
detailed-route violations                 0                             0
setup, slow, ``func`` (ns)               +1.373                        +0.698
hold, fast, ``func`` (ns)                +0.041                        +0.080
=======================================  ============================  ============================

Timing is the flow's own report on each corner's parasitics as sign-off extracts them (run record *Hold across the
hierarchy*); on pass 3 it reads within 4 ps of that sign-off.
The setup figure fell on the reset path from the synchronizer into ``u_group0``'s clock gates, which now starts at
the ``rst_n`` pin (run record *Hold across the hierarchy*); it has 0.7 ns left.

.. image:: top_global_route_before.png
   :alt: Lane 0 pair before: cells south of the low SRAM and in the east channel, dense Metal4 there, overflowing gcells in dark red

.. image:: top_global_route_after.png
   :alt: Lane 0 pair after: the lane FIFO in the 160 um band, the east channel clear

Both pictures show the lane 0 pair (x 3950 to 4778 um) with Metal4, the vertical layer; the gcells over capacity are
the dark red marks at the east edge of the first.

The final layout was judged at global route and taken to timing, the own checks and a picture.
To see how firm the result is, global routing was also run with the placement density at 0.55 and 0.65 and with the
platform's layer parasitics. It routed clean at 0.55 and with the platform's parasitics, and left one edge over by one
track at 0.65.
With the old group views, which the new ``views.tcl`` replaces, one edge was over by one track in the logic at
mid-height.
The whole sign-off was not run on this layout.
