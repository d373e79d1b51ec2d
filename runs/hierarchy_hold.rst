Hold across the hierarchy
=========================

Sign-off times the top with the four groups as hard macros, each read from its timing view, while the project's
flat timing check links the groups' routed netlists into the top.
On the signed-off pass 3 the two disagreed.
Flat timing gave +0.006 ns of hold on ``bist_fail_q[16]`` to ``bist_fail[16]`` at the fast corner, where sign-off
read that output above +0.08 ns, and sign-off's worst hold was +0.037 ns on ``dl_data[10]`` into the downlink
decoder.
We took the difference apart by kind of path and found four causes, one in the parasitics and three in the design.

Parasitics
----------

Flat timing read the flow's SPEF of each level at both corners.
Sign-off extracts each layout afresh with the kit's rules and the technology LEF's via resistances (20 ohm a cut
below TopMetal1), and times the slow corner with 1.12 times the capacitance and the fast corner with 0.88 times.
The flow's files come from an extraction that keeps the platform's via values, which leave the vias almost no
resistance: their wires carry 29% (top) and 24% (group) of the resistance that sign-off finds, and 21% on the group's
clock nets.
Capacitance agrees within 2 to 5%.
Extracting the DEF with the kit's LEFs and scaling the capacitance per corner reproduces sign-off's worst hold
within 4 ps (+0.041 against +0.037 ns on ``dl_data[10]``), and on the other ports it reads within 3 ps of sign-off's
own parasitic files timed the same way (+0.097 against +0.094 ns on ``link_data[129]``).
All figures below are on parasitics made that way.

Worst hold at the fast corner in ``func`` on pass 3 (ns):

==============================  ==================  ======================  ======
Path                            Abstract, old view  Abstract, new view      Flat
==============================  ==================  ======================  ======
link input to group register    +0.097              +0.042                  +0.088
top register to group register  +0.252              +0.204                  +0.203
group register to top register  +0.326              +0.348                  +0.345
group register to output        +0.333              +0.376                  +0.321
downlink input to top register  +0.041              +0.041                  +0.089
top register to output          +0.083              +0.083                  -0.032
==============================  ==================  ======================  ======

With the flow's own SPEFs the flat figures had been +0.107 (links), +0.095 (downlink) and +0.006 ns (outputs).

Causes
------

Views.
``views.tcl`` wrote every corner's view from the group's flow SPEF, so the views' clock tree paths were short:
0.41 to 0.77 ns at fast against 0.44 to 0.82 ns with the corner's parasitics, and 0.90 to 1.74 against 1.00 to
1.88 ns at slow.
The top's tree allows for that latency, so flat the groups' registers were clocked 46 to 75 ps after the top's at
fast and 45 to 131 ps after at slow.
The abstract did not see it and read the link inputs 55 ps better than they were (the new-view column against
the old).

Port reference.
Port budgets count from the mean clock arrival of the registers.
On the abstract that mean covers the top's 4,727 registers; flat it also covers the 22,768 in the groups, so the
reference became a group register, 50 ps later than the top's mean.
That register's clock shares only the ``clk`` pin with the top's registers, so the common-path credit of 0.05 to
0.06 ns that an output gets against a top register is lost as well.
Inputs read better flat and outputs worse, by 0.048 and 0.115 ns on pass 3.

Repair margin.
The flow repairs hold at global routing to ``HOLD_SLACK_MARGIN`` = 0.1 ns, on estimated wires with the platform's
via values.
On the extracted layout the downlink inputs kept +0.059 ns (flow's SPEF) and +0.041 ns (sign-off's parasitics), and
the BIST outputs +0.083 ns, so the ports had less than the flow had aimed for, and the outputs lost their margin flat.

Fixes
-----

* ``views.tcl`` reads the group's DEF with the kit's LEFs, extracts it and scales the capacitance for the view's
  corner (1.12, 1 and 0.88), one corner a session as before, and leaves each corner's SPEF beside its view.
