Partition, global-route overflow
================================

The signed-off partition (commit 821a34c) ends global routing with 89 gcell edges over the derated capacity by
90 tracks. The three passes before the start rule ended with 6 tracks.
Every such edge still has free tracks, and detailed routing is clean.
Most of the overflow lies in one spot. 71 of the 80 gcells in the congestion report, with 80 of the 90 tracks, lie
between x 1350 and 1500 um and y 130 and 432 um, where the SRAMs of links 1 and 2 meet (x 1391 to 1401 um).
52 of these 71 gcells are horizontal, and over the whole partition Metal3 carries 44 tracks, Metal2 25, Metal5 15 and
Metal4 6.

::

    violation type: Horizontal congestion
        srcs: ... net:g_link\[1\].u_link.u_writer.entry_epoch\[3\]\[8\] net:g_link\[1\].u_link.u_writer.entry_epoch\[4\]\[13\] ...
        comment: capacity:19 usage:21 congestion:2
        bbox = (1404.0000, 194.4000) - (1411.2000, 201.6000) on Layer -

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    Metal2           94921         42157           44.41%             0 /  2 / 25
    Metal3          191433        120706           63.05%             2 /  0 / 44
    Metal4          232689         64143           27.57%             0 /  1 /  6
    Metal5          373829        119592           31.99%             1 /  0 / 15

What crosses the spot
---------------------

The congestion report lists 1,222 passages of nets through the 80 gcells.
Registers keep their unit in their names, and each gate was given the unit that most of its neighbours belong to.
A net that touches several units is counted under each of them.

==================================================================  ==========  ======
Nets that touch                                                     Passages    Share
==================================================================  ==========  ======
the bucket writer or the holding FIFO of link 1                     710         58%
the same, with no pin outside those two units                       596         49%
a unit of links 0, 2 or 3 (mostly writers' port-A buses)            363         30%
the compactor (reader, packer and its own registers)                315         26%
the clock tree                                                      26          2.1%
an SRAM pin                                                         19          1.6%
the progress minimum                                                3           0.2%
==================================================================  ==========  ======

After detailed placement the cells in x 1380 to 1480 um, y 100 to 420 um fill 0.628 of the area, against 0.526 over
the logic band and the placer's target density of 0.62.
Link 1's bucket writer makes up 65% of that cell area and its holding FIFO 28%.
The middle 80% of that writer's cells lie within 150 x 166 um, the tightest of the four writers (the others take
180 to 217 um in x), and its FIFO lies packed below it over 286 um, where the other FIFOs spread over 600 um or more.
That is the fill-pointer table (eight entries of busy bit, 16-bit epoch, count and overflow flag, with their read
multiplexers) and the FIFO that compares its held hits against the table's 128-bit epoch bus.

The other suspects play a small part.
Six of the 80 gcells lie in the row in front of the SRAM pins (y 400 um and up), and 1.6% of the passages reach a macro
pin, so the pin rows are not the cause.
The clock tree takes 2.1% of the passages and the progress minimum 0.2%.
The compactor's nets pass through the spot, but its cells make up 3% of the cell area there.

Cause
-----

The plan (section Floorplan) puts each link's column under its own SRAM, with the bucket writer beside the port-A
address pins. No floorplan script asks for this, and the placer puts the link pipelines by wire length and timing.
The middle 80% of every writer's cells lie between x 820 and 1520 um, under SRAMs 1 and 2, out of link order.
Link 3's writer sits under SRAM 1, and link 1's sits at the seam, about 400 um east of its own address pins
(x 1052 to 1079 um).
The middle of the band is crossed by every net between west and east: the port-A buses of the writers of links 2
and 3, the compactor's bucket status and reads, and the link words.
Of the nets of the logic band, 832 have pins on both sides of the line x = 1400 um, against 523 at x = 700 um and
546 at x = 2100 um. The middle of the band (x 1400 to 1450 um) is the most crossed in every layout of this record.
With a target density of 0.62 the placer was free to pack link 1's table and FIFO to 0.63 at exactly that line.
The placer's routability mode saw the spot (its last estimate puts the top 1% of gcells at 1.048 of its target) but
lets it stand, because the target is a demand of 1.0 of the derated capacity.

