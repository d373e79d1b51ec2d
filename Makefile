# Analcime-TSB build

SHELL := /bin/bash
THREADS ?= 8
PYTHON ?= python3

# Core clock grade of the constraints (constraints/core_grade.sdc): the layouts are built for 140 MHz and
# signed off at 140 and at 120 MHz
export CORE_GRADE ?= 140

.PHONY: all help FORCE
all: place-link_group

help:
	@echo "make synth-link_group      synthesis of the link-group partition"
	@echo "make floorplan-link_group  outline, SRAM row, scan swap, power grid"
	@echo "make place-link_group      pins, global placement, scan stitch, flow checks, slow-corner timing"
	@echo "make cts-link_group | route-link_group | final-link_group | views-link_group"
	@echo "make equiv-link_group      placed netlist against the RTL"
	@echo "make check-link_group      placed design against the floorplan and scan targets"
	@echo "make ci-flow               what CI runs on the flow"
	@echo "make signoff               both levels from a clean checkout to GDS, their sign-off and the own checks"
	@echo "make handoff               hand-off views and IR reports of both levels in build/handoff"
	@echo "make grade-designs         the 140 MHz design descriptions from the 120 MHz ones"
	@echo "make eco-partition eco-top a metal-only change on a released base (flow/eco/eco.mk; ECO_NAME=NAME)"

# ---------------------------------------------------------------------------
# Link-group partition

GROUP := build/flow-group
GROUP_SYNTH := $(GROUP)/synth
GROUP_WORK := $(GROUP)/layout
GROUP_STAMPS := $(GROUP)/stamps
GROUP_RESULTS := $(GROUP_WORK)/results/ihp-sg13g2/link_group/base
GROUP_REPORTS := $(GROUP_WORK)/reports/ihp-sg13g2/link_group/base
GROUP_CONFIG := flow/link_group/config.mk
GROUP_FLOW := flow/link_group
GROUP_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/link_group.json"))["files"]))')
GROUP_SDC := constraints/link_group_flow.sdc constraints/link_group_ports.sdc constraints/core_grade.sdc
GROUP_MODE_SDC := $(wildcard constraints/link_group_*.sdc) constraints/core_grade.sdc

include tools/flow.mk

# Content stamps
# Each stage depends on a stamp that holds the hash of its inputs and is rewritten only when that hash
# changes, so a file that is touched but not changed redoes nothing.
# $(call content_stamp,NAME,HASHED FILES,PREREQUISITES)
define content_stamp
$(GROUP_STAMPS)/$(1).sha256: $(3) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo "core grade $(CORE_GRADE)"; $$(TOOL_VERSIONS); } > $$@.new 2>&1
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

$(eval $(call content_stamp,synth,$(GROUP_RTL) tools/synth_link_group.tcl tools/flow.mk $(GROUP_SDC)))
$(eval $(call content_stamp,floorplan,$(GROUP_SYNTH)/link_group.v $(GROUP_CONFIG) flow/common/layer_rc.tcl flow/common/spares.tcl $(addprefix $(GROUP_FLOW)/,outline.tcl make_tracks.tcl scan_swap.tcl macro_place.tcl tapcell.tcl pdn.tcl),$(GROUP_SYNTH)/link_group.v))
$(eval $(call content_stamp,place,$(GROUP_STAMPS)/floorplan.sha256 $(addprefix $(GROUP_FLOW)/,pin_placement.tcl first_placement.tcl spares.tcl scan_stitch.tcl place_repair.tcl placed.tcl) flow/common/spares.tcl runs/handoff/release_1_2_link_group_pins.tsv,$(GROUP)/floorplan.done))
$(eval $(call content_stamp,cts,$(GROUP_STAMPS)/place.sha256 $(GROUP_FLOW)/cts_repair.tcl $(GROUP_FLOW)/macro_clocks.tcl,$(GROUP)/place.done))
$(eval $(call content_stamp,route,$(GROUP_STAMPS)/cts.sha256 $(GROUP_FLOW)/fastroute.tcl,$(GROUP)/cts.done))
$(eval $(call content_stamp,final,$(GROUP_STAMPS)/route.sha256 flow/eco/timing_eco.tcl,$(GROUP)/route.done))
$(eval $(call content_stamp,views,$(GROUP_STAMPS)/final.sha256 $(GROUP_FLOW)/views.tcl $(GROUP_MODE_SDC),$(GROUP)/final.done))

