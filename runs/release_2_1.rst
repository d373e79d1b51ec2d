Release 2.1
===========

Release 2.1 is commit 4a4a6b6.
It adds timed gate-level runs of release 2.0's final netlists, with SDF of the slow and the fast corner, and SDF views in the hand-off (specification, *Release 2.1*).
No layout changed: the final DEFs keep release 2.0's checksums.
This record holds the release run from a clean checkout, the timed runs and their twins, what they found, and what was not run.

The SDF carries no on-chip variation.
The timed runs therefore prove function with the layout's own delays and every Liberty check, while the margins remain those of static timing.

Release run
-----------

Commit 4a4a6b6 was cloned into a fresh folder with an empty build folder and run with eight layout threads on a 15-core host, from 01:08 to 03:21 UTC on 2026-12-26: ``make signoff``, then ``make handoff``, and ``signoff run --release`` on each of the four configurations, started once ``make signoff``'s own four sign-offs had passed and run one at a time beside its later steps.

All four configurations gave SIGNOFF PASS with the release bars.
``make signoff`` passed 20 of its 21 steps; the own checks failed on the spare check alone, on the misses listed in ``tb/pending`` (the top's farthest cell 416 µm from an island, the partition's link clock gates 88 to 618 µm from their islands), as in release 2.0.
Every timed run passed at both corners and every twin failed for its reason.
Release 2.1 is therefore not signed off against every target, although every configuration gives SIGNOFF PASS and every timed run passes.

==================================  ===========  =======  =======================================================
Step                                Wall time    Result   What it gave
==================================  ===========  =======  =======================================================
``make signoff``                    123 min      fail     20 steps passed, 1 failed (own checks: ``spares``);
                                                          SIGNOFF PASS on ``link_group_140`` and ``link_group``
                                                          (30 checks each), ``tsb_top_140`` and ``tsb_top`` (31);
                                                          the SDF and its checks (3 minutes) and the timed runs
                                                          and twins (17 minutes) passed
``make handoff``                    9 min        pass     every view of release 2.0 and the six SDF files; all
                                                          729 top pins and 336 partition pins equal to release
                                                          1.2's; the simulation SDF equal to the timed runs'
``signoff run --release``           5 min        pass     SIGNOFF PASS ``link_group_140``, 30 checks
``signoff run --release``           9 min        pass     SIGNOFF PASS ``tsb_top_140``, 31 checks
``signoff run --release``           5 min        pass     SIGNOFF PASS ``link_group``, 30 checks
``signoff run --release``           9 min        pass     SIGNOFF PASS ``tsb_top``, 31 checks
==================================  ===========  =======  =======================================================

The final DEF of each level has release 2.0's checksum (``link_group.def`` 1c00f849, ``tsb_top.def`` e69e0ec2), and the own checks, path classes and gate-level runs gave release 2.0's figures.
``make signoff``'s steps beside the new ones took about as long as in release 2.0's run (the four sign-offs 23, 23, 9 and 9 minutes, the strict antenna check 16 minutes); its summary lists every timed run and twin with its wall time.

Timed runs
----------

Every run below reads the final netlists of release 2.0 with the SDF of its corner (``make timed-sdf``), the slow runs taking the maximum values and the fast runs the minimum, with every timing check on and every notifier acting.
Cycles are shift cycles of 25 ns for shift and capture, ``clk`` edges from ``bist_start`` to ``bist_done`` for BIST, and ``clk`` cycles for the functional run.
Checks are counted inside the start window and after it; a run passes with none after it.
Wall times are those of the release run, with the two corners side by side at four threads each; a capture run's includes its zero-delay reference, and the capture twin's its measuring run.

================================  ==========  ======  =====  ======================  ===========  =======  =========
Run                               Level       Corner  Grade  Cycles                  Checks       Result   Wall time
================================  ==========  ======  =====  ======================  ===========  =======  =========
scan shift                        link_group  slow    both   1,448                   0 / 0        pass     10 s              
scan shift                        link_group  fast    both   1,448                   0 / 0        pass     10 s              
scan shift                        tsb_top     slow    both   6,990                   0 / 0        pass     248 s           
scan shift                        tsb_top     fast    both   6,990                   0 / 0        pass     230 s           
capture, 4 patterns               link_group  slow    140    3,620                   0 / 0        pass     20 s             
capture, 4 patterns               link_group  fast    140    3,620                   0 / 0        pass     19 s             
capture, 1 random fill            tsb_top     slow    140    6,990                   0 / 0        pass     221 s          
capture, 1 random fill            tsb_top     fast    140    6,990                   0 / 0        pass     207 s          
capture, 1 random fill            link_group  fast    120    1,448                   0 / 0        pass     9 s             
BIST, 20 macros                   tsb_top     slow    140    5,130                   358 / 0      pass     12 s        
BIST, 20 macros                   tsb_top     fast    140    5,130                   0 / 0        pass     10 s        
BIST, 20 macros                   tsb_top     fast    120    5,130                   0 / 0        pass     10 s       
BIST, stuck cell in link 9        tsb_top     slow    140    5,130                   358 / 0      pass     13 s         
functional against the RTL        tsb_top     slow    140    1,900                   371 / 0      pass     10 s        
functional against the RTL        tsb_top     fast    140    1,900                   0 / 0        pass     7 s         
================================  ==========  ======  =====  ======================  ===========  =======  =========

