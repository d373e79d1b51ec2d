# Analcime-TSB

Analcime-TSB is the time-slice builder of a 16-link detector front-end concentrator: the whole data path of one readout board.
It takes 32-bit words from 16 links, sorts every self-triggered hit by its global epoch into a bucket of its link's SRAM, closes an epoch once all 16 links have passed it, and sends each closed epoch as one microslice with a CRC-32 trailer on one of two 64-bit output lanes.
It is built in IHP SG13G2 at the slow corner, for 120 MHz in releases 1.0 to 1.3 and for 140 MHz in release 2.0, as four hardened copies of the link-group partition (`link_group`: four links and four SRAMs) inside a top level (`tsb_top`: watermark tracker, framer and two lane FIFOs of two SRAMs each), 20 SRAMs in all.

![Top level as routed in release 1.2 and kept in release 1.3: the four link groups at the west, the lane SRAM pairs at the east](runs/tsb_top.png)

**Release 2.0**, in progress on main, is the 140 MHz speed grade (specification, *Release 2.0*): a new set of all layers with the link-silence timeout in the RTL, the same ports, cycle behaviour, outlines and top pins as release 1.3, signed off at 140 MHz (`link_group_140`, `tsb_top_140`) and, on the same layouts, at 120 MHz (`link_group`, `tsb_top`). Release 1.3's patch is folded into `rtl/`, `model/` and `tb/`, the testbench and model are locked at that content, and the flow builds both levels for 140 MHz, with the constraints of either grade chosen by `CORE_GRADE` (`constraints/core_grade.sdc`). Nothing of release 2.0 is signed off yet: the 140 MHz trial through clock tree synthesis and its fixes come next.

**Release 1.3** is commit d9ce907, the current release. It adds the link-silence timeout, so that a locked link whose front end dies loses lock 385 to 448 cycles after its last forward marker and no longer holds every close (interface, *Epoch resynchronization*). It is made as a metal-only change on release 1.2's base layers: `rtl/` stays at release 1.2, the RTL, model and testbench changes are one patch (`eco/timeout.patch` at that commit) applied to a copy in the build folder, and `make eco-partition` finds the changed logic by equivalence, maps it to 164 spare cells and rewires Metal1 to Metal5 and Via1 to Via4 on the rebuilt routed partition (specification, *Release 1.3*). On a clean checkout of that commit, `make signoff` rebuilt release 1.2's base, checked its GDS against the recorded digest, made the change and signed off all four configurations in 109 minutes, `make handoff` built the views of the base and of the change with its spare map and layer lists, and `signoff run --release` gave SIGNOFF PASS on `link_group`, `tsb_top`, `link_group_timeout` and `tsb_top_timeout`, with no cell added, removed or moved and the GDS changed only on those nine layers (run record `runs/release_1_3.rst`). It is rebuilt from a checkout of d9ce907 with `make signoff` and `make handoff`. The own checks in `make signoff` fail on the spare check alone, on release 1.2's two spare misses, so release 1.3 is not signed off against every target, although every configuration gives SIGNOFF PASS.

**Release 1.2** is commit 89349d1. It adds islands of spare cells, so that a logic fix after the base layers are frozen can be made in metal and vias alone (specification, *Spare cells*): 40 islands of 17 cells in the partition, whose core is 76 sites wider (die 3011.04 x 582.12 µm), and 35 at the top, whose die is unchanged. The function at the ports is as released before. It is rebuilt from a checkout of 89349d1 with `make signoff`. On a clean checkout of that commit, `make signoff` rebuilt both levels to GDS in 55 minutes and gave SIGNOFF PASS on `link_group` (29 checks) and `tsb_top` (30 checks), `make handoff` built every hand-off view with the spare inventories, and `signoff run --release` gave SIGNOFF PASS at both levels (run record `runs/release_1_2.rst`). Three targets that the sign-off command does not judge are missed and listed in `tb/pending`: the top's farthest cell is 287 µm from a spare island (limit 250 µm), the partition's four link clock gates end 39 to 253 µm from their islands, and the partition's global routing keeps release 1.1's one overflowed gcell edge. The own checks in `make signoff` therefore fail on the spare check, and release 1.2 is not signed off against every target, although both levels give SIGNOFF PASS.

