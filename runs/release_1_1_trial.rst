Release 1.1, placement trial at the new outline
===============================================

Before any routing of release 1.1, the partition was placed at the 152-row outline (core 3153.12 x 574.56 µm) on release 1.0's synthesized netlist, with every other setting of release 1.0.
``make trial-link_group`` reads the placed database for the paths across the band (worst setup at the slow corner on placement parasitics), where the units sit, and the cell density under the SRAM row in columns of 50 µm.
Both trials were then taken through the clock tree and global routing to count the overflow, and detailed routing was run only to see it clean.

First trial, no fences
----------------------

Every path across the band met timing with room to spare, so no register stage was needed.
The worst placed path is still the SRAM read into the read stage (+0.44 ns), as in release 1.0.

::

    count look-up, writer to compactor   slack  3.413 ns   1163 um
    compactor to writer                  slack  1.552 ns    669 um
    gather, link to compactor            slack  2.159 ns   1725 um
    read stage to packer                 slack  2.339 ns   3137 um

The placer put the compactor at x 1,381 to 2,424 µm and the packer at 2,527 to 3,101 µm, so the packer spread into the column east of the SRAM row (from x 2,784 µm) at the density of the band, 48 to 59% in every column.
The four link pipelines came out of order, as in release 1.0.
The writers of links 2 and 3 sat under SRAM 0 and SRAM 1, those of links 0 and 1 under the seam of SRAMs 1 and 2, and the holding FIFOs of links 0 and 1 at x 1,435 to 2,029 µm, 1,400 µm east of their own link words.
Global routing then ended with 438 gcell edges over the derated capacity by 450 tracks, 336 of them horizontal and 299 within x 1,400 to 1,600 µm over the whole height of the band.
The band is 345 µm tall against 424 µm in release 1.0, so the same west-to-east traffic meets 19% fewer horizontal tracks, and with the links out of order every port-A bus, link word and read bus crosses the middle.

Second trial, writer fences
---------------------------

The plan allows a small fence for each writer's registers at its SRAM's port-A pins, and nothing larger (*Analcime-TSB design review*, A2).
A hook before global placement (``writer_fences.tcl`` of commit 4a4b8bb, since removed) put each link's writer registers in a region of 90 µm by 341 µm centred under its SRAM's ``A_ADDR`` pins, 25 µm below the halo so that the read-stage flops keep the row in front of ``DOUT``.
The fences hold 18,391 µm² of cells each, 4.3% of the band in all.

==========================================  ===============  ===============
Partition, release 1.0 netlist, 152 rows    no fences        writer fences
==========================================  ===============  ===============
placed setup WNS (ns)                       +0.440           +0.528
count look-up, worst slack (ns)             +3.413           +3.729
gather, worst slack (ns)                    +2.159           +2.006
writers' median x, links 0 to 3 (µm)        1252 1067 771    372 1066 1756
                                            851              2455
overflowed edges, first global route        417              103
overflowed edges, end of global routing     438              54
global-route wire length (µm)               3,500,137        3,349,814
setup at global route (ns)                  +0.416           +0.474
detailed-route violations                   0                0
==========================================  ===============  ===============

With the fences every link's writer, holding FIFO and input path sit under its own SRAM in link order, and the middle of the band is no longer crossed by every bus.
The 54 edges that remain lie along the east edges of the fences of links 2 and 3 and in the packer at x 2,500 to 2,800 µm, where the nets named in the congestion report are mostly the writers' table epochs and the holding FIFOs' entries.

The gated netlist
-----------------

The gated netlist (commit 710a32c) has 520,571 µm² of cells with scan flops counted against 586,594 µm², so at 152 rows and 53% the core narrows to 2917.44 µm, and the column east of the SRAM row to 133 µm.
Its trials changed one thing at a time, on that netlist and outline, and every one of them met setup at global route and routed with no detailed-route violation.

==========================================  ============  ============  ==========  ============
Partition, gated netlist, 152 rows          Overflow,     Overflow,     Setup at    Wire length
                                            first route   end of stage  global      (µm)
                                                                        route (ns)
==========================================  ============  ============  ==========  ============
writer fences 90 µm tall, column east       221           156           +0.260      3,148,572
writer fences 50 µm tall                    128           113           +0.534      3,074,106
the same at placement density 0.56          198           154           +0.651      3,114,152
fences of writer and holding FIFO           1,116         152           +0.537      3,225,770
column between SRAMs 1 and 2, fences 50     66            25            +0.583      2,954,533
the same, fences at density 0.5             62            37            +0.627      2,951,742
column between SRAMs 1 and 2, no fences     20            11            +0.562      2,737,296
the same at placement density 0.62          34            14            +0.633      2,709,096
the same with an SRAM halo of 15 µm         14            11            +0.648      2,750,047
the same with a 2964.96 µm core (53.0%)     19            13            +0.659      2,791,832
==========================================  ============  ============  ==========  ============

