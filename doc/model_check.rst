Analcime-TSB protocol models
============================

The bucket protocol decides which epoch a hit belongs to, when its bucket may take it, when the epoch closes and when its bucket is free again.
Its rules are spread over the resynchronizers, the bucket writers, the compactors, the watermark tracker and the framer, and each of them acts on information that is a few cycles old.
We checked those rules in two Murphi models before relying on the RTL.
The message model has the units exchange marker, hit, progress, start, close, segment and credit messages, and the pipeline model follows one link's bucket writer cycle by cycle with its fill-pointer table and holding FIFO.
Both are in ``model/murphi/`` and are run by ``model/murphi/run.sh``, which translates each model to C with rumur, compiles it with ``cc -O2 -mcx16`` and runs the verifier with four threads.
A run that finds an error, leaves a cover unreached or takes more than five minutes fails the script.

The rules and formats themselves are those of *Analcime-TSB interface*.
This document gives the size at which each model runs, what it checks and leaves out, what it found, and the rules that the specification should state as a result.

Scaling
-------

Explicit-state checking is only feasible far below the design's sizes, so both models keep the relations between the epoch rules and shrink the numbers.
The design's eight buckets hold six open epochs (L-2 to L+3) and leave room for closed epochs that wait to drain.
In the models four buckets hold three open epochs (L-1 to L+1), an epoch closes once the progress is past e+1, and at most four closed epochs wait to drain.
As in the design, the earliest epoch that a link accepts is one after the latest epoch that may close, and the window's top epoch shares its bucket with an epoch that may already be closed but not yet drained.

=============================  ==================  ===================  ==================
Item                           Design              Message model        Pipeline model
=============================  ==================  ===================  ==================
buckets per link               8                   4                    4
hit window around E            E-2 to E+3          E-1 to E+1           E-1 to E+1
close e once progress after    e+2                 e+1                  e+1
close e once drained           e-8                 e-4                  e-4
first epoch after reset        P-2                 P-1                  (not modelled)
hits per bucket                64                  1                    2
holding FIFO                   ``HOLD_DEPTH``      2                    2
epoch counter                  16 bits             32 values            32 values
groups, links                  4 of 4 links        2 of 1 link          1 link
lane credit                    255 words           1 microslice         (not modelled)
=============================  ==================  ===================  ==================

A bucket of one hit still overflows at the second hit, so the message model keeps the overflow drop.
Epochs wrap at 32 and compare within 16, which exercises the modular compare and the restart at any epoch on the circle.
Since only differences between epochs matter once every group has taken the start message, both models move all epochs of a state by a multiple of four after each step, which folds the rotations of a state onto four.

Message model
-------------

``bucket_protocol.m`` has two groups of one link each, the tracker, the framer and two lanes.
Link 0 in group 0 is modelled in full: its front end sends markers (next, repeated, one lost, or a jump to any other epoch), configuration writes and hits with any tag.
Its resynchronizer locks on two markers in sequence, takes a hit into a one-entry stage towards the writer (the hit in flight), and its writer passes the hit through the holding FIFO or holds it.
As in the RTL, a locked link joins the minimum without a wait, once its E is after the closed-up-to epoch or at once before the start message, and it takes hits from the moment it locks.
A hit is late while group 0 has not taken the start message, or when its epoch is not after the group's closed-up-to epoch.
Late hits are dropped as they enter the stage, and again by the writer in the step that would write them into their bucket.
Group 1 is a summary group: link 1 only sends markers, so that group 1's progress moves the tracker, and the tracker sees that progress at once while group 1 takes each close as it is sent.
The compactors drain into the framer of the epoch's lane, which takes the groups' segments in order and sends the microslice when its lane holds a credit.

Steps that the logic takes in the cycle in which they are enabled run at once after every other step: joining the minimum, writing a held hit once its bucket is free, the tracker's start and closes, the drains and the lane's send.
Three steps are separate and may be delayed, because their latency opens the races: a hit in flight to the writer, a close or start message on its way to group 0, and the tracker's view of group 0's progress.
An epoch lasts 128 cycles while each of these latencies is a few cycles, so a front end sends its next marker only after its hit in flight is written, the tracker has seen its group's progress (while the link is in it) and group 0 has taken every message.