* The top's flow takes its layer parasitics from ``layer_rc.tcl``: the platform's wire values, with every cut layer
  set to the LEF's resistance, so that estimates, repair and the final extraction see the kit's vias.
* ``tsb_top-final`` writes each corner's parasitics of the top as sign-off extracts them (``corner_parasitics.tcl``);
  ``tsb_top-timing`` and the shift-edge check read them, and the report reads them before the constraints.
* The flat check reads the top's corner files and the group's from its views folder. It also reports the clock
  balance between the levels and the worst hold of each kind of path above.
* The flow's constraints give the ports registered at the top 0.1 ns of hold margin beyond their budgets
  (``port_hold_margin``; 0 in the mode constraints that sign-off reads). Raising ``HOLD_SLACK_MARGIN`` to 0.15 ns
  instead left the outputs at +0.034 ns flat and added 2,850 hold buffers (5.8% of cell area against 1.3%).
* After the floorplan changes of the global-route work the flat check found ``rst_n`` reaching registers of
  ``u_group0`` 0.147 ns beyond its one-period bound at slow, while the top's own report read +0.40 ns: a group's view
  folds its own clock latency into the recovery arc at ``rst_n``, which ``-ignore_clock_latency`` should not credit.
  The placer had moved the reset bypass mux 1.4 mm west of the pin, into the south of the strip. The floorplan now
  puts it beside the clock muxes at the pin, and the path has +1.72 ns flat (+1.82 ns on pass 3).

Results
-------

Worst hold at the fast corner in ``func`` on the final layout (ns):

==============================  ========  ======  ==========
Path                            Abstract  Flat    Difference
==============================  ========  ======  ==========
link input to group register    +0.080    +0.075  -0.005
top register to group register  +0.239    +0.238  -0.001
group register to top register  +0.283    +0.281  -0.002
group register to output        +0.349    +0.350  +0.001
downlink input to top register  +0.102    +0.098  -0.004
top register to output          +0.189    +0.140  -0.049
==============================  ========  ======  ==========

Flat, the groups' registers now arrive within 29 ps of the top's mean at fast (-0.029 to +0.029 ns) and 25 to
113 ps before it at slow.
The output difference that remains is the lost common-path credit, which no balance removes.

Timing of every mode on the top's own report, each corner on its own parasitics (ns):

================  ==============  ==============  ==============  ==============
Mode and corner   setup, pass 3   setup, after    hold, pass 3    hold, after
================  ==============  ==============  ==============  ==============
``func`` slow     +1.373          +0.698          +0.203          +0.218
``shift`` slow    +0.959          +0.635          +0.221          +0.218
``capture`` slow  +1.526          +1.294          +0.203          +0.218
``bist`` slow     +1.373          +0.698          +0.203          +0.218
``func`` fast     +2.946          +2.919          +0.041          +0.080
``shift`` fast    +2.940          +2.893          +0.057          +0.091
``capture`` fast  +2.946          +2.919          +0.041          +0.080
``bist`` fast     +2.946          +2.919          +0.041          +0.080
================  ==============  ==============  ==============  ==============

The flat check over the four modes at both corners: pass 3 on the corner parasitics fails (hold -0.032 ns, on every
at-speed mode at fast); the final layout passes with setup +0.635 ns (``shift``, slow), hold +0.075 ns (``link_data``
into ``u_group2``, fast) and +0.075 ns on every path that meets a port.
Hold buffers are 1.34% of the top's cell area (0.89% on pass 3).

What was run and what was not
-----------------------------

The final layout went through the top's flow to the final database, timing of every mode at both corners, the own
checks (flat timing, hold buffers, utilization, chain lengths, shift edges; all pass) and a picture.
The group views it used were written by the new ``views.tcl`` from the signed-off partition; the partition itself was
not rerun, and its own flow still extracts with the platform's via values (its sign-off passed on sign-off's own
parasitics).
The whole sign-off, equivalence and the gate-level benches were not run on this layout.
The lower setup at slow is the reset path from the synchronizer into the groups' clock gates and the ``shift``
crossing into ``size_valid_q``, both with more than 0.6 ns left.