The start rule's two gates do not cause it by themselves. They add 8 cells and no net between units.
The RTL from before the start rule (commit efcb8b3), synthesized and laid out by the same flow, ends global routing
with 2 edges over by 2 tracks.
Its layout has the same pile of one link's writer and FIFO at the same seam (link 3's there), but at a density of 0.581
and with 610 nets across x = 1400 um, and with 13% less wire length at global placement (1,937,868 against 2,224,610 um).
The spot was close to its limit before, and the placement of the new netlist went over it.

Trials
------

Each trial is one change, run through the partition flow from the floorplan to detailed routing on the signed-off
synthesized netlist, in a build folder of its own, with the change given on the make command line.
The signed-off settings were first rerun the same way and gave the same figures as the signed-off run.

1. ``PLACE_DENSITY=0.58``. After the placer's own timing repair the cells fill 0.558 of the free rows, and the
   layout of the older RTL routed with its pile at 0.58. The spot is gone, and 8 single-track edges remain, all on
   Metal2 (capacity 5 to 7, one track over each), scattered from x 820 to 1995 um, one of them in front of the SRAM
   pins.
   The same change on the older RTL's netlist ends the stage with 1 edge over by 1 track.
2. ``GLOBAL_PLACEMENT_ARGS=-routability_target_rc_metric 0.9``. The routability mode then swells cells wherever demand
   passes 0.9 of capacity. The spot shrinks to 19 edges but stays at the seam (14 of 17 gcells in x 1400 to 1450 um).
3. Link columns, from a hook before the first global placement (``PRE_GLOBAL_PLACE_SKIP_IO_TCL``). Every register of
   a link but the west link register, the read stage of its SRAM, and every gate whose registers all belong to that
   link were put in a region under the link's SRAM. Each region was as wide as the SRAM, against its bottom edge, and
   as tall as the group's cells need at 53% (203 to 234 um). This placer keeps every other cell out of a region,
   whatever its type, so the upper half of the band held link logic only. The compactor with its reader and packer
   (about 254,000 um²) was pressed into the lower 200 um, and all of its nets to the read stages and fill-pointer
   tables crossed the regions. Global routing overflowed everywhere, and the placed design missed by 2.08 ns on the
   compactor's per-epoch size flags (``kept_flags``, ``kept_invalids``), which gather counts from all four columns.

==================================  =============  =============  ==========  =======  ========  ================  =========  =========  ============
Run                                 Overflow,      Overflow,      Tightest    Seam     Nets      Placed WNS /      Setup WNS  Hold WNS   Wire length
                                    first route    end of stage   gcell area  density  across    TNS (ns)          (ns)       (ns)       (um)
                                                                                       x = 1400
==================================  =============  =============  ==========  =======  ========  ================  =========  =========  ============
signed off (rerun)                  88 / 90        89 / 90        101%        0.628    832       -0.189 / -3.63    +0.448     +0.100     3,259,784
RTL before the start rule           3 / 3          2 / 2          98%         0.581    610       +0.638 / 0        +0.544     +0.052     2,898,403
1, density 0.58                     8 / 8          8 / 8          99%         0.538    698       +0.646 / 0        +0.387     +0.101     3,209,853
1 on the RTL before the start rule  5 / 5          1 / 1          95%         0.564    563       +0.805 / 0        +0.797     +0.019     2,940,048
2, routability target 0.9           18 / 18        19 / 19        95%         0.569    761       +0.585 / 0        +0.684     +0.100     3,209,492
3, link columns                     13,940 /       13,381 /       130%        0.438    1,083     -2.085 / -740.86  -0.653     +0.103     5,437,035
                                    21,912         21,416
==================================  =============  =============  ==========  =======  ========  ================  =========  =========  ============

