IR reports at hand-off
======================

``make handoff`` builds the hand-off views of ``link_group`` and ``tsb_top`` from their signed-off layouts into
``build/handoff``, and the IR reports come with them.
The figures here are those of the release run (commit 2daf893).
Each report gives the power and the static drop on VDD and VSS at the typical corner (1.20 V, 25 °C, typical
parasitics) for two workloads, the functional peak and scan shift.
The scripts are in ``flow/handoff`` (``ir.tcl`` and ``ir_summary.py``), and the full reports and all eight drop
maps are in ``build/handoff/*/ir_*``.

Activity and feed points
------------------------

===============  ================================================================================================
Workload         Activity
===============  ================================================================================================
functional peak  testbench run ``test=workload`` on the final netlists of both levels in the simulator, with
                 the SRAM contents and the registers started from seeded random values, dumped over the window
                 of full load that the run prints (3546 to 23906 ns, 2443 cycles)
shift            full-toggle shift dump of the gate-level runs, 80 shift cycles of 25 ns from 257.675 to
                 259.675 us, made on the same final netlists
===============  ================================================================================================

The dumps give the activity of 98.4% of the top's pins and 99.9% of each group's.
The top is fed at the six taps of each rail on its core ring, three on the north edge and three on the south
edge, as listed in ``signoff/tsb_top.sources.toml``.
Each copy of the partition is fed where the top's grid joins its supply pins: the TopVia2 arrays between the
top's TopMetal2 straps and the group's TopMetal1 straps (880 to 952 a rail) and the TopMetal1 joints at its
north and south edges (110 to 112).
The top takes each copy's power from the copy's own run and draws it at the copy's pins, so that the top's
drop runs up to those pins and the partition's drop is counted from there.

Results
-------

The partition rows give ``u_group0``, the copy that the reports show in full.
The four copies lie within 0.01 mV of each other, in both workloads.

==========  ========  ==========  ==============  ==============  ==========================================
Level       Workload  Power mW    VDD drop        VSS drop        Worst place (um)
==========  ========  ==========  ==============  ==============  ==========================================
tsb_top     func      195.95      0.386% 4.64 mV  0.335% 4.03 mV  VDD at (49.2, 1568.7), west of u_group1
tsb_top     shift     296.30      0.530% 6.36 mV  0.493% 5.92 mV  VDD at (2867.1, 1410.4), east of u_group2
link_group  func      39.6-44.2   0.032% 0.39 mV  0.028% 0.34 mV  VDD at (609.6, 105.8) in u_group0
link_group  shift     61.95       0.040% 0.49 mV  0.035% 0.42 mV  VDD at (1461.5, 416.3) in u_group0
==========  ========  ==========  ==============  ==============  ==========================================

Both levels stay well inside their share of 0.8% at the simulated power.
The drops of the two levels add, so the worst rail at the block's ports is VDD in shift with 0.57%, against 1.6% at
the simulated power (2% at 1.25 times it).
The top's power includes the four copies (171.99 mW in the functional peak and 247.79 mW in shift).
In the functional peak ``u_group0`` draws 39.56 mW and the other three copies 44.13 to 44.15 mW.
In the release run the project's own shift check (``make shift-ir``) gave 297.45 mW and 0.531% on VDD on the flow's
parasitics, so the hand-off parasitics move the top's shift figures by under 0.5%.

The group feed is dense, which keeps the partition's drop small.
The figure relies on the top's grid being at the top's own voltage at every joint, which holds only because the
top's drop is reported and judged separately.

Report excerpts
---------------

.. code-block:: text

   tsb_top, func, typical corner at 1.2 V
   activity   3546 ns to 23906 ns, the window of full load that the run prints, 98.4 % of 82170 pins from the dump
   power      195.95 mW (cells 23.96 mW, link groups 171.99 mW)
   fed at     core-ring taps of tsb_top.sources.toml: VDD 6 (3 north, 3 south), VSS 6 (3 north, 3 south)
   drop       VDD   0.386 %    4.64 mV  at group_diode_u_group1_link_data_57_ (49.2, 1568.7)
   drop       VSS   0.335 %    4.03 mV  at group_diode_u_group1_link_data_44_ (50.6, 1557.4)

.. code-block:: text

   tsb_top, shift, typical corner at 1.2 V
   activity   shift cycles 10307 to 10386, 257.675 us to 259.675 us, 80 cycles of 25 ns, from the full-toggle
              shift run, 98.4 % of 82170 pins from the dump
   power      296.30 mW (cells 48.51 mW, link groups 247.79 mW)
   fed at     core-ring taps of tsb_top.sources.toml: VDD 6 (3 north, 3 south), VSS 6 (3 north, 3 south)
   drop       VDD   0.530 %    6.36 mV  at rebuffer6820 (2867.1, 1410.4)
   drop       VSS   0.493 %    5.92 mV  at FILLER_225_5907 (2865.8, 884.5)

.. code-block:: text

   u_group0, shift, typical corner at 1.2 V
   power      61.95 mW (cells 61.95 mW, link groups 0.00 mW)
   fed at     the points where the top's grid joins the supply pins: VDD 1045, VSS 1008
   drop       VDD   0.040 %    0.49 mV  at g_link\[2\].u_sram.read_data\[2\]$_DFF_P_ (1461.5, 416.3)
   drop       VSS   0.035 %    0.42 mV  at FILLER_107_2985 (1438.1, 412.0)

   copy        power mW   VDD %  VDD mV   VSS %  VSS mV
   u_group0       61.95   0.040    0.49   0.035    0.42
   u_group1       61.95   0.040    0.49   0.035    0.42
   u_group2       61.95   0.040    0.49   0.035    0.42
   u_group3       61.95   0.040    0.49   0.035    0.41

Drop maps of the top
--------------------

Both maps show VDD at Metal1, in 40 um tiles.
The four groups (west) and the four lane SRAMs (east) are black, since the top sees them as blocks that draw
their current at their pins.
The drop is lowest next to the six taps and highest where the top's cells sit farthest from them: along the east
side of the stack at mid-height, and in the functional peak also in the 60 um band west of the stack, where the
link pins' buffers and antenna diodes sit.

.. figure:: ir_tsb_top_func.png

   ``tsb_top``, VDD, functional peak (0 to 4.64 mV)

.. figure:: ir_tsb_top_shift.png

   ``tsb_top``, VDD, full-toggle shift (0 to 6.36 mV)

Not covered
-----------

The reports are static and take no account of decoupling, switching noise or current density.
The functional activity comes from a run without cell delays, so glitch power is left out.
