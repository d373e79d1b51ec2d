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
``flow/link_group/writer_fences.tcl`` puts each link's writer registers in a region of 90 µm by 341 µm centred under its SRAM's ``A_ADDR`` pins, 25 µm below the halo so that the read-stage flops keep the row in front of ``DOUT``.
The fences hold 18,391 µm² of cells each, 4.3% of the band in all.

=======================================  ===============  ===============
Partition, release 1.0 netlist, 152 rows  no fences        writer fences
=======================================  ===============  ===============
placed setup WNS (ns)                    +0.440           +0.528
count look-up, worst slack (ns)          +3.413           +3.729
gather, worst slack (ns)                 +2.159           +2.006
writers' median x, links 0 to 3 (µm)     1252 1067 771    372 1066 1756
                                         851              2455
overflowed edges, first global route     417              103
overflowed edges, end of global routing  438              54
global-route wire length (µm)            3,500,137        3,349,814
setup at global route (ns)               +0.416           +0.474
detailed-route violations                0                0
=======================================  ===============  ===============

With the fences every link's writer, holding FIFO and input path sit under its own SRAM in link order, and the middle of the band is no longer crossed by every bus.
The 54 edges that remain lie along the east edges of the fences of links 2 and 3 and in the packer at x 2,500 to 2,800 µm, where the nets named in the congestion report are mostly the writers' table epochs and the holding FIFOs' entries.
Fences stay in the flow, and the gated netlist is judged on them next.

Not run
-------

Neither trial was taken through fill, views or sign-off, and hold was not read.
The density at the seams was read only as the 50 µm column figures, all within 45 to 59% in both trials.