The environment is bounded to keep the state space small: at most two hits and one disturbance (a configuration write or a marker jump) in a run, front ends at most 4 epochs ahead of and 2 behind the tracker's last close (``LEAD``, ``LAG``, with one epoch more for the marker that locks a link again), and lane credits from the serializer at any time.
After reset the two front ends start anywhere on the circle of epochs, up to two epochs apart.
The bound behind the tracker stands for the specification's rule that enabled links stay within 2^15 epochs of the tracker, and is an assumption of the model.

.. list-table:: Checks of the message model
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Meaning
   * - hit written after its epoch was closed in its group
     - no close overtakes a hit (data)
   * - close overtakes a hit in flight, close overtakes a held hit
     - when a close of e reaches group 0, no hit of e or earlier is held or on its way to the writer in a settled link, one whose progress the tracker has seen since it joined and whose group has taken every close sent before
   * - bucket written with two epochs
     - ownership: a bucket holds hits of one epoch until it is freed
   * - hit written into a bucket whose size was reported, drained bucket was not in its size report
     - the size report and the segment count the same hits
   * - microslice does not carry every written hit of its epoch exactly once
     - data: the hit count of each microslice equals the hits written with its epoch
   * - segment of an unexpected epoch
     - order: each lane frames epochs e, e+2, e+4 and takes the groups' segments in group order
   * - close arrives while its group still has four closed epochs to drain, close arrives at a group that expects another epoch
     - unexpected messages at a group
   * - every busy bucket waits to be drained, closed-up-to stays at most four ahead of drained-up-to
     - invariants of the bucket table and the compactor
   * - everything written can still be delivered
     - liveness, in the progress runs: from every reachable state a state with no held hit, no busy bucket and no open microslice can be reached while credits come

The liveness check costs far more than the safety checks, so ``run.sh`` runs it separately with the covers removed and three smaller or simpler environments: three hits held behind withheld credits with no disturbance, a relock with a single hit, and the full lead with two hits and lanes that always take words.

Pipeline model
--------------

``fill_pointer_pipeline.m`` is one link's bucket writer, one rule per clock cycle with every input chosen afresh.
Its state is the fill-pointer table (busy, epoch, count and overflow per bucket), the holding FIFO, the pass-through register after the resynchronizer, and the compactor's drain of one segment on port B.
The writer serves the FIFO's head, or else the pass-through register, and in the same cycle reads the pointer of the hit's bucket, writes the SRAM at the bucket and pointer and writes back the pointer plus one.
A hit whose bucket holds an earlier epoch goes into the FIFO, and while the FIFO holds a hit every new hit goes in behind it.
The compactor checks the bucket of its epoch when it starts a segment, reads one word a cycle, may spend further cycles on the other links' buckets or wait for credits, and then frees the bucket at the same edge as the writer's update.
The link's epoch, its hits (at most five in a run, any epoch in its window) and the closes come from the environment, which closes an epoch only when the message model's rule allows it.

Each SRAM address carries the epoch of the live hit in it, and each epoch a count of the hits written.
The model checks that no two live hits share an address, that a write never meets a port-B read of the same address, that every fill pointer equals the hits written to its bucket, that the compactor reads only words of its own epoch and that the bucket does not change while it is drained, and that no hit is written into an epoch that has been closed or drained.

Runs
----

All runs used four threads.
The figures below are from one run of ``BUILD=build/model-check-new THREADS=4 model/murphi/run.sh`` on the message model with the writer's late check and without the join wait, which passed in 8 minutes 28 seconds.

==============================  =============  ==========  ==================================================
Run                             States         Time        Covers reached, or property
==============================  =============  ==========  ==================================================
message model, safety           8,014,576      197 s       held hit, overflow, out of window, drop before
                                                           the start message, late drop, late drop by the
                                                           writer, later epoch in a bucket, drain passing a
                                                           later epoch, four epochs waiting to drain, relock
                                                           while closes go on, both lanes framing at once,
                                                           a microslice with hits
message model, held progress    1,191,264      143 s       liveness with three hits and withheld credits
message model, relock progress  899,480        97 s        liveness with a relock
message model, wide progress    175,252        18 s        liveness at the full lead with free lanes
pipeline model                  450,733        10 s        held hit, overflow, full FIFO, free in the cycle
                                                           of another claim, hits of different epochs back
                                                           to back, drain passing a later epoch, four
                                                           epochs waiting to drain