# Synthesis
$(GROUP_SYNTH)/link_group.v: $(GROUP_STAMPS)/synth.sha256
	$(synthesize_link_group)
	echo "source $(abspath constraints/link_group_flow.sdc)" > $(GROUP_SYNTH)/link_group.sdc

.PHONY: synth-link_group
synth-link_group: $(GROUP_SYNTH)/link_group.v

# Floorplan: the stock flow's floorplan stage with the partition's own hooks, from a clean start
$(GROUP)/floorplan.done: $(GROUP_STAMPS)/floorplan.sha256
	rm -rf $(GROUP_WORK) $(GROUP)/*.done
	mkdir -p $(GROUP_RESULTS)
	cp $(GROUP_SYNTH)/link_group.v $(GROUP_RESULTS)/1_2_yosys.v
	cp $(GROUP_SYNTH)/link_group.sdc $(GROUP_RESULTS)/1_2_yosys.sdc
	$(call layout_stage,floorplan)
	touch $@

.PHONY: floorplan-link_group
floorplan-link_group: $(GROUP)/floorplan.done

# Placement: pins, global placement with scan stitching, repair and legalization, then the flow checks
$(GROUP)/place.done: $(GROUP_STAMPS)/place.sha256
	rm -f $@ $(GROUP)/cts.done $(GROUP)/route.done $(GROUP)/final.done $(GROUP)/views.done
	$(call layout_stage,clean_place)
	$(call layout_stage,place)
	$(call layout_script,$(GROUP_FLOW)/placed.tcl,$(GROUP_REPORTS)/placed.log)
	@if grep -E "\[WARNING STA-[0-9]+\].*(not found|does nothing)" $(GROUP_REPORTS)/placed.log; then \
	    echo "FLOW CHECK FAILED: constraints name objects that do not exist"; exit 1; fi
	cat $(GROUP_REPORTS)/placed_timing.txt
	touch $@

.PHONY: place-link_group
place-link_group: $(GROUP)/place.done

# Clock tree, then repair against port budgets that follow it
$(GROUP)/cts.done: $(GROUP_STAMPS)/cts.sha256
	rm -f $@ $(GROUP)/route.done $(GROUP)/final.done $(GROUP)/views.done
	$(call layout_stage,clean_cts)
	$(call layout_stage,cts)
	touch $@

# Global and detailed routing, fill cells
$(GROUP)/route.done: $(GROUP_STAMPS)/route.sha256
	rm -f $@ $(GROUP)/final.done $(GROUP)/views.done
	$(call layout_stage,clean_route)
	$(call layout_stage,route)
	touch $@

# The timing ECO on the routed database: the last setup and hold fixes, judged on extracted parasitics of
# both corners against these margins; with no endpoint under them the routed database is kept as it is
TECO_SETUP_MARGIN ?= 0.05
TECO_HOLD_MARGIN ?= 0.02

# Timing ECO from the routed database as the router left it, then the final database, parasitics and GDS;
# the hand-off copies go to final/
$(GROUP)/final.done: $(GROUP_STAMPS)/final.sha256
	rm -f $@ $(GROUP)/views.done
	$(call layout_stage,clean_finish)
	cp $(GROUP_RESULTS)/5_3_fillcell.odb $(GROUP_RESULTS)/5_route.odb
	$(call timing_eco_stage,base,$(TECO_SETUP_MARGIN),$(TECO_HOLD_MARGIN),$(GROUP)/timing_eco)
	$(call layout_stage,finish)
	mkdir -p $(GROUP)/final
	for kind in def gds v odb sdc spef; do cp $(GROUP_RESULTS)/6_final.$$kind $(GROUP)/final/link_group.$$kind; done
	touch $@

# Abstract and timing views for the top, one corner a session
$(GROUP)/views.done: $(GROUP_STAMPS)/views.sha256
	rm -f $@
	mkdir -p $(GROUP)/views
	for corner in fast typ slow; do \
	    ( $(call layout_script,$(GROUP_FLOW)/views.tcl,$(GROUP)/views/views_$$corner.log,VIEW_CORNER=$$corner VIEWS_DIR=$(abspath $(GROUP)/views)) ) || exit 1; done
	touch $@

# The timing ECO must repair and route again when the margin lies above the routed partition's slack: a copy of
# the routed database in a flow variant of its own, hold margin 0.1 ns, with the router's checks after it
TECO_BAD_VARIANT := timing_eco_bad
.PHONY: timing-eco-link_group-bad
timing-eco-link_group-bad: $(GROUP)/route.done
	rm -rf $(GROUP_WORK)/results/ihp-sg13g2/link_group/$(TECO_BAD_VARIANT)
	mkdir -p $(GROUP_WORK)/results/ihp-sg13g2/link_group/$(TECO_BAD_VARIANT)
	cp $(GROUP_RESULTS)/5_3_fillcell.odb $(GROUP_WORK)/results/ihp-sg13g2/link_group/$(TECO_BAD_VARIANT)/5_route.odb
	cp $(GROUP_RESULTS)/5_route.sdc $(GROUP_WORK)/results/ihp-sg13g2/link_group/$(TECO_BAD_VARIANT)/
	$(call timing_eco_stage,$(TECO_BAD_VARIANT),0.0,0.1,$(GROUP)/timing_eco_bad)
	@grep -q "^repair: [1-9]" $(GROUP)/timing_eco_bad/summary.txt || { echo "the timing ECO made no repair under a 0.1 ns hold margin"; exit 1; }
	@last=$$(grep "Number of violations" $(GROUP)/timing_eco_bad/run.log | tail -1); echo "$$last"; \
	    case "$$last" in *"= 0."*) ;; *) echo "the timing ECO's routing ended with violations"; exit 1;; esac
	@grep -E "ANT-0002" $(GROUP)/timing_eco_bad/run.log | tail -1 | grep -q "Found 0 net violations" \
	    || { echo "the timing ECO left antenna violations"; exit 1; }
	@echo "the timing ECO repaired the routed partition under a 0.1 ns hold margin and routed it clean"

.PHONY: cts-link_group route-link_group final-link_group views-link_group
cts-link_group: $(GROUP)/cts.done
route-link_group: $(GROUP)/route.done
final-link_group: $(GROUP)/final.done
views-link_group: $(GROUP)/views.done

# ---------------------------------------------------------------------------
# Checks on the placed partition

.PHONY: equiv-link_group check-link_group early-link_group
equiv-link_group: $(GROUP)/place.done
	$(prove_link_group)

CHECK_DEF ?= $(GROUP_RESULTS)/3_place.def
CHECK_CONFIG ?= $(GROUP_CONFIG)
CHECK_PINS ?= runs/handoff/release_1_2_link_group_pins.tsv
check-link_group: $(GROUP)/place.done
	GROUP_DEF=$(CHECK_DEF) GROUP_CONFIG=$(CHECK_CONFIG) PLATFORM_DIR=$(PLATFORM_DIR) SRAM_VIEWS=$(SRAM_VIEWS) \
	    CHECK_PINS=$(CHECK_PINS) openroad -no_init -exit flow/checks/check_link_group.tcl

# Paths across the band, unit positions and density at the SRAM seams of the placed partition
.PHONY: trial-link_group
trial-link_group: $(GROUP)/place.done
	$(call layout_script,$(GROUP_FLOW)/placement_trial.tcl,$(GROUP_REPORTS)/placement_trial.log)
	cat $(GROUP_REPORTS)/placement_trial.txt

early-link_group: $(GROUP)/place.done
	signoff run signoff/link_group_140.toml --early $(GROUP_RESULTS)/3_place.def

.PHONY: ci-flow
ci-flow: place-link_group
	$(MAKE) --no-print-directory equiv-link_group
	$(MAKE) --no-print-directory early-link_group
	$(MAKE) --no-print-directory check-link_group

# ---------------------------------------------------------------------------
# Top level (tsb_top)

include flow/tsb_top/tsb_top.mk

# Constraint check of the top before the partition has views, as CI runs it
TOP_CI := build/ci/top
.PHONY: ci-top-early
ci-top-early:
	mkdir -p $(TOP_CI)
	$(tsb_top_gatesyn_standalone) -o $(TOP_CI)/tsb_top.v $(TSB_TOP_RTL) > $(TOP_CI)/synth.log 2>&1 || (tail -20 $(TOP_CI)/synth.log; exit 1)
	signoff run signoff/tsb_top_140.toml --early $(TOP_CI)/tsb_top.v --out $(TOP_CI)/signoff-early | tee $(TOP_CI)/early.log
	tail -n 1 $(TOP_CI)/early.log | grep -q '^SIGNOFF PARTIAL'

# ---------------------------------------------------------------------------
# Protocol models, outside CI

.PHONY: model
model:
	sh model/murphi/run.sh

# ---------------------------------------------------------------------------
# Testbench

include tb/bench.mk
include tests/latency/latency.mk
include tools/poppy.mk

.PHONY: bench
bench: bench-all

# ---------------------------------------------------------------------------
# The project's own checks on the final layouts

include flow/checks/own_checks.mk
include flow/checks/shift_ir.mk
include flow/checks/path_classes.mk
include tools/gatesim.mk

# ---------------------------------------------------------------------------
# Timed runs of the final netlists with SDF from each sign-off corner, in build/timed

include tools/timed_run.mk
include tools/timed_sdf.mk
include tools/timed_func.mk
include tools/timed_bist.mk
include tools/timed_scan.mk
include tools/timed_capture.mk

# Every timed run and twin, the slow and the fast corner side by side at TIMED_THREADS each; each verdict line
# gives the run's wall time. The scan twins read the good fast top run, and the judge's twin the fast functional run.
TIMED_RUNS_slow := timed-scan-group-slow timed-scan-top-slow timed-capture-group-slow timed-capture-top-slow \
	timed-bist-slow timed-bist-stuck-slow timed-func-slow timed-bist-read-bad timed-capture-group-bad \
	timed-bist-reset-phase
TIMED_RUNS_fast := timed-scan-group-fast timed-scan-top-fast timed-capture-group-fast timed-capture-top-fast \
	timed-bist-fast timed-func-fast timed-bist-120-fast timed-capture-group-120-fast timed-scan-race-bad \
	timed-scan-hold-bad timed-func-bad timed-judge-bad timed-capture-map-bad

.PHONY: timed-all timed-corners timed-corner-slow timed-corner-fast
timed-corner-slow timed-corner-fast: timed-corner-%:
	@failed=0; for run in $(TIMED_RUNS_$*); do \
	    $(MAKE) --no-print-directory $$run || { failed=$$((failed + 1)); echo "$$run: FAILED"; }; done; \
	echo "timed runs at $*: $$failed of $(words $(TIMED_RUNS_$*)) failed"; [ $$failed -eq 0 ]

timed-corners: timed-sdf
	@$(MAKE) --no-print-directory timed-func-rtl
	@$(MAKE) --no-print-directory -j2 --output-sync=target timed-corner-slow timed-corner-fast

timed-all: timed-sdf
	@status=0; $(MAKE) --no-print-directory timed-sdf-check timed-sdf-bad || status=1; \
	$(MAKE) --no-print-directory timed-corners || status=1; exit $$status

# ---------------------------------------------------------------------------
# Hand-off views and IR reports of both levels, in build/handoff

include flow/handoff/handoff.mk

# ---------------------------------------------------------------------------
# Metal-only changes on a released base (release 1.3's timeout was one; from release 2.0 it is in the RTL)

include flow/eco/eco.mk

# ---------------------------------------------------------------------------
# Design descriptions of the 140 MHz grade: the 120 MHz ones with the core clock at 7.143 ns

GRADE_DESIGNS := designs/tsb_top_140.json:design.json designs/link_group_140.json:designs/link_group.json
.PHONY: grade-designs grade-designs-check grade-budgets
grade-designs:
	$(foreach pair,$(GRADE_DESIGNS),$(PYTHON) flow/common/grade_design.py $(word 2,$(subst :, ,$(pair))) $(word 1,$(subst :, ,$(pair))) --period 7.143 &&) true

grade-designs-check:
	$(foreach pair,$(GRADE_DESIGNS),$(PYTHON) flow/common/grade_design.py $(word 2,$(subst :, ,$(pair))) $(word 1,$(subst :, ,$(pair))) --period 7.143 --check &&) true
	@mkdir -p build/grade-designs
	sed 's/"period_ns": 7.143/"period_ns": 7.2/' designs/link_group_140.json > build/grade-designs/link_group_140_bad.json
	@if $(PYTHON) flow/common/grade_design.py designs/link_group.json build/grade-designs/link_group_140_bad.json --period 7.143 --check; then \
	    echo "the comparison passed a description with another period"; exit 1; fi
	@echo "the comparison fails on a description with another period"

# No budget of the 120 MHz grade may leave the partition less time inside than the 140 MHz grade; the check
# must refuse a grade file whose 120 MHz reset budget is the old 4.2 ns
grade-budgets:
	$(PYTHON) flow/common/grade_budgets.py constraints/core_grade.sdc
	@mkdir -p build/grade-designs
	$(PYTHON) tests/cases/grade_budget_bad.py constraints/core_grade.sdc build/grade-designs/core_grade_bad.sdc
	@if $(PYTHON) flow/common/grade_budgets.py build/grade-designs/core_grade_bad.sdc; then \
	    echo "the grade budget check passed a 120 MHz reset budget of 4.2 ns"; exit 1; fi
	@echo "the grade budget check fails on a 120 MHz reset budget of 4.2 ns"

# ---------------------------------------------------------------------------
# Sign-off and CI

# Every level from a clean checkout to GDS, the sign-off of each, partition first, then the own checks.
# tests/signoff_steps.sh runs the steps below in order and keeps a summary in build/signoff-run.
.PHONY: signoff signoff-link_group signoff-tsb_top record ci
signoff:
	THREADS=$(THREADS) tests/signoff_steps.sh

# Each level at 140 MHz, then the same layouts at 120 MHz
signoff-link_group: views-link_group
	signoff run signoff/link_group_140.toml
	signoff run signoff/link_group.toml

signoff-tsb_top: tsb_top-final
	signoff run signoff/tsb_top_140.toml
	signoff run signoff/tsb_top.toml

# runs/signoff.csv is written by the sign-off itself, from a whole run of each level on the committed layouts
record:
	signoff run signoff/link_group_140.toml --record
	signoff run signoff/link_group.toml --record
	signoff run signoff/tsb_top_140.toml --record
	signoff run signoff/tsb_top.toml --record

# What CI runs: the function checks, the partition's flow through placement with its proof and checks, and the
# constraint checks of both levels
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
ci:
	CI_FUNCTION_CHECKS=$(CI_FUNCTION_CHECKS) tests/ci_steps.sh

FORCE:
