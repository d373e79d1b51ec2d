IR reports at hand-off
======================

``make handoff`` builds the hand-off views of ``link_group`` and ``tsb_top`` from their signed-off layouts into
``build/handoff``, and the IR reports come with them.
The figures here are those of the closure run (commit 821a34c).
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
tsb_top     func      198.29      0.365% 4.38 mV  0.340% 4.08 mV  VDD at (49.2, 873.2), west of u_group2
tsb_top     shift     298.65      0.544% 6.53 mV  0.501% 6.01 mV  VDD at (2867.5, 1326.8), east of u_group2
link_group  func      40.2-44.9   0.056% 0.67 mV  0.035% 0.42 mV  VDD at (1425.6, 166.3) in u_group0
link_group  shift     62.69       0.039% 0.47 mV  0.038% 0.45 mV  VDD at (1399.2, 415.8) in u_group0
==========  ========  ==========  ==============  ==============  ==========================================

Both levels stay well inside their share of 0.8% at the simulated power.
The drops of the two levels add, so the worst rail at the block's ports is VDD in shift with 0.58%, against 1.6% at
the simulated power (2% at 1.25 times it).
The top's power includes the four copies (174.78 mW in the functional peak and 250.76 mW in shift).
In the functional peak ``u_group0`` draws 40.22 mW and the other three copies 44.85 to 44.86 mW.
The project's own shift check gives 299.80 mW and 0.546% on the flow's parasitics, so the hand-off parasitics move
the top's shift figures by less than 0.5%.

The group feed is dense, which keeps the partition's drop small.
The figure relies on the top's grid being at the top's own voltage at every joint, which holds only because the
top's drop is reported and judged separately.

Report excerpts
---------------

.. code-block:: text

   tsb_top, func, typical corner at 1.2 V
   activity   3546 ns to 23906 ns, the window of full load that the run prints, 98.4 % of 82090 pins from the dump
   power      198.29 mW (cells 23.50 mW, link groups 174.78 mW)
   fed at     core-ring taps of tsb_top.sources.toml: VDD 6 (3 north, 3 south), VSS 6 (3 north, 3 south)
   drop       VDD   0.365 %    4.38 mV  at group_diode_u_group2_link_data_49_ (49.2, 873.2)
   drop       VSS   0.340 %    4.08 mV  at group_diode_u_group1_link_data_55_ (50.6, 1580.0)

.. code-block:: text

   tsb_top, shift, typical corner at 1.2 V
   activity   shift cycles 10307 to 10386, 257.675 us to 259.675 us, 80 cycles of 25 ns, from the full-toggle
              shift run, 98.4 % of 82090 pins from the dump
   power      298.65 mW (cells 47.89 mW, link groups 250.76 mW)
   fed at     core-ring taps of tsb_top.sources.toml: VDD 6 (3 north, 3 south), VSS 6 (3 north, 3 south)
   drop       VDD   0.544 %    6.53 mV  at FILLER_342_5910 (2867.5, 1326.8)
   drop       VSS   0.501 %    6.01 mV  at group_diode_u_group1_cfg_data_5_ (2866.3, 1572.5)

.. code-block:: text

   u_group0, shift, typical corner at 1.2 V
   power      62.69 mW (cells 62.69 mW, link groups 0.00 mW)
   fed at     the points where the top's grid joins the supply pins: VDD 1045, VSS 1008
   drop       VDD   0.039 %    0.47 mV  at FILLER_109_2901 (1399.2, 415.8)
   drop       VSS   0.038 %    0.45 mV  at rebuffer11659 (1286.8, 411.8)

   copy        power mW   VDD %  VDD mV   VSS %  VSS mV
   u_group0       62.69   0.039    0.47   0.038    0.45
   u_group1       62.69   0.039    0.47   0.037    0.45
   u_group2       62.69   0.039    0.47   0.037    0.45
   u_group3       62.69   0.039    0.47   0.037    0.45

Drop maps of the top
--------------------

Both maps show VDD at Metal1, in 40 um tiles.
The four groups (west) and the four lane SRAMs (east) are black, since the top sees them as blocks that draw
their current at their pins.
The drop is lowest next to the six taps and highest where the top's cells sit farthest from them: along the east
side of the stack at mid-height, and in the functional peak also in the 60 um band west of the stack, where the
link pins' buffers and antenna diodes sit.

.. figure:: ir_tsb_top_func.png

   ``tsb_top``, VDD, functional peak (0 to 4.38 mV)

.. figure:: ir_tsb_top_shift.png

   ``tsb_top``, VDD, full-toggle shift (0 to 6.53 mV)

Not covered
-----------

The reports are static and take no account of decoupling, switching noise or current density.
The functional activity comes from a run without cell delays, so glitch power is left out.