With the gated netlist the fences no longer helped.
Its congestion sat at the west edges of the fences of links 2 and 3, where the holding FIFOs, pulled west by the link words and the progress minimum, met the writers' tables, and a fence of writer and FIFO together only moved it to the bottom of the band.
In every layout with the column at the east edge, the east half of the band held the compactor, the reader, the packer and two links, and the overflow was there.
With the width beyond the SRAM row as a full-height column between SRAMs 1 and 2, the compactor and its reader sit around the column in the middle of the band (x 1,370 to 2,034 µm), the packer east of them (2,019 to 2,817 µm), the read buses from all four SRAMs converge on the middle from both sides, and the wire length falls by 11%.
Fences then cost more than they gave (25 edges against 11), and they are left out, so the writers are placed out of link order again.

The layout that went on has the column and no fences.
Its 11 remaining edges lacked one track each (two lacked two), apart from each other, and none of placement density, an SRAM halo of 15 µm, cell padding of one site (12 edges) or the placer's routability target of 0.9 (15 edges) removed them.

The grid
--------

With the column, 9 of the 11 edges were vertical Metal2 edges, and every one of them stood at the x of a TopMetal1 strap.
The partition's rails reach TopMetal1 through a via stack at every crossing, and each stack was as wide as the 4 µm strap, so its landing pads closed about eight Metal2 tracks in every row under every strap.
The partition's drop was 0.03% in release 1.0, far inside its 0.8%, so the grid could give tracks back.

==========================================  ============  ============  ==========
Column layout, one change at a time         Overflow,     Overflow,     Setup at
                                            first route   end of stage  global
                                                                        route (ns)
==========================================  ============  ============  ==========
grid of release 1.0                         20            11            +0.562
Metal5 straps 60.48 µm apart (not 30.24)    11            8             +0.168
via stacks two cuts wide                    12            4             +0.489
both                                        4             1             +0.420
both, core 2964.96 µm wide (53.0%)          4             1             +0.508
both, SRAM halo 10 µm on the sides          7             1             +0.672
both, SRAM halo of 15 µm below              1             1             +0.535
both, placement density 0.60                4             1             +0.621
both, no double-spaced clock nets           2             1             +0.341
both, 100 congestion iterations             4             1             +0.420
both, writer fences                         18            5             +0.645
both, TopMetal1 straps 100 µm apart         1             1             +0.259
==========================================  ============  ============  ==========

Two-cut stacks with sparser Metal5 straps took the overflow from 11 edges to 1, and every later change left exactly one edge lacking one track, in a different place each time: under SRAM 1's south-east corner, under SRAM 1 a little west, or in the compactor's area.
That is the layout that went on, with the core widened to 2964.96 µm so that the cells fill 53% of it after the tree and repair, as the outline rule asks (the first gated layout grew by 1.121 from synthesis, against release 1.0's 1.093).
Its last edge lies under SRAM 1's south-east corner (x 1382 to 1390 µm, y 338 to 346 µm), capacity 14 and demand 15, where link 1's port-A and read buses turn east into the column; it keeps free tracks, and detailed routing ends with no violation.
The partition therefore still leaves global routing one edge over its derated capacity, and this stays open.

The wider outline also moved two figures that only the top sees.
Group 0's functional outputs reach the top's registers 5 ns after group 0's shift edge, and at the 3153 µm outline one of them (``size_count[7]``) missed that by 0.29 ns at the slow corner, because its register sat by the compactor, 1,000 µm from the pin.
The partition's output budget is now 5.6 ns rather than 4.2 ns, which holds every output register by its pin (the timing view's ``size_count[7]`` arc fell from 3.65 to 3.23 ns).
The gated banks also deepen the partition's clock tree (its view's latest clock path went from 1.82 to 2.17 ns), and the smaller top clocks its lane SRAMs about 0.8 ns before its flops, so group 0's latest shift edge came 2.95 ns before the top's earliest.
A delay cell (``sg13g2_dlygate4sd3_1``) on the ``scan_clk_top`` input ahead of the top's clock mux moves only the top's shift edges, and the spacing went to 3.49 ns at the slow corner and 4.33 ns at the fast one.

Not run
-------

No trial was taken through fill, views or sign-off, and hold was not read.
The density at the seams was read only as the 50 µm column figures of ``make trial-link_group``, within 45 to 59% in every trial.