**Release 1.1** is commit 93a122d, rebuilt from a checkout of that commit with `make signoff`. It recovers area: the storage banks' clocks are gated in place of their enable multiplexers, and the partition is wider and shorter, so that the die is 20% smaller than release 1.0's (11.43 mm² against 14.29 mm²) with every figure that release 1.0 met still met. On a clean checkout of that commit, `make signoff` rebuilt both levels to GDS in 55 minutes and gave SIGNOFF PASS on `link_group` (30 checks) and on `tsb_top` (31 checks), with every own check and final-netlist simulation passing, `make handoff` built every hand-off view, and `signoff run --release` gave SIGNOFF PASS at both levels (run record `runs/release_1_1.rst`). One target of the specification that the sign-off command does not judge is missed: the partition's global routing ends with one gcell edge over its derated capacity by one track (listed in `tb/pending`). Release 1.1 is therefore not signed off against every target, although both levels give SIGNOFF PASS.

**Release 1.0** is commit 2daf893, signed off in a die of 4778.4 x 2990.0 µm (run record `runs/release_1_0.rst`). It is rebuilt from a checkout of that commit with `make signoff`.


## Targets and results

Figures come from the release 1.3 run of commit d9ce907, the release 1.2 run of commit 89349d1 and the release 1.1 run of commit 93a122d; release 1.0's are in `runs/release_1_1.rst`. Later commits change only documents and records. The "run" column names where each figure was measured: the `signoff` runs of each level, the testbench, the project's own checks (`make own-checks`, `make gatesim-*`, `make shift-ir`) or the hand-off (`make handoff`). The before-and-after records are `runs/release_1_3.rst` and `runs/release_1_2.rst`.

