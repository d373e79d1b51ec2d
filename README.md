# Analcime-TSB

Analcime-TSB is the time-slice builder of a 16-link detector front-end concentrator: the whole data path of one readout board.
It takes 32-bit words from 16 links, sorts every self-triggered hit by its global epoch into a bucket of its link's SRAM, closes an epoch once all 16 links have passed it, and sends each closed epoch as one microslice with a CRC-32 trailer on one of two 64-bit output lanes.
It is built in IHP SG13G2 for 120 MHz at the slow corner, as four hardened copies of the link-group partition (`link_group`: four links and four SRAMs) inside a top level (`tsb_top`: watermark tracker, framer and two lane FIFOs of two SRAMs each), 20 SRAMs in all.

![Top level as routed: the four link groups at the west, the lane SRAM pairs at the east](runs/tsb_top.png)

**Release 1.0** is commit 2daf893. On a clean checkout of that commit, `make signoff` rebuilt both levels to GDS and gave SIGNOFF PASS on `link_group` (30 checks) and on `tsb_top` (31 checks, with the partition's own run as its level check), `make handoff` built every hand-off view, and `signoff run --release` gave SIGNOFF PASS at both levels with nothing open (run record `runs/release_1_0.rst`). The project's own checks and final-netlist simulations pass in the same run. What stays open is listed below.

## Targets and results

Figures come from the release run of commit 2daf893. Later commits change only documents and records. The "run" column names where each figure was measured: the `signoff` runs of each level, the testbench (`make bench`), the project's own checks (`make own-checks`, `make gatesim-*`, `make shift-ir`) or the hand-off (`make handoff`).

| Target (specification) | Measured | Run |
|---|---|---|
| Setup met in every mode at the slow corner (1.08 V, 125 C), 120 MHz, 5% OCV, 3% uncertainty | partition +0.417 ns, top +0.574 ns; flat across the hierarchy +0.205 ns (+0.205 ns on boundary paths) | sign-off `slack`; own `flat-timing` |
| Hold met in every mode at slow and fast corners | partition +0.061 ns, top +0.034 ns; flat +0.021 ns (+0.112 ns on boundary paths) | sign-off `slack`; own `flat-timing` |
| A hit is in its bucket at most 7 cycles after entering | 6 cycles for each of 2,746 hits that were not held | `make latency-hit` |
| First header word at most 24 cycles after the last closing marker, lane idle | 21 cycles | bench, `FIGURE close_latency_cycles` |
| 16 hit words a cycle accepted at peak | 16.0 | bench `test=throughput` |
| 4 words a cycle out sustained | 4.00 | bench `test=throughput` |
| Shift group edges at least 3 ns apart, hold met on chains that cross groups | 3.712 ns (slow), 4.422 ns (fast); shift hold +0.061 ns (partition), +0.053 ns (top) | own `shift-edges`; sign-off `slack` |
| 40 scan chains, lengths within 10% at each level | partition 8 x 711 flops (0%), top 8 x 590 to 591 (0.2%); every channel shifts through 3,434 or 3,435 flops | own `chain-lengths`; `make gatesim-scan` |
| Static IR drop per rail at 1.25 times simulated power at most 2%, shared 0.8% a level at simulated power | see the table below; worst sum 0.71% (shift, VDD) | sign-off `ir`; own `shift-ir` |
| Hold buffers under 10% of cell area | partition 0.40%, top 1.72% | own `hold-buffers` |
| Memory BIST passes in final-netlist simulation | all 20 macros pass in 5,130 cycles; a stuck cell sets its own `bist_fail` bit | `make gatesim-bist` |
| Partition utilization 53% | 52.6% (cells after tree and repair over core less SRAMs) | own `utilization` |
| Partition outline at most 1,848,000 um² | 1,847,966 um² (2793.6 x 661.5 um, frozen) | sign-off `goals` |
| Top outline at most 14,288,000 um² | 14,287,320 um² (4778.4 x 2990.0 um, frozen) | sign-off `goals` |
| Partition cells (bar 48,000) | 27,097 synthesized, 33,398 placed | sign-off `size`, `placement` |
| Top cells (bar 28,000) | 13,246 synthesized, 21,596 placed; 114,955 logic cells at all levels | sign-off `size`, `levels` |
| Coverage 90% of lines and branches | top 100% and 99.5%, partition 100% and 99.6% | sign-off `coverage` |
| Mutants 26 of 30 and 14 of 20 | top 27 and 19, partition 27 and 19 | sign-off `mutants` |
| DRC and LVS clean | 0 markers and LVS pass at both levels (the kit's extra rules left out at the top, as a release over 10,000 cells does) | sign-off `drc`, `lvs` |
| Top global routing with no edge over the derated capacity | 0 edges at every step; 0 detailed-route violations | the top's `tsb_top-grt` and route checks |

Static IR drop at simulated power, typical corner, six taps a rail at the top (three north, three south). The functional figures are over the window in which all 16 links send at full rate while both lanes drain (3,546 to 23,931 ns of the workload run); the shift figures are for the full-toggle shift simulation of the final netlists.

| Workload, rail | Partition (power a copy) | Top (power of the block) | Sum x 1.25, against 2% |
|---|---|---|---|
| functional peak, VDD | 0.032% (39.4 mW) | 0.364% (182.0 mW) | 0.50% |
| functional peak, VSS | 0.028% | 0.315% | 0.43% |
| shift, VDD | 0.040% (62.2 mW) | 0.531% (297.5 mW) | 0.71% |
| shift, VSS | 0.035% | 0.495% | 0.66% |

The hand-off IR reports give each copy of the partition the activity it sees in the top (`runs/ir_reports.rst`); there the top's functional drop is 0.386% on VDD at 196.0 mW, a sum of 0.52% times 1.25.

## What is closed and what is open

RTL freeze was declared at commit efcb8b3. The one RTL change since is the start rule (commit 94ca347): a group drops every hit as late until it has taken the tracker's start message. Directed case T1 of the protocol models failed on the frozen RTL at all three epochs and passes after the change (`runs/start_race.rst`). The outline of each level is frozen and is now a limit of the specification.

Closed: both levels from RTL to GDS with SIGNOFF PASS from one clean `make signoff`, and with the release bars; the twelve testbench runs, including the protocol models' directed cases T1, T2, T7, T9 and T10, with coverage and mutants in CI; the review cases R1 to R11, S1 to S4 and C1 to C7 (`doc/design_review.rst`); the functional IR drop judged at its peak window; the top's global routing with no overflow (`runs/top_global_route.rst`); hold across the hierarchy, explained and fixed at its causes (`runs/hierarchy_hold.rst`); the partition's pile-up at the seam of SRAMs 1 and 2 and the flow's parasitics, now scaled by corner as sign-off scales them (`runs/group_global_route.rst`); a merged top GDS with each kit cell drawn once; the planned size corrected by unit in the specification; the hand-off views and IR reports (`make handoff`).

Open, and why:

- The partition leaves global routing with 6 gcell edges over the derated capacity, each by one track and each with free tracks; three lie west of the seam of SRAMs 1 and 2. Detailed routing is clean and the partition signs off. A soft placement blockage over the seam moved the overflow elsewhere and did not land (`runs/group_global_route.rst`).
- Flat hold on the ports is positive but thin: +0.021 ns on a downlink input (`dl_data[8]`) at the fast corner, where the top on the partition's abstract reads +0.034 ns. Flat, the port budgets count from a reference register whose clock arrives earlier than the input's capturing register; the difference is stated in `doc/integration.rst`.
- The final-netlist simulations run without delays, so they show how chains and BIST are wired, not shift timing, which static timing covers.
- Eight mutants survive across the two draws; each is equivalent or cannot be seen at the block's ports within the specification (`runs/mutant_survivors.rst`), which rests on reasoning and simulation, not on a proof.
- The message model's mutant runs end with one miss: with the writer's late check in place, clearing the late check at the holding FIFO alone no longer gives a counterexample (`doc/model_check.rst`).
- The block is about 155,000 placed cells against the plan's 78,000 (sizes by unit and their causes in the specification).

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
The sign-off is the machine's `signoff` command (version 1.6d); only its SIGNOFF PASS counts as signed off.

| command | what it does |
|---|---|
| `make ci` | the test command, run by CI: the function checks with mutants, the partition's flow through placement with its equivalence proof and floorplan check, the constraint checks of both levels, and the four-state reset check |
| `make bench` | the twelve testbench runs in Verilator |
| `make views-link_group` | the partition from RTL to GDS and its timing views |
| `make tsb_top-layout` | the top from RTL to GDS on the partition's views, with timing and a picture |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on the partition and then the top, the own checks, the final-netlist simulations, shift IR, the four-state reset check and hit latency; summary in `build/signoff-run/summary.txt` |
| `make handoff` | the hand-off views and IR reports of both levels in `build/handoff` |
| `make own-checks` | flat timing, hold-buffer area, utilization, chain lengths and shift-edge spacing on the final layouts |
| `make model` | the protocol models, outside CI |

`build/` holds every result and is never committed; a stage is redone when the content of its inputs changes.