==============================  =============  ==========  ==================================================

Each rule that the models depend on is a constant (``RULE_...``) in the model.
``run.sh mutants`` clears each in turn and expects one of the runs to fail, which shows that the checks can fail and that each rule is needed.
It also clears both late checks together.
``RULE_JOIN_WAIT`` is already clear, as in the RTL, so it is not a mutant, and the start-rule mutant runs without the wait.
Clearing ``RULE_NO_HITS_BEFORE_START`` removes the start term from both late checks, which is the RTL's check before the start rule was added.

The figures below are from one run of ``BUILD=build/model-check-new THREADS=4 model/murphi/run.sh mutants``, which took 22 minutes 36 seconds.
It found an error for every rule except ``RULE_LATE_DROP``, and so the script ended with FAIL.
With several threads the state count at the first error changes from run to run.

================================================  ============================================  ====================================================
Rule cleared                                      Run that fails (states, time)                 First error
================================================  ============================================  ====================================================
``RULE_LATE_DROP``                                none (safety 8,467,284, 210 s)                no error found
``RULE_START_MESSAGE``                            safety (4,342, 0 s)                           close arrives at a group that expects another epoch
``RULE_DRAIN_BEFORE_CLOSE``                       safety (395,688, 6 s)                         close arrives while its group still has four closed epochs to drain
``RULE_HELD_IN_PROGRESS``                         held progress (742,086, 15 s)                 close overtakes a held hit
``RULE_NO_HITS_BEFORE_START``                     safety (108,552, 2 s)                         every busy bucket waits to be drained
``RULE_WRITER_LATE_CHECK``                        safety (49,137, 1 s)                          hit written after its epoch was closed in its group
``RULE_BUCKET_EPOCH_CHECK``                       safety (47,086, 1 s)                          drained bucket was not in its size report
``RULE_DROP_UNDER_LATER_EPOCH``                   wide progress (177,004, 18 s)                 everything written can still be delivered
``RULE_LATE_DROP``, ``RULE_WRITER_LATE_CHECK``    safety (9,370, 0 s)                           hit written after its epoch was closed in its group
``RULE_SINGLE_CYCLE_UPDATE``                      pipeline (385, 0 s)                           two hits share an address
``RULE_FREE_ONLY_WHAT_WAS_READ``                  pipeline (2,942, 0 s)                         two hits share an address
``RULE_WRITER_CHECKS_EPOCH``                      pipeline (9,620, 0 s)                         fill pointer equals the hits written to its bucket
================================================  ============================================  ====================================================

Without the check as a hit enters the stage, a late hit goes on and the writer drops it.
No property fails, and the safety run is marked as failed only because its cover of the entry drop is never reached, while the three progress runs pass (1,225,644, 942,176 and 185,388 states).
The model therefore does not show that the entry check is needed while the writer checks, and this mutant stays in the list as a miss.
With both checks cleared, the safety run fails at once.
Without the rule on held hits the safety run, which has only two hits, still passes, and the held progress run with three fails (finding 5).
Holding a hit under a later epoch breaks only the liveness property, which the wide progress run finds (finding 8).

What the models leave out
-------------------------

The models are small on purpose, and the following is not covered by them:

* more than one link in a group, and so the order of hits across links within a segment;
* hits on group 1, stale progress views of group 1, and close messages in flight to group 1;
* the sizes and flags in segment and microslice headers, the CRC, and the framer's pending size reports (the model keeps only a reported flag per bucket);
* the top's segment input buffers and the lane FIFOs (a compactor streams a segment only while its framer takes it, and a lane sends whole microslices);
* offsets (all zero; an offset write is a configuration write followed by a marker jump), enables, the downlink, drop counters and flags;
* more than two hits and one disturbance in a safety run, links more than 4 epochs ahead of the tracker, and the liveness property at that full size with withheld credits;
* resets after the first, and BIST;
* in the pipeline model, the resynchronizer, the progress and the tracker, which appear only as the environment's close rule.

Findings
--------

The models pass with the rules below.
Most of them are already in *Analcime-TSB interface*, and the mutant runs show that each is needed, except the entry check of item 2 while the writer's late check is in place.
Item 1 is now stated in the specification, and items 5 and 6 are not stated, or not stated exactly, there and should be added.