Overflow is edges over the derated capacity and the tracks that they lack. The tightest area is the router's fullest
square of 4 x 4 gcells after its first route, as a share of what detailed routing can fill.
The seam density is the cell area after detailed placement in x 1380 to 1480 um, y 100 to 420 um.
Placed slack is the flow's own timing of the placed design at the slow corner with ideal clocks. In the signed-off
run its worst paths are reset recovery paths into link 1's configuration registers, which the repair after the clock
tree closes.
Setup and hold are the flow's own timing at the end of the global-route stage, after its repairs, on global-route
parasitics, and wire length is the global router's.
Detailed routing ended with no violation in every run.

.. image:: group_global_route.png
   :alt: Partition before and after trial 1: link 1's writer and FIFO piled at the seam of SRAMs 1 and 2 with the overflowing gcells on it, then spread with a few single marks left

The upper half of the picture is the signed-off placement after the clock tree, with the gcells over capacity of its
global route, and the lower half is trial 1.
The four SRAMs are the outlined boxes at the top, with a tick at each one's port-A address pins.
Each link has one colour (link 0 blue, 1 orange, 2 green, 3 purple), dark for its bucket writer and light for its
holding FIFO. The compactor is dark grey, all other logic light grey, and the gcells over capacity are red.

Proposed fix
------------

For the next pass we propose ``PLACE_DENSITY = 0.58`` in the placement settings of the partition, and no other change.
It removes the spot on both netlists that were tried, and leaves single-track edges on Metal2, close to the 6 tracks
of the earlier passes.
Setup at global route keeps +0.387 ns and hold +0.101 ns, and the placed design meets setup with +0.646 ns.
It does not reach zero overflow.
If the partition is held to no edge over the derated capacity, as the top is, the 8 remaining Metal2 edges need a
look of their own, which was not made here.

Link columns need a guide that other cells may enter, and this placer has none. Fences as in trial 3 are not the way.
A partial placement blockage over the seam was not tried.

Not checked
-----------

Each setting was placed once on each netlist, and a placement this sensitive can move with any change of the netlist.
The trials were judged at global route. Their clock trees and detailed routes were built on the way, but nothing of
them was read beyond the router's violation count, and fill, views and sign-off were not run.
In trial 1 on the older RTL, hold at global route is +0.019 ns, under the 0.1 ns margin that the flow repairs to.
That netlist is not the one to be signed off, but hold should be read again when the change lands.

What landed
-----------

The next pass took ``PLACE_DENSITY = 0.58`` (commit 099965d) together with a second change that the new placement
called for (commit c08d7c3).
At 0.58 the partition signed off its setup at +0.047 ns only: a path of link 0 from the holding FIFO's count to the
drop counter ended on a 0.07 pF wire, which the flow read at +0.22 ns and flat timing at -0.085 ns.
The flow's estimates carried the same wire capacitance at both corners, where sign-off scales the extracted
capacitance by 1.12 at the slow corner and 0.88 at the fast one, so repair stopped short of what sign-off reads.
The flow's layer and wire parasitics now carry that spread corner by corner (``flow/common/layer_rc.tcl``).

===================================  ==============  ==============  ==============  ==============
Partition, same synthesized netlist  signed off       density 0.58    density 0.58,   trial: soft
                                     (0.62)                           RC by corner    blockage over
                                                                                      the seam
===================================  ==============  ==============  ==============  ==============
overflow, first route (edges)        88              8               8               6
overflow, end of stage (edges)       89              8               6               7
setup, sign-off slack run (ns)       +0.236          +0.047          +0.417          not run
hold, sign-off slack run (ns)        +0.079          not read        +0.061          not run
flow's own final setup (ns)          not read        +0.22           +0.52           +0.95
===================================  ==============  ==============  ==============  ==============

Every remaining edge lacks one track of its derated capacity and still has free tracks, and detailed routing ends
with no violation. Three of the six lie at x 1360 to 1368 um, y 302 to 382 um, west of the same seam (horizontal,
capacity 19 or 20); the others are single Metal2 edges at x 1094, 1397 and 2246 um.
A soft placement blockage of 60 x 320 um over the seam (x 1350 to 1410 um, y 100 to 420 um) was tried once in a
build folder of its own: the seam cleared, and seven single-track edges came up at x 1015 and 2246 um instead. It
did not land.
The partition therefore still leaves global routing with six single-track edges over the derated capacity; this
stays open.
