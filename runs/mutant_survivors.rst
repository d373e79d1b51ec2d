Surviving mutants after the start-rule fix
==========================================

With the directed cases in the bench and the start rule in the RTL, the sign-off's mutant draws passed their bars but left six survivors at each level.
Each got a better test where a test at the block's ports can see it.
The draw, the seed and the RTL were not changed.

========  =====================================================  ==========================================================
Level     Mutant                                                 Outcome
========  =====================================================  ==========================================================
top       ``lane_fifo.v:59`` ``!read_returned`` stuck at 1       killed by ``test=throughput``: a short microslice whose
          (lane 1)                                               last stored read returns in the cycle the next header
                                                                 arrives, with credits given one at chosen edges
top       ``march_bist.v:117`` next state after EXIT, bit 0      killed by ``test=bist``: BIST is run twice without a
          stuck at 0 (``u_group1``)                              reset between, and the mutant never runs again
link      ``march_bist.v:86`` ``start_request`` inverted         killed by ``test=bist``: the stuck cell appears only just
group                                                            before ``bist_start``, so a controller that starts early
                                                                 misses it
link      ``progress_minimum.v:77`` ``left_valid`` stuck at 1    killed by ``test=stall``: a link runs three epochs ahead
group     (node 25)                                              while a hit waits in holding slot 2, and a stale slot
                                                                 would become the group's progress
top       ``config_slave.v:25`` ``group_number[0]`` stuck at 1   equivalent: the bit is tied to 1 in ``u_group3``
          (``u_group3``)
top       ``functional_reset.v:12`` ``bist_ending`` inverted     not visible within the specification: it gives the idle
                                                                 BIST controller extra clocks, and differs only after a
                                                                 one-cycle drop of ``bist_mode`` that the 4-cycle rule
                                                                 for ``bist_start`` excludes
top       ``clock_mux.v:9`` shift clock stuck at 1 at the mux    not reachable by a sign-off bench run, which may not
          (``u_clock_mux_g2``)                                   toggle the shift clocks; the final-netlist scan shift
                                                                 simulation exercises that path
top       ``segment_compactor.v:76`` ``!rst_n`` stuck at 0       not visible at the ports: the compactor's clock stops in
          (``u_group3``)                                         reset, which only holds registers that have no reset
                                                                 and are read only with a valid
link      ``hit_decoder.v:18`` ``invalid_word`` never reset      equivalent under the specified reset: the first edge of
group                                                            a reset of 4 cycles or more loads 0
link      ``link_input_stage.v:15`` ``input_valid`` never reset  equivalent under the specified reset, for the same reason
group
link      ``segment_packer.v:259`` bit 6 of                      equivalent: that bit is 1 only for 64 hits left on a link
group     ``remaining - first`` stuck at 0                       that is not first, and link 0 is always first
link      ``segment_packer.v:291`` clock enable stuck at 1       a power-saving enable: every register with an enable holds
group                                                            and the segment data settles to the same idle value
========  =====================================================  ==========================================================

