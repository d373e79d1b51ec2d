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
