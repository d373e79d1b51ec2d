# Analcime-TSB

Analcime-TSB is the time-slice builder of a 16-link detector front-end concentrator: the whole data path of one readout board.
It takes 32-bit words from 16 links, sorts every self-triggered hit by its global epoch into a bucket of its link's SRAM, closes an epoch once all 16 links have passed it, and sends each closed epoch as one microslice with a CRC-32 trailer on one of two 64-bit output lanes.
It is built in IHP SG13G2 for 120 MHz at the slow corner, as four hardened copies of the link-group partition (`link_group`: four links and four SRAMs) inside a top level (`tsb_top`: watermark tracker, framer and two lane FIFOs of two SRAMs each), 20 SRAMs in all.

![Top level of release 1.1 as routed: the four link groups at the west, the lane SRAM pairs at the east](runs/tsb_top.png)

**Release 1.1** is commit 93a122d. It recovers area: the storage banks' clocks are gated in place of their enable multiplexers, and the partition is wider and shorter, so that the die is 20% smaller than release 1.0's (11.43 mm² against 14.29 mm²) with every figure that release 1.0 met still met. On a clean checkout of that commit, `make signoff` rebuilt both levels to GDS in 55 minutes and gave SIGNOFF PASS on `link_group` (30 checks) and on `tsb_top` (31 checks), with every own check and final-netlist simulation passing, `make handoff` built every hand-off view, and `signoff run --release` gave SIGNOFF PASS at both levels (run record `runs/release_1_1.rst`). One target of the specification that the sign-off command does not judge is missed: the partition's global routing ends with one gcell edge over its derated capacity by one track (listed in `signoff/pending`). Release 1.1 is therefore not signed off against every target, although both levels give SIGNOFF PASS.

**Release 1.0** is commit 2daf893, signed off in a die of 4778.4 x 2990.0 µm (run record `runs/release_1_0.rst`). It is rebuilt from a checkout of that commit with `make signoff`.

**Release 1.2 is in progress and not released.** The working tree adds islands of spare cells for metal-only changes (specification, *Spare cells*): 40 islands of 17 cells in the partition, whose core is 76 sites wider (die 3011.04 x 582.12 µm, 1,752,787 µm²), and 35 at the top, whose die is unchanged. Three targets of the change are missed on the working layouts and listed in `signoff/pending`: the top's farthest cell is 287 µm from an island (limit 250 µm, at 1.95% of cell area against 2%), the link clock gates end 39 to 253 µm from their islands, and the partition keeps release 1.1's one overflowed gcell edge. No sign-off or release run has been made on these layouts yet (run record `runs/release_1_2.rst`). The figures below are release 1.1's.

## Targets and results

Figures come from the release 1.1 run of commit 93a122d, and release 1.0's from its own release run. Later commits change only documents, records and the floorplan check that CI runs (commit 8f48a1e, which no longer counts the metal patches of two-cut via stacks as straps). The "run" column names where each figure was measured: the `signoff` runs of each level, the testbench, the project's own checks (`make own-checks`, `make gatesim-*`, `make shift-ir`) or the hand-off (`make handoff`). The before-and-after record is `runs/release_1_1.rst`.

| Target (specification) | Release 1.1 | Release 1.0 | Run |
|---|---|---|---|
| Top die area at most 11,430,000 µm² (release 1.0: 14,288,000), 1.6:1 | 11,427,011 µm² (4275.84 x 2672.46 µm) | 14,287,320 µm² | sign-off `goals`; top outline check |
| Partition die area at most 1,848,000 µm² | 1,731,551 µm² (2974.56 x 582.12 µm, 152 rows) | 1,847,966 µm² | sign-off `goals` |
| Partition utilization 53% (51 to 55%) | 52.9% | 52.6% | own `utilization` |
| Setup met in every mode at the slow corner (1.08 V, 125 C), 120 MHz, 5% OCV, 3% uncertainty | partition +0.453 ns, top +0.571 ns; flat +0.514 ns | +0.417, +0.574; flat +0.205 ns | sign-off `slack`; own `flat-timing` |
| Hold met in every mode at slow and fast corners | partition +0.053 ns, top +0.073 ns; flat +0.053 ns (+0.131 ns on port paths, +0.134 ns across the boundary) | +0.061, +0.034; flat +0.021 ns | sign-off `slack`; own `flat-timing` |
| Clock gate enables met against each gate's own clock | +0.748 ns (partition), +2.600 ns (top) at slow; hold +0.331 and +0.344 ns at fast | no bank gates | own `clock-balance`; sign-off `slack` (gating) |
| A hit is in its bucket at most 7 cycles after entering | 6 cycles for each of 2,746 hits that were not held | 6 | `make latency-hit` |
| First header word at most 24 cycles after the last closing marker, lane idle | 21 cycles | 21 | bench, `FIGURE close_latency_cycles` |
| 16 hit words a cycle accepted at peak, 4 words a cycle out sustained | 16.0 and 4.00 | 16.0 and 4.00 | bench `test=throughput` |
| Shift group edges at least 3 ns apart | 3.636 ns (slow), 4.420 ns (fast) | 3.712, 4.422 ns | own `shift-edges` |
| 40 scan chains, lengths within 10% at each level | partition 8 x 711 (0%), top 8 x 590 to 591 (0.2%) | same | own `chain-lengths`; `make gatesim-scan` |
| Static IR drop per rail at 1.25 times simulated power at most 2%, 0.8% a level at simulated power | see the table below; worst sum 0.76% (shift, VDD) | 0.71% | sign-off `ir`; own `shift-ir` |
| Hold buffers under 10% of cell area | partition 0.68%, top 2.15% | 0.40%, 1.72% | own `hold-buffers` |
| Scan shift and memory BIST on the final netlists | every chain shifts; all 20 macros pass in 5,130 cycles; a stuck cell sets `bist_fail` bit 9 alone | same (stuck cell run on its own) | `make gatesim-scan`, `gatesim-bist`, `gatesim-bist-bad` |
| Global routing with no gcell edge over the derated capacity | top 0 edges; partition 1 edge over by one track (open) | top 0, partition 6 | the levels' global-route logs |
| DRC, LVS and antenna clean | 0 markers, LVS and antenna pass at both levels | same | sign-off `drc`, `lvs`, `antenna` |
| Functional power at the full-load window | partition 25.09 mW (clock 6.42, sequential 14.96); block 124.2 mW | 39.38 mW (clock 10.40, sequential 24.88); 182.0 mW | sign-off `power` |
| Cells: partition bar 48,000, top 28,000 | partition 18,870 synthesized, 25,222 placed; top 12,961 and 20,947 | 27,097 and 33,398; 13,246 and 21,596 | sign-off `size`, `placement` |
| Coverage 90% of lines and branches; mutants 26 of 30 and 14 of 20 | 100% and 99.4 to 99.6%; top 26 and 18, partition 26 and 19 | 100% and 99.5 to 99.6%; 27 and 19 at both | sign-off `coverage`, `mutants` |

