Start race (T1): the fault and its fix
======================================

The message model of the bucket protocol pointed to a race at start: a link that locks before its group has taken the tracker's start message could write a hit of an epoch before the tracker's first one.
We wrote that counterexample into the testbench as run ``test=start_race`` (case T1 of *Analcime-TSB protocol models*, section Directed tests) at the design's sizes.
Groups 1 to 3 lock at local epoch 1001, group 0 locks at 1000 and sends hits tagged 998 in the next few cycles, and the run repeats at 40000 and across the wrap at 65535.

Frozen RTL (commit efcb8b3 with the bench of commit c8fa168)
------------------------------------------------------------

The run failed at all three epochs.
The tracker started at F = 999 as specified, but group 0 wrote its early hits instead of dropping them, so its drop counts were short and its bucket of 998 was never drained.
Eight epochs later the link's hits waited behind that bucket for good, the holding FIFOs filled and closing stopped.

.. code-block:: text

   BENCH FAIL: group 0 dropped-hit count 8 in epoch 999: 8 reported since reset, stimulus caused 16 to 16
   BENCH FAIL: stimulus hazard: link 1 at edge 1446 may hold 4 hits, a full holding FIFO
   BENCH FAIL: T1 start race at local epoch 1001: 70 errors, first: group 0 dropped-hit count 8 in epoch 999: ...
   BENCH FAIL: T1 start race at local epoch 40000: 7 errors, first: group 0 dropped-hit count 10 in epoch 39998: ...
   BENCH FAIL: T1 start race at local epoch 65535: 7 errors, first: group 0 dropped-hit count 10 in epoch 65533: ...

Cause and fix
-------------

Before the start message the late check compared against the closed-up-to epoch of reset, and it was switched off by ``start_seen``, so every hit of a locked link was taken.
A group now drops every hit as late until it has taken the start message, both where the hit leaves the resynchronizer (``holding_fifo``) and at the bucket writer, with the matching rule in the reference model and the message model.
A link that joins after the start needs no wait, because the writer's late check turns a hit that races the close of its epoch into a counted drop.
The specification states both rules in *Analcime-TSB interface*, section Dropped hits and Rejoining.

============================  ==================  ==================
Run                           Frozen RTL          Fixed RTL (94ca347)
============================  ==================  ==================
``test=start_race`` (T1)      fail at 3 epochs    pass
``test=protocol`` (T2, T7,    pass                pass
T9, T10)
other ten runs                pass                pass
============================  ==================  ==================

The fix adds one gate input to each of the two late checks.
The partition's placed slack moved from +0.64 to -0.19 ns, on the reset's recovery path from ``rst_n`` through a chain of repair buffers, and the routed slack from +0.58 to +0.24 ns, on a path inside the compactor's reader.
Neither path passes the new gates: every path from ``u_compactor.start_seen`` keeps at least 3.32 ns of setup slack at the slow corner on the routed partition (flow parasitics), so we take the change of slack to come from a different placement.