The checks inside the window fire at the first rising edge of ``clk`` (5.1 to 6.7 ns at slow), while the constant inputs and the ``scan_en`` tree settle from X; in the shift and capture runs every clock stays low during reset, and none fire.
Each run's log shows one flop's clock-to-Q against its SDF value and one SRAM pin's negative limits as applied, for example at the partition's slow capture::

    annotated arc: ...g_link[0].u_sram.read_data[0]$_DFF_P_ rise 0.3460 ns after the clock pin, SDF ... 0.3463 ns
    annotated arc: ...g_link[0].u_sram.read_data[0]$_DFF_P_ fall 0.3190 ns after the clock pin, SDF ... 0.3193 ns
    negative limit: ...g_link[0].u_sram.u_macro A_DIN[0] against A_CLK, SDF setup -0.8726 and hold 0.9885 ns rising,
        -0.8208 and 0.9259 ns falling
    negative limit: read as A_CLK delayed 0.9410 ns, A_DIN[0] 0.0160 ns rising and 0.0160 ns falling
    negative limit: a rising change is taken 0.9250 ns after the clock edge, inside the window 0.8726 to 0.9885 ns
    negative limit: a falling change is taken 0.9250 ns after the clock edge, inside the window 0.8208 to 0.9259 ns
    dout check ...g_link[0].u_sram.u_macro: 10345 changes, 6.4680 to 6.5980 ns after the clock, Liberty 6.4455 to
        6.8640 ns

The SDF and its checks, from ``make timed-sdf timed-sdf-check timed-sdf-bad``: ten files (each level at each corner, the top's own for the hand-off, and the BIST-path copies that the runs read); no entry written as 0 in any of them; every Liberty arc and check of every instance found (1,002,307 on the top's 121,811 instances, with 8,116 tie cells and 31,561 unloaded outputs listed apart); the annotation twin names the one SRAM taken out, and the annulled-arc twin fails with 37,780 entries at 0, the shift delay cell's among them.
The hand-off's partition and hierarchical top SDF equal the files the runs read, but for the generator's comment line.

Twins
-----

==================================  =========================================================  ===========================  =========
Twin                                Fault                                                      Failed on, as it must        Wall time
==================================  =========================================================  ===========================  =========
``timed-scan-race-bad``             6.673 ns more on the wire to the capture flop's clock of   bench: channel 1 one shift   229 s  
                                    the hop from group 0 to group 1 in channel 1 (fast): the   early, the others pass;    
                                    edge moves from 13.075 to 19.748 ns, past the data at      no check
                                    18.70 to 18.75 ns
``timed-scan-hold-bad``             5.738 ns more on the same wire: the edge at 18.813 ns,     checks: 1,494 at that flop   236 s  
                                    the falling data change inside its window (18.679 to       alone; bench: 886 of 3,495
                                    18.727 ns)                                                 bits X on channel 1 alone
``timed-bist-read-bad``             lane 0's upper macro's ``DOUT`` 1.5 ns later (slow)        checks: 66 setup checks at   14 s      
                                                                                               22 of its read flops alone;
                                                                                               DOUT check; ``bist_fail``
                                                                                               ``20000`` alone
``timed-capture-group-bad``         capture 5.860 ns after launch at slow, chosen from a       checks: 23 at the two read   19 s     
                                    measuring run so that 22 of 37 changing read bits land in  macros' flops alone; 33
                                    their setup windows                                        bits differ there alone
``timed-capture-map-bad``           two read-data positions exchanged in the capture bench's   bench: the load check names  15 s     
                                    flop map                                                   those two flops
``timed-func-bad``                  bit 17 of lane 1's 100th word changed in the RTL trace     bench: cycle 1267 alone      8 s       
``timed-judge-bad``                 a check added at the end of the start window, and one      checks; passes 1 ps earlier  0 s
                                    picosecond before it
``timed-sdf-bad``                   one SRAM's entry removed; the functional mode's case       the count names that SRAM;   26 s each
                                    analysis with the writer's defaults                        the zero-delay check names
                                                                                               the shift delay cell
==================================  =========================================================  ===========================  =========

What the runs found
-------------------