| Target (specification) | Release 1.3 | Release 1.2 | Release 1.1 | Run |
|---|---|---|---|---|
| Top die area at most 11,430,000 µm² (release 1.0: 14,288,000), 1.6:1 | 11,427,011 µm², unchanged | 11,427,011 µm² (4275.84 x 2672.46 µm), unchanged | 11,427,011 µm² (4275.84 x 2672.46 µm) | sign-off `goals`; top outline check |
| Partition die area at most 1,848,000 µm² | 1,752,787 µm², unchanged | 1,752,787 µm² (3011.04 x 582.12 µm, 152 rows) | 1,731,551 µm² (2974.56 x 582.12 µm, 152 rows) | sign-off `goals` |
| Partition utilization 53% (51 to 55%) | 53.45%, unchanged | 53.45%, spares counted | 52.9% | own `utilization` |
| Setup met in every mode at the slow corner (1.08 V, 125 C), 120 MHz, 5% OCV, 3% uncertainty | partition +0.216 ns, top +0.835 ns; flat +0.441 ns | partition +0.612 ns, top +1.304 ns; flat +0.685 ns | partition +0.453 ns, top +0.571 ns; flat +0.514 ns | sign-off `slack`; own `flat-timing` |
| Hold met in every mode at slow and fast corners | partition +0.075 ns, top +0.079 ns; flat +0.078 ns | partition +0.076 ns, top +0.079 ns; flat +0.077 ns (+0.077 ns on port paths, +0.099 ns across the boundary) | partition +0.053 ns, top +0.073 ns; flat +0.053 ns (+0.131 ns on port paths, +0.134 ns across the boundary) | sign-off `slack`; own `flat-timing` |
| Clock gate enables met against each gate's own clock | link gates +0.547, +0.657, +0.198, +0.615 ns (links 0 to 3), top +3.487 ns at slow; hold +0.316 and +0.369 ns at fast | +0.773 ns (partition; link gates +0.921 to +1.109 ns), +3.487 ns (top) at slow; hold +0.307 and +0.369 ns at fast | +0.748 ns (partition), +2.600 ns (top) at slow; hold +0.331 and +0.344 ns at fast | own `clock-balance`; sign-off `slack` (gating) |
| A hit is in its bucket at most 7 cycles after entering | 6 cycles for each of 2,746 hits that were not held | 6 cycles for each of 2,746 hits that were not held | 6 cycles for each of 2,746 hits that were not held | `make latency-hit` |
| First header word at most 24 cycles after the last closing marker, lane idle | 21 cycles; 18 cycles from a loss edge (limit 21) | 21 cycles | 21 cycles | bench, `FIGURE close_latency_cycles` |
| 16 hit words a cycle accepted at peak, 4 words a cycle out sustained | 16.0 and 4.00 | 16.0 and 4.00 | 16.0 and 4.00 | bench `test=throughput` |
| Shift group edges at least 3 ns apart | 3.815 ns (slow), 4.505 ns (fast) | 3.825 ns (slow), 4.506 ns (fast) | 3.636 ns (slow), 4.420 ns (fast) | own `shift-edges` |
| 40 scan chains, lengths within 10% at each level | partition 8 x 721 (0%, 24 of the 80 spare flops now used), top 8 x 599 to 600 (0.2%) | partition 8 x 721 (0%, 80 spares), top 8 x 599 to 600 (0.2%, 70 spares) | partition 8 x 711 (0%), top 8 x 590 to 591 (0.2%) | own `chain-lengths`; `make gatesim-scan` |
| Static IR drop per rail at 1.25 times simulated power at most 2%, 0.8% a level at simulated power | worst sum 0.75% (shift, VSS) | see the table below; worst sum 0.75% (shift, VSS) | see the table below; worst sum 0.76% (shift, VDD) | sign-off `ir`; own `shift-ir` |
| Hold buffers under 10% of cell area | partition 0.83%, top 2.43% (no spare delay cell used) | partition 0.83%, top 2.43% (spare delay cells left out) | partition 0.68%, top 2.15% | own `hold-buffers` |
| Scan shift and memory BIST on the final netlists | every chain shifts; all 20 macros pass in 5,130 cycles; a stuck cell sets `bist_fail` bit 9 alone | every chain shifts; all 20 macros pass in 5,130 cycles; a stuck cell sets `bist_fail` bit 9 alone | every chain shifts; all 20 macros pass in 5,130 cycles; a stuck cell sets `bist_fail` bit 9 alone | `make gatesim-scan`, `gatesim-bist`, `gatesim-bist-bad` |
| Global routing with no gcell edge over the derated capacity | the 246 rerouted nets added no congestion marker; release 1.2's one partition edge remains (open) | top 0 edges; partition 1 edge over by one track (open) | top 0 edges; partition 1 edge over by one track (open) | the levels' global-route logs |
| DRC, LVS and antenna clean | 0 markers, LVS and antenna pass at both levels | 0 markers, LVS and antenna pass at both levels | 0 markers, LVS and antenna pass at both levels | sign-off `drc`, `lvs`, `antenna` |
| Functional power at the full-load window | partition 25.83 mW (clock 6.62, sequential 15.42); block 127.3 mW | partition 25.75 mW (clock 6.61, sequential 15.38); block 127.0 mW | partition 25.09 mW (clock 6.42, sequential 14.96); block 124.2 mW | sign-off `power` |
| Cells: partition bar 48,000, top 28,000 | partition 18,922 synthesized, 27,239 placed (0 added, removed or moved); top unchanged | partition 18,870 synthesized, 27,239 placed; top 12,974 and 22,025 | partition 18,870 synthesized, 25,222 placed; top 12,961 and 20,947 | sign-off `size`, `placement` |
| Coverage 90% of lines and branches; mutants 26 of 30 and 14 of 20 | 100% and 99.6%; 27 and 19 (partition) | 100% and 99.4 to 99.6%; 27 and 19 at both levels | 100% and 99.4 to 99.6%; top 26 and 18, partition 26 and 19 | sign-off `coverage`, `mutants` |
| Spare islands at both levels, 1% to 2% of cell area | unchanged; in the partition 164 spares used in 23 islands, 516 free | partition 40 (680 cells, 1.85%), top 35 (595 cells, 1.95%) | none | own `spares`; `make handoff` |
| No own-logic cell more than 200 µm (partition) or 250 µm (top) from a free island | not judged after the change (islands partly used); top 287 µm (open) | partition 174 µm; top 287 µm (open) | none | own `spares` |
| An island beside each link clock gate | unchanged (open) | islands beside the gates' first places; the gates end 39 to 253 µm away (open) | none | own `spares` |

Static IR drop of release 1.2 at simulated power, typical corner, six taps a rail at the top, from the hand-off's IR reports. The functional figures are over the window in which all 16 links send at full rate while both lanes drain (3,546 to 23,931 ns of the workload run), and the shift figures are for the full-toggle shift simulation of the final netlists.