The rows marked equivalent or not visible rest on reasoning from the RTL and on simulation: every top-level output (and, for the partition's draw, every port of the four groups) was hashed each cycle in all twelve runs, and the hashes matched the unmutated design.
That is evidence, not a proof.

==========  ==========================  ==========================
Level       Before (all, control)       After (all, control)
==========  ==========================  ==========================
tsb_top     27 of 30, 17 of 20          27 of 30, 19 of 20
link_group  26 of 30, 18 of 20          27 of 30, 19 of 20
==========  ==========================  ==========================

Runs: ``signoff run ... --only design,bench,coverage,mutants`` on each level before and after the bench change (commit fcad2db), with coverage at 100% of lines and 99.5% (top) and 99.6% (partition) of branches after.

Release 1.1, gated banks
------------------------

The clock gates of release 1.1 moved lines in seven RTL files, and the draw, which follows each expression's text, moved with them.
The testbench and the reference model are locked for this release, so a new survivor gets no new test here, and each is listed with its cause.
Both draws still pass their bars.
Figures from the sign-off runs of both levels on commit e609048 in the working tree, whose RTL is the release's.

==========  ==========================  ==========================
Level       Release 1.0 (all, control)  Release 1.1 (all, control)
==========  ==========================  ==========================
tsb_top     27 of 30, 19 of 20          26 of 30, 18 of 20
link_group  27 of 30, 19 of 20          26 of 30, 19 of 20
==========  ==========================  ==========================

========  =====================================================  ==========================================================
Level     Mutant                                                 Outcome
========  =====================================================  ==========================================================
top,      ``segment_compactor.v:210`` a header slot's link-0     new, not killed: no testbench run overflows link 0's
link      overflow flag stuck at 0 (slot 6 at the top, slot 2    bucket in an epoch of that slot (6 or 2 modulo 8), while
group     in the partition)                                      the flag's other slots are caught
top       ``holding_fifo.v:130`` a gate enable's                 new, not killed: with the term stuck, the entry under the
          ``in_valid && !full`` stuck at 1 (``u_group2``         write pointer loads every cycle, which changes an output
          link 3, entry 3)                                       only once that FIFO is full with its head in entry 3,
                                                                 and no run fills link 11's FIFO that far
link      ``segment_packer.v:333`` the segment terms of the      new, not killed: the packer's activity term with a
group     packer's clock enable stuck at 1                       segment pending is a power-saving enable like the one of
                                                                 release 1.0 at line 291, and the packer's registers hold
                                                                 their value when it is forced on
link      ``segment_packer.v:301`` bit 6 of                      as in release 1.0 (line 259 there): equivalent, that bit
group     ``remaining - first`` stuck at 0                       is 1 only for 64 hits left on a link that is not first
========  =====================================================  ==========================================================

The other survivors of both draws (``config_slave.v:25``, ``functional_reset.v:12``, ``clock_mux.v:9``, ``segment_compactor.v:76``, ``hit_decoder.v:18``, ``link_input_stage.v:15``) are the ones of release 1.0 above, with the same outcome.
The three new ones need a testbench run that the locked bench does not have: an overflow of link 0 in an epoch of 2 or 6 modulo 8, and a full holding FIFO of link 11 whose head is in entry 3.
They stay open for the release after 1.1.

Release 1.2, new tests
----------------------

The testbench is open again for additions, so the three new survivors of release 1.1 got their tests.
The bench already has the twelve runs that the sign-off allows, so we added two directed cases at the end of ``test=errors``, after its own final check and behind a reset.
The stimulus and checks before that point are unchanged, and both cases count for the partition too, because its draw runs the same bench with ``u_group0`` as the partition under test.
Each case prints its own result line (``... : pass``), in the way the protocol cases do.

The overflow case runs 64 epochs after a lock at 6200.
In each block of eight epochs one link of each of two groups sends 66 hits of every epoch and the other links send up to three, so every link of every group overflows its bucket once in each of the eight header slots while the lanes stay within the envelope.
The reference model already expects the link's overflow flag in the segment header and in the microslice header.

The holding case is run twice, first with the odd links and then with the even links written three epochs ahead.
An ahead link has a hit of epoch x in its bucket and sends hits of x+8 while the others are at x+2, so those hits must wait until x closes and drains.
Rounds two epochs apart alternate five such hits, which fill the FIFO of depth 4 and get the fifth refused, with a single hit, which moves the pointers on by one.
The four full rounds therefore find the head in entries 0, 1, 2 and 3 in turn.

========  =====================================================  ==========================================================
Level     Mutant                                                 Outcome
========  =====================================================  ==========================================================
top,      ``segment_compactor.v:210`` a header slot's link-0     killed by ``test=errors``, case "bucket overflow of every
link      overflow flag stuck at 0 (slot 6 at the top, slot 2    link in every slot": epoch 6206 (top) and 6202
group     in the partition)                                      (partition) carry segment headers without the flag that
                                                                 link 0's 65th hit must set
top       ``holding_fifo.v:130`` a gate enable's                 killed by ``test=errors``, case "full holding FIFO with
          ``in_valid && !full`` stuck at 1 (``u_group2``         its head in each entry": in the last full round the head
          link 3, entry 3)                                       entry of link 11 reloads every cycle, and the model finds
                                                                 a refused hit missing from group 2's dropped-hit count
                                                                 and drop flag of epoch 6620
========  =====================================================  ==========================================================

Before the sign-off runs we built the bench on copies of the RTL outside the repository, with the enable term stuck for each of the four entries in every link, and with the link-0 flag stuck in slot 2 or 6 of every group.
Each copy failed ``test=errors`` in the case and round meant for it (entry 0 also in the existing link 1 refusal of that run), and the unmodified RTL passed every run with seed 1 and ``test=errors`` also with seeds 2 to 7.

==========  ==========================  ==========================
Level       Release 1.1 (all, control)  Release 1.2 (all, control)
==========  ==========================  ==========================
tsb_top     26 of 30, 18 of 20          27 of 30, 19 of 20
link_group  26 of 30, 19 of 20          27 of 30, 19 of 20
==========  ==========================  ==========================

The release 1.1 figures are those of the section above, and the bench, the reference model and the RTL have not changed since.
The release 1.2 figures come from the sign-off runs of both levels with ``--only design,bench,coverage,mutants`` on the working tree at commit 76cd139 plus the new tests.
Coverage stayed at 100% of lines at both levels, and at 99.4% (top) and 99.6% (partition) of branches, as before.
All twelve runs passed at both levels.

The survivors left are the six of release 1.0 listed above and ``segment_packer.v:333`` and ``segment_packer.v:301`` in the partition, whose outcome is unchanged.
No new test was tried for them.