SRAM read data.
With the SDF as the timer writes it, the kit model's own 1.0 ns path from each BIST clock to ``DOUT`` stays in force, because the Liberty has no such arc and the wrapper ties the BIST clocks to the functional clock.
The top's shift at slow then fired 22,348 setup checks at the read flops of lane 0's lower SRAM, 0.3 ns inside their setup every cycle, and the notifiers left channel 0 broken (review finding J1).
With each macro's BIST clock paths given its functional clock's values both corners pass, and every read moves 6.468 to 6.608 ns after its clock at slow, inside the Liberty's 6.4455 to 6.864 ns.

A module bound into the SRAM model saw ``DOUT`` 0.95 ns after the clock, at the model's delayed clock, where the pin itself moves 6.47 ns after it: the simulator hands a bound module a cell's outputs before their path delays.
The same trap showed a flop's clock-to-Q as 0.000 ns.
The probes therefore read every pin by hierarchical name from a module of their own.

Arcs written as 0.
Without the writer's option to work out unused arcs, 12,904 IOPATH rows of the partition came out at 0.000 (reset to Q and arcs from constants), which would have removed the reset's clear delay from every run (review finding J2).

Negative limits at slow.
A one-macro bench found that the SRAM model's single delayed net a pin cannot serve the rising and the falling windows of the address pins at slow, which do not meet (``A_ADDR[0]``: 0.660 to 0.772 ns rising, 0.540 to 0.644 ns falling).
The simulator then sets those pins' negative setups to zero and keeps their holds, checking them from the clock edge on, which is stricter than the Liberty; every other pin fired at its SDF limit to the picosecond.
The address flops launch about 1.3 ns after the macros' clocks, so no run was affected.

The reset's assertion.
The BIST bench first asserted ``rst_n`` after BIST at the clk pin's falling edge, 3.571 ns after the rising edge, inside the reset's budget.
At slow the reset reached the enables of link gates 0 and 1 and link 1's configuration gate of group 1 through the synchronizer's clear, 110 ps before their clock edge and up to 43 ps inside their setup; the static timer, given the same netlists and parasitics, agrees with the simulation within 6 ps along that chain, and leaves the path out of timing because it ignores reset-to-Q arcs.
Asserted 3.8 ns after the edge, it misses the gates but reaches the D pins of two ``silence_prescaler`` flops, which it clears at the same moment, up to 107 ps inside their setup; the Liberty's D checks are not conditioned on the reset.
``rst_n`` may assert at any time (*Analcime-TSB integration*, Reset), so no constraint or layout change can time this.
It stays open (``tb/pending``, ``make timed-bist-reset-phase``); a fix needs the gates' reset terms, and the logic that reads the reset as data, taken from registers on ``clk``, which is an RTL change with new layouts.
The BIST runs end once their results clear, with no second reset.

Input timing.
With every input changed 1.0 ns after the clk pin's edge, the functional run at slow differed from the RTL from cycle 10 with 17,870 setup checks: the input budgets count from the registers' mean clock arrival, 3.06 ns after the pin at slow, so inputs at 1.0 ns reach the registers before that edge does.
The benches change inputs 3.8 ns after the edge, inside every budget at both corners (1.31 ns is the mean arrival at fast).

Capture.
Same-address pairs in the launch cycle are far more common than one in 2,000 a macro, because the macros share their level's BIST address and random fills often switch them to their BIST ports: all four partition macros collide at launch under the all-ones pattern, and the four lane macros in the top's fill; their 128 read bits are left out (review finding J9).
At slow link 1's write clock is 1 ps ahead of its read clock inside the model in every group, so a pair there reads the new word.
In zero-delay runs of seeds 1 to 24, seeds 1 to 4 read no known word at the launch edge, so the partition's fills are seeds 5 and 12, which time three reads over the four patterns; the top's fill times four.
The ``scan_en`` tree takes up to 4.76 ns at the top at slow and 1.81 ns in the partition, inside the 10 ns that the benches leave before the launch pulse.

Hold window.
The hop's scan-input windows at fast are 34 ps (rising) and 49 ps (falling) wide and do not meet, so the hold twin catches the falling change alone; the rising change lands after its window and the flop keeps its previous bit.

What was not run
----------------

* Runs with the tester clocks moved by a tolerance, and a pattern with a marker beside PRBS-31 (review finding K8).
* A twin with the read word a whole cycle late (review finding K1).
* A link-silence timeout, a held hit and a configuration write in traffic in the functional run (review finding K4); static timing and the zero-delay benches cover those paths.
* A compare floor for each flop and a cross-check of a zero-delay capture against the RTL (review finding K3).
* The top's own SDF with the partition's, annotated a level at a time; the hand-off gives it for such flows, and only the hierarchical file was simulated (review finding K6).
* Any corner but slow and fast, and any OCV.