Static IR drop at simulated power, typical corner, six taps a rail at the top. The functional figures are over the window in which all 16 links send at full rate while both lanes drain (3,546 to 23,931 ns of the workload run), and the shift figures are for the full-toggle shift simulation of the final netlists.

| Workload, rail | Partition (power a copy) | Top (power of the block) | Sum x 1.25, against 2% |
|---|---|---|---|
| functional peak, VDD | 0.107% (25.1 mW) | 0.269% (124.2 mW) | 0.47% |
| functional peak, VSS | 0.087% | 0.230% | 0.40% |
| shift, VDD | 0.120% (58.0 mW) | 0.488% (280.8 mW) | 0.76% |
| shift, VSS | 0.100% | 0.481% | 0.73% |

The partition's drop rose from 0.03% to 0.11% because its grid gave routing tracks back (two-cut via stacks, Metal5 straps at twice the pitch); the top's fell with the lower power.

## What is closed and what is open

Closed in release 1.1: the outline derived on whole rows and sites (specification, *Release 1.1 outline* and *Release 1.1 as built*) and reviewed (A1 to A4, B1 to B3 in `doc/design_review.rst`); clock gates on every storage bank of about 8 bits or more that holds its value, with their enable timing, the tree's balance of gated and ungated sinks, and shift, capture and BIST with the gates in; the partition's compactor column and grid, found by placement and global-route trials (`runs/release_1_1_trial.rst`); the top's shift clock delay that keeps the shift edges 3 ns apart; the stuck-cell BIST case in `make signoff`; both levels with SIGNOFF PASS from one clean run.

Open, and why:

- The partition's global routing ends with one gcell edge over the derated capacity by one track (under SRAM 1's south-east corner), against a target of none. Fences, a compactor column, two grid changes, halos, placement densities, cell padding, routability settings and a wider core were tried in eleven layouts; the best left this one edge, in a different place each time. It keeps free tracks, and detailed routing is clean. It stands in `signoff/pending`.
- Three new mutants survive, since the testbench is locked for this release: link 0's overflow flag in a header slot of epoch 2 or 6 modulo 8, a holding FIFO's gate enable that shows only once link 11's FIFO is full with its head in entry 3, and a power-saving term of the packer's clock enable (`runs/mutant_survivors.rst`).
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
The sign-off is the machine's `signoff` command (version 1.6d); only its SIGNOFF PASS counts as signed off.

| command | what it does |
|---|---|
| `make ci` | the test command, run by CI: the function checks with mutants, the partition's flow through placement with its equivalence proof and floorplan check, the constraint checks of both levels, and the four-state reset check |
| `make bench` | the twelve testbench runs in Verilator |
| `make views-link_group` | the partition from RTL to GDS and its timing views |
| `make tsb_top-layout` | the top from RTL to GDS on the partition's views, with timing and a picture |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on the partition and then the top, the own checks, the final-netlist simulations with the stuck-cell BIST case, shift IR, the four-state reset check and hit latency; summary in `build/signoff-run/summary.txt` |
| `make handoff` | the hand-off views and IR reports of both levels in `build/handoff` |
| `make own-checks` | flat timing, hold-buffer area, utilization, chain lengths, shift-edge spacing and the clock tree's balance of gated and ungated sinks on the final layouts |
| `make trial-link_group` | the paths across the partition's band, where its units sit and the density under the SRAM row, on the placed partition |
| `make model` | the protocol models, outside CI |

`build/` holds every result and is never committed; a stage is redone when the content of its inputs changes.