| Workload, rail | Partition (power a copy) | Top (power of the block) | Sum x 1.25, against 2% |
|---|---|---|---|
| functional peak, VDD | 0.090% (26.9 mW, the worst copy) | 0.242% (129.5 mW) | 0.42% |
| functional peak, VSS | 0.083% | 0.234% | 0.40% |
| shift, VDD | 0.113% (57.9 mW) | 0.486% (280.5 mW) | 0.75% |
| shift, VSS | 0.109% | 0.492% | 0.75% |

In release 1.1 the partition's drop rose from 0.03% to 0.11% because its grid gave routing tracks back (two-cut via stacks, Metal5 straps at twice the pitch); the top's fell with the lower power.

## What is closed and what is open

Closed in release 1.3: the timeout rule in the interface and the plan, reviewed (F1 to F5 and G1 to G15 in `doc/design_review.rst`), with the rule moved to the seventh tick of a 64-cycle prescaler after the envelope run with a dead link dropped live hits under the first rule; the release 1.2 GDS digest recorded and checked against the rebuild (`make eco-base-digest`, which fails on a moved shape and a missing layer); the patch and its model and testbench (all 12 runs, 27 of 30 and 19 of 20 mutants); the change as make stages on the rebuilt partition, with 0 cells added, removed or moved and nine metal and via layers changed; both changed levels with SIGNOFF PASS; the own checks, gate-level runs, shift IR, reset and latency benches on the changed layouts and RTL; the change's hand-off with its map, inventories and layer lists; CI applies the patch and runs the patched bench; `make handoff` makes its own shift activity when none is current; all four configurations with SIGNOFF PASS from one clean run.

Closed in release 1.2: the spare-cell recipe, placement rules, outline, timing reserve and metal-only change procedure in the specification (*Spare cells*), reviewed (D1 to D6 and E1 to E8 in `doc/design_review.rst`); insertion at both levels after the first global placement, with the spare flops stitched into the chains, on the ungated clock and on the functional reset; the own check `spares`, seen to fail on a removed island, a loaded spare output and gates away from their islands, and the other own checks taught about spares; the spare inventory in the hand-off; the link gates' enable slack recorded against the 0.5 ns reserve (+0.921 ns or more); tests that kill the three mutant survivors of release 1.1 (27 of 30 at both levels); both levels with SIGNOFF PASS from one clean run.

Closed in release 1.1: the outline derived on whole rows and sites (specification, *Release 1.1 outline* and *Release 1.1 as built*) and reviewed (A1 to A4, B1 to B3 in `doc/design_review.rst`); clock gates on every storage bank of about 8 bits or more that holds its value, with their enable timing, the tree's balance of gated and ungated sinks, and shift, capture and BIST with the gates in; the partition's compactor column and grid, found by placement and global-route trials (`runs/release_1_1_trial.rst`); the top's shift clock delay that keeps the shift edges 3 ns apart; the stuck-cell BIST case in `make signoff`; both levels with SIGNOFF PASS from one clean run.

Open, and why:

- Release 2.0 has its sources, lock and configurations; its specification, the 140 MHz trial, the fixes, the layouts and their sign-off, the hand-off and the release run are still to come, so no figure below is of release 2.0. The items that follow are release 1.3's.
- The top's farthest cell is 287 µm from a free spare island, against 250 µm. It is a repair buffer in the channel west of lane 0's lower SRAM, where no island may stand; reaching it would take a 36th island, over the 2% area limit, and a staggered grid (44 islands, 2.44%), islands chosen by reach at 240 µm (36, 2.01%) and at 245 µm (35, 1.95%, released) and a trial that also covered the lane SRAMs' channels (66 islands) all missed one of the two (`runs/release_1_2.rst`). It stands in `tb/pending`.
- The partition's four link clock gates end 39 to 253 µm from their islands, since the final global placement moves the gates after the islands are fixed. Fixing the gates to their islands before or after that placement, or moving the islands to the gates, left 4 to 6 overflowed gcell edges. The enables keep +0.921 ns or more of setup slack. It stands in `tb/pending`.
- After the change the partition's reach to a wholly free island is reported (946 µm) but not judged: 23 of its 40 islands are partly used, and the 200 µm rule applies to the islands as placed.
- At the top, sign-off's `frozen` check refuses a start equal to the final layout, and the change leaves the top's DEF exactly as release 1.2's rebuild wrote it, so that check judges the top's ports, netlist and clock tree from the released netlist, and `make eco-top` compares the top's own wiring and placements layer by layer in its GDS instead (`tb/pending`: `top-change-layout`, a `tool:` row, tried again with sign-off 1.6d).
- The partition's rewiring routed 246 nets again; sign-off's `nets_rerouted` counts 256. The ten more were not examined.
- Link 2's clock gate enable keeps +0.198 ns of setup slack after the change, against +0.921 ns before: the change took 0.72 ns there, more than the 0.5 ns that the plan kept, since the OR term is an inverter and a NAND2. The target (no negative slack) is met.
- The partition's global routing ends with one gcell edge over the derated capacity by one track (under SRAM 1's south-east corner), against a target of none. Fences, a compactor column, two grid changes, halos, placement densities, cell padding, routability settings and a wider core were tried in eleven layouts; the best left this one edge, in a different place each time. It keeps free tracks, and detailed routing is clean. It stands in `tb/pending`.
- The final-netlist simulations run without delays, so they show how chains and BIST are wired, not shift timing, which static timing covers.
- The message model's mutant runs end with one miss (`doc/model_check.rst`), as in release 1.0.
- The block is about 120,000 placed cells against the plan's 78,000 (sizes by unit and their causes in the specification).

## Documents

- `doc/plan.rst`: the specification, with budgets, floorplan and clocking, sizes by unit, and the outline as built.
- `doc/interface.rst`: ports, word and packet formats, registers, reset and BIST, enough to verify from.
- `doc/integration.rst`: what chip integration needs, with the test protocol.
- `doc/design_review.rst`: the plan's faults, their fixes and the tests that cover them.
- `doc/model_check.rst`: the protocol models and what they found.
- `runs/`: the run table and the records of the runs that decided something.
- `tools/README.rst`: which tool runs each step, with versions.

## Building

The installed tools are used in place: the synthesis, layout, simulation and equivalence tools listed in `tools/README.rst`, OpenROAD-flow-scripts, OpenROAD, Verilator, KLayout and the IHP SG13G2 kit.
The sign-off is the machine's `signoff` command (version 1.6d); only its SIGNOFF PASS counts as signed off. Open items of the sign-off and of the own checks are listed in `tb/pending`.

| command | what it does |
|---|---|
| `make ci` | the test command, run by CI: the 140 MHz design descriptions against their generator, the function checks with mutants at 140 MHz, the partition's bench at 140 MHz, the lock and design checks of the 120 MHz levels, the partition's flow through placement at 140 MHz with its equivalence proof and floorplan check, the constraint checks of both levels at 140 MHz, and the four-state reset check |
| `make bench` | the twelve testbench runs in Verilator |
| `make views-link_group` | the partition from RTL to GDS and its timing views |
| `make tsb_top-layout` | the top from RTL to GDS on the partition's views, with timing and a picture |
| `make signoff` | both levels from a clean checkout to GDS for 140 MHz, `signoff run` on `link_group_140`, `link_group`, `tsb_top_140` and `tsb_top`, then the own checks, the final-netlist simulations with the stuck-cell BIST case, shift IR, the four-state reset check and hit latency; summary in `build/signoff-run/summary.txt` |
| `make eco-partition`, `make eco-top` | a metal-only change on a released base, named by `ECO_NAME` (`flow/eco/eco.mk`); release 1.3's timeout was one, and is rebuilt from its commit |
| `make handoff` | the hand-off views and IR reports of both levels in `build/handoff` |
| `make grade-designs` | `designs/tsb_top_140.json` and `designs/link_group_140.json` from the 120 MHz descriptions |
| `make own-checks` | flat timing, hold-buffer area, utilization, chain lengths, shift-edge spacing and the clock tree's balance of gated and ungated sinks on the final layouts |
| `make trial-link_group` | the paths across the partition's band, where its units sit and the density under the SRAM row, on the placed partition |
| `make model` | the protocol models, outside CI |

`build/` holds every result and is never committed; a stage is redone when the content of its inputs changes.