1. **Hits before the start message, and after a join.**
   The specification at first let a link join the minimum at once while its group had had no start message, and accepted its hits while it was locked.
   The model found a link that locks at E = 2 before its group has been sampled, while the tracker starts from the other group at F = 2.
   The link's hit of epoch 1 is accepted before the start message arrives, and whether it is written just before or just after the start, it lands in an epoch that the start message declares closed and drained.
   Its bucket is then never drained, and one turn of the buckets later it holds back every hit that maps to it.
   **Decision:** a group drops every hit (counted as late) until it has taken the start message.

   The same race exists after the start, when a link joins while a close of its epoch is on its way, and it could be met either by a wait after each join or by a late check at the writer.
   The specification chose the drop before the start message together with the writer's late check, and no wait after a join (*Analcime-TSB interface*, Epoch resynchronization).
   A hit is late while its group has not taken the start message, or when its epoch is not after the closed-up-to epoch.
   This is tested as the hit leaves the resynchronizer and again by the bucket writer, against the closed-up-to epoch that includes a close taking effect in that cycle.
   The model now follows the RTL, with ``RULE_NO_HITS_BEFORE_START`` and ``RULE_WRITER_LATE_CHECK`` set and ``RULE_JOIN_WAIT`` clear, and all five runs pass.

   The race itself is still reachable, and the writer's check is what makes it harmless.
   In one trace link 0 locks at E = 18 before the tracker has sampled group 0, and the tracker starts on group 1's progress with F = 18.
   Group 0 takes the start message, link 1 moves on to 20, and the tracker closes 18 on group 1's progress alone, since it has not yet seen group 0's.
   Link 0's hit of 18 is on time as it leaves the resynchronizer, but the close of 18 reaches group 0 while the hit is in flight, and the writer drops it and counts it as late.
   Without the writer's check the same steps write the hit after its epoch has closed (the ``RULE_WRITER_LATE_CHECK`` mutant).
   In another trace the tracker starts at 19 while link 0, joined before the start message, is at 18, and the writer drops link 0's hit of 19, which is E+1.
   The checks that no close overtakes a hit in flight or a held hit therefore apply only to a settled link, just as the assertion in the link pipeline applies only to a link that has been joined for 63 cycles.
   In a separate safety run with ``RULE_JOIN_WAIT`` set (5,973,812 states, 147 s) no property failed, and the covers of the drop before the start message and of the writer's drop were never reached.

   Two sentences of the specification are narrower than what the model shows.
   Under Epoch resynchronization, the dropped hit is described as one of the first epoch of a link that joins after the start, while in both traces the link joined before the start message and in the second the hit is of E+1.
   Under Closing, every hit of a closed epoch in a joined link is said to be written before the close reaches its group, which holds only once the tracker has seen the link's progress.

2. **Late drop** (S1).
   Without it, a link that joins at E = 17 while epoch 16 is already closed writes a hit of 16 after its close.
   The check is needed as the specification states it.

3. **Start message** (S2).
   Without it, a group keeps the closed-up-to epoch of reset, and the first close, of F, reaches a group whose closed-up-to epoch is still 0.
   The start message is needed.
   With F = P-2 the tracker's first close needs a new marker past P, an epoch after the start, so the groups' drained-up-to epochs are never read before they hold F-1, and the tracker needs no mask for them.

4. **Drained e-8 before closing e** (R5).
   Without it, with the lanes out of credit, closes run on until a group receives a close while four closed epochs still wait to drain, the scaled form of a ninth.

5. **Progress over every held hit** (R4).
   A held hit at the head of the FIFO is always written before its epoch can close, because its bucket is freed by the drain that the close of its epoch needs first.
   The hit that needs the rule is one queued behind it: with drains stopped, a hit of 26 waits for its bucket (which holds 22), a hit of 24 queues behind it, and the close of 24 would overtake it.
   So progress must take the earliest epoch among all held hits, not the epoch of the first one, and the specification's "oldest epoch in its holding FIFO" should say so.

6. **Bucket epoch check** at size report and drain.
   A bucket whose epoch had no hits may already hold hits of the epoch four (in the design eight) later.
   Without the check, the drain of 17 takes the bucket that holds 21 and reports a hit that was never in its size report.
   The specification's "the number of hits in the buckets of e" should read "in the buckets of its four links that are busy with e".

7. **Unlock drops the hit in flight.**
   The model drops a link's hit between the resynchronizer and the holding FIFO together with its held hits when the link unlocks, since it has then left the minimum.
   The writer's late check would catch such a hit too, so this is a simplification rather than a fix.

8. **A bucket busy with a later epoch** drops the hit, as the specification states.
   If the hit is held instead, the link's progress stays below that later epoch and nothing closes again (the wide progress run).

9. **Fill-pointer pipeline.**
   The one-cycle read, increment and write-back is needed: with the table read one cycle before its write-back and no bypass, two back-to-back hits of one bucket get the same address.
   The compactor must free only a bucket that it found busy with its epoch when it began the segment, and must keep that result until the free.
   A link whose bucket was free at that point may claim it for the epoch four (eight) later during the segment, and a free at the end that clears the bucket anyway loses that hit's pointer, so the next hit is written over it.
   A free and a claim of another bucket at the same edge, and hits of different epochs back to back, need no stall or bypass.

Directed tests
--------------

Each counterexample is turned into a testbench case at the design's sizes.

T1, start before a group has been sampled.
   After reset lock the links of groups 1 to 3 at local epoch 1001, then lock group 0's links at 1000 and send hits tagged 998 on them in the next few cycles.
   Expect the tracker to start at 999, those hits to be dropped and counted as late, and every later microslice to be complete.
   Repeat at local epoch 40000 and just below the wrap at 65535.

T2, rejoin while a close is on its way.
   In traffic with every link at E, write link 5's configuration register and relock it at E, and send hits tagged E-2 and E on link 5 in its first 20 cycles after rejoining, while the tracker closes E-3.
   Expect every such hit either in its microslice or counted as dropped, and no size report that differs from its segment.

T3, relock into a closed epoch (S1).
   With the other links at E = 103 and epoch 100 closed, relock link 5 at 102 and send hits tagged 100 and 101.
   Expect the hit of 100 to be dropped and counted and the hit of 101 in microslice 101.

T4, restart at a large epoch (S2).
   Start every link at local epoch 20000 and expect the first microslice to be 19998, with hits sent at 20000 in microslice 20000.

T5, close during a credit stall (R5).
   Withhold both lanes' credits for more than eight epochs while the links go on, then release them, and check every microslice against the reference model and that no group receives a close more than eight epochs ahead of its drained-up-to epoch.

T6, hit queued behind a held hit (R4).
   Withhold credits until the compactors stop, so that link k's bucket of E-5 is still busy, then send link k a hit tagged E+3 (held) and one tagged E-1 (queued behind it), and move link k on to E+2.
   Expect epoch E-1 not to close before both hits are written, and microslice E-1 to contain its hit.

T7, empty epoch whose bucket is reused (bucket epoch check).
   Send link k no hit in epochs e-8 and e, stop the drains before e-8, move link k to e+5 and send it a hit tagged e+8.
   Release credits and expect segments e-8 and e without a hit of link k, and microslice e+8 with it.

T8, backward jump onto a later epoch.
   With link k's hits of E+3 written, relock link k at E-3 while the closed-up-to epoch is below E-5, and send it a hit tagged E-5.
   Expect that hit to be dropped and counted, the hits of E+3 in their microslice, and closing to go on.

T9, back-to-back writes.
   Send one link hits of one epoch on consecutive cycles, and hits of two epochs alternating, and assert on port A that no address is written twice while its bucket is busy.

T10, free while the bucket is claimed.
   Let link k have no hit of epoch e, and while the compactor drains e from the other links, send link k the first hit of e+8.
   Expect the next hit of e+8 at the bucket's second address, and both hits in microslice e+8.

Running the models
------------------

``model/murphi/run.sh`` runs the five model runs and ``model/murphi/run.sh mutants`` the mutant runs.
Both need the rumur package and a C compiler, write only under ``build/model-check/``, and take ``THREADS`` (4), ``LIMIT`` (300 seconds a run) and ``BUILD`` from the environment.
Together the model runs take about eight and a half minutes and the mutant runs about 23, so they are not part of CI.
