# A metal-only change on a released base's layers
#
# Release 1.3 (the link-silence timeout on release 1.2's base) was built by these stages at its own commit.
# From release 2.0 the timeout is part of the RTL, and these stages wait for the next change on the 2.0 base:
# it sets ECO_NAME=NAME and brings eco/NAME.patch, eco/NAME_points.tsv, eco/NAME_cones.v and eco/NAME_cones.sdc;
# ECO_BASE names the release whose recorded GDS digests (runs/handoff/ECO_BASE_*_gds.tsv) the base must equal.
#
#   make eco-base-digest     the rebuilt base GDS of both levels against the recorded digest
#   make eco-src             the patched copy of the RTL, model and testbench
#   make eco-partition       synthesis, changed logic, cones, binding, rewiring, final views of the partition
#   make eco-top             the top's GDS with the changed partition, and its timing on the new views

ECO_NAME ?=
ECO_BASE ?= release_2_0

ifneq ($(ECO_NAME),)
ECO := build/eco/$(ECO_NAME)
ECO_SRC := $(ECO)/src
ECO_PATCH := eco/$(ECO_NAME).patch
ECO_STAMPS := $(ECO)/stamps
ECO_SYNTH := $(ECO)/synth
ECO_WORK := $(ECO)/layout
ECO_RESULTS := $(ECO_WORK)/results/ihp-sg13g2/link_group/$(ECO_NAME)
ECO_REPORTS := $(ECO_WORK)/reports/ihp-sg13g2/link_group/$(ECO_NAME)
ECO_GROUP_RTL := $(addprefix $(ECO_SRC)/,$(GROUP_RTL))
ECO_DIGESTS := runs/handoff
ECO_LAYERS := Metal1,Via1,Metal2,Via2,Metal3,Via3,Metal4,Via4,Metal5
ECO_REACH ?= 900
ECO_LYP = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

include tools/eco.mk

define eco_stamp
$(ECO_STAMPS)/$(1).sha256: $(3) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); $$(TOOL_VERSIONS); } > $$@.new 2>&1
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(ECO_NAME) $(1): inputs changed"; fi
endef

ECO_SOURCES = $(sort $(wildcard rtl/*.v model/*.sv tb/*.sv tb/*.v tb/*.mk)) designs/link_group.json design.json

$(eval $(call eco_stamp,src,$(ECO_PATCH) $(ECO_SOURCES) flow/eco/relocate_design.py))
$(eval $(call eco_stamp,synth,$(ECO_STAMPS)/src.sha256 tools/synth_link_group.tcl tools/flow.mk $(GROUP_SDC),$(ECO)/src.done))
$(eval $(call eco_stamp,diff,$(ECO_STAMPS)/synth.sha256 $(GROUP)/final/link_group.v flow/eco/changed_points.py eco/$(ECO_NAME)_points.tsv tools/eco.mk,$(ECO_SYNTH)/link_group.v $(GROUP)/final.done))
$(eval $(call eco_stamp,cones,eco/$(ECO_NAME)_cones.v eco/$(ECO_NAME)_cones.sdc tools/synth_eco_cones.tcl tools/eco.mk))
$(eval $(call eco_stamp,bind,$(ECO_STAMPS)/cones.sha256 $(ECO_STAMPS)/diff.sha256 $(GROUP)/final/link_group.def flow/eco/bind_spares.py,$(ECO)/diff.done $(ECO)/cones/cones.v))
$(eval $(call eco_stamp,rewire,$(ECO_STAMPS)/bind.sha256 $(GROUP_RESULTS)/6_final.odb flow/eco/rewire.tcl flow/link_group/fastroute.tcl,$(ECO)/bind.done))
$(eval $(call eco_stamp,views,$(ECO_STAMPS)/rewire.sha256 $(GROUP_FLOW)/views.tcl $(GROUP_MODE_SDC),$(ECO)/final.done))

# ---------------------------------------------------------------------------
# The base against its recorded digest, before any edit

.PHONY: eco-base-digest eco-base-digest-bad
eco-base-digest: $(GROUP)/final.done $(TSB_TOP_BUILD)/layout.done
	@mkdir -p $(ECO)/digest
	$(PYTHON_EXE) flow/handoff/gds_digest.py $(GROUP)/final/link_group.gds --lyp $(ECO_LYP) -o $(ECO)/digest/link_group.tsv
	$(PYTHON) flow/handoff/digest_compare.py $(ECO_DIGESTS)/$(ECO_BASE)_link_group_gds.tsv $(ECO)/digest/link_group.tsv --same
	$(PYTHON_EXE) flow/handoff/gds_digest.py $(TSB_TOP_FINAL)/tsb_top.gds --lyp $(ECO_LYP) -o $(ECO)/digest/tsb_top.tsv
	$(PYTHON) flow/handoff/digest_compare.py $(ECO_DIGESTS)/$(ECO_BASE)_tsb_top_gds.tsv $(ECO)/digest/tsb_top.tsv --same
	touch $(ECO)/digest/base.done

# The same comparison must fail on a base with one Metal3 shape moved and on a digest with a layer missing
eco-base-digest-bad: $(GROUP)/final.done
	@mkdir -p $(ECO)/digest-bad
	$(PYTHON_EXE) tests/cases/digest_bad_gds.py $(GROUP)/final/link_group.gds $(ECO)/digest-bad/moved.gds
	$(PYTHON_EXE) flow/handoff/gds_digest.py $(ECO)/digest-bad/moved.gds --lyp $(ECO_LYP) -o $(ECO)/digest-bad/moved.tsv
	if $(PYTHON) flow/handoff/digest_compare.py $(ECO_DIGESTS)/$(ECO_BASE)_link_group_gds.tsv $(ECO)/digest-bad/moved.tsv --same; then \
	    echo "the digest comparison passed a moved shape"; exit 1; fi
	grep -v "Metal3.drawing" $(ECO_DIGESTS)/$(ECO_BASE)_link_group_gds.tsv > $(ECO)/digest-bad/missing.tsv
	if $(PYTHON) flow/handoff/digest_compare.py $(ECO_DIGESTS)/$(ECO_BASE)_link_group_gds.tsv $(ECO)/digest-bad/missing.tsv --same; then \
	    echo "the digest comparison passed a missing layer"; exit 1; fi
	@echo "the digest comparison fails on both bad inputs"

# ---------------------------------------------------------------------------
# Patched copy of the sources

.PHONY: eco-src
eco-src: $(ECO)/src.done

$(ECO)/src.done: $(ECO_STAMPS)/src.sha256
	rm -rf $(ECO_SRC) $@
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb designs design.json $(ECO_SRC)/
	cd $(ECO_SRC) && patch -p1 --quiet --no-backup-if-mismatch < $(abspath $(ECO_PATCH))
	$(PYTHON) flow/eco/relocate_design.py $(ECO_SRC)/designs/link_group.json --root $(ECO_SRC) -o $(ECO)/link_group.json
	$(PYTHON) flow/eco/relocate_design.py $(ECO_SRC)/design.json --root $(ECO_SRC) -o $(ECO)/tsb_top.json
	touch $@

# ---------------------------------------------------------------------------
# Partition

.PHONY: eco-synth eco-diff eco-cones eco-bind eco-rewire eco-final eco-views eco-partition
eco-synth: $(ECO_SYNTH)/link_group.v
eco-diff: $(ECO)/diff.done
eco-cones: $(ECO)/cones/cones.v
eco-bind: $(ECO)/bind.done
eco-rewire: $(ECO)/rewire.done
eco-final: $(ECO)/final.done
eco-views: $(ECO)/views.done
eco-partition: eco-views

# The changed RTL, synthesized as for a release; sign-off's equivalence compares the final netlist with it
$(ECO_SYNTH)/link_group.v: private GROUP_SYNTH = $(ECO_SYNTH)
$(ECO_SYNTH)/link_group.v: private GROUP_RTL = $(ECO_GROUP_RTL)
$(ECO_SYNTH)/link_group.v: $(ECO_STAMPS)/synth.sha256
	$(synthesize_link_group)

# Changed logic: new registers, and compare points whose function differs
$(ECO)/diff.done: $(ECO_STAMPS)/diff.sha256
	rm -f $@
	$(call eco_diff,$(ECO_SYNTH)/link_group.v,$(GROUP)/final/link_group.v,$(realpath $(ECO))/diff)
	$(PYTHON) flow/eco/changed_points.py $(ECO)/diff/report.json --points eco/$(ECO_NAME)_points.tsv -o $(ECO)/diff/changed.tsv
	touch $@

# The change's cones, cut at its compare points, with the islands' kinds alone
$(ECO)/cones/cones.v: $(ECO_STAMPS)/cones.sha256
	$(call eco_map_cones,eco/$(ECO_NAME)_cones.v,$(ECO_NAME)_cones,$@,eco/$(ECO_NAME)_cones.sdc)

# Each cell and new register to a free spare of its kind
$(ECO)/bind.done: $(ECO_STAMPS)/bind.sha256
	rm -f $@
	mkdir -p $(ECO)/bind
	set -o pipefail; $(PYTHON) flow/eco/bind_spares.py --def $(GROUP)/final/link_group.def --cones $(ECO)/cones/cones.v \
	    --points eco/$(ECO_NAME)_points.tsv --reach $(ECO_REACH) --prefix eco_$(ECO_NAME)_ \
	    --map $(ECO)/bind/map.tsv --connections $(ECO)/bind/connections.tcl | tee $(ECO)/bind/summary.txt
	touch $@

# Metal and vias only, on the rebuilt routed database of the base
$(ECO)/rewire.done: $(ECO_STAMPS)/rewire.sha256
	rm -rf $@ $(ECO_WORK) $(ECO)/final.done $(ECO)/views.done
	mkdir -p $(ECO_RESULTS)
	$(call eco_rewire,$(GROUP_RESULTS)/6_final.odb,$(ECO)/bind/connections.tcl,$(ECO_RESULTS)/5_route.odb,$(ECO_REPORTS))
	touch $@

# Parasitics, netlist and GDS by the stock flow's final steps; the hand-off copies go to final/
$(ECO)/final.done: $(ECO)/rewire.done
	rm -f $@
	cp $(GROUP_RESULTS)/5_route.sdc $(GROUP_RESULTS)/1_2_yosys.v $(GROUP_RESULTS)/1_2_yosys.sdc $(ECO_RESULTS)/
	$(call eco_finish,$(ECO_WORK),$(ECO_NAME))
	mkdir -p $(ECO)/final
	for kind in def gds v odb sdc spef; do cp $(ECO_RESULTS)/6_final.$$kind $(ECO)/final/link_group.$$kind; done
	$(PYTHON_EXE) flow/handoff/gds_digest.py $(ECO)/final/link_group.gds --lyp $(ECO_LYP) -o $(ECO)/final/link_group_gds.tsv
	$(PYTHON) flow/handoff/digest_compare.py $(ECO_DIGESTS)/$(ECO_BASE)_link_group_gds.tsv $(ECO)/final/link_group_gds.tsv \
	    --may-change $(ECO_LAYERS) -o $(ECO)/final/link_group_layers.tsv
	touch $@

# Timing views for the top, one corner a session
$(ECO)/views.done: $(ECO_STAMPS)/views.sha256
	rm -f $@
	mkdir -p $(ECO)/views
	for corner in fast typ slow; do \
	    ( $(call layout_script,$(GROUP_FLOW)/views.tcl,$(ECO)/views/views_$$corner.log,VIEW_CORNER=$$corner VIEWS_DIR=$(abspath $(ECO)/views)) ) || exit 1; done
	touch $@

$(ECO)/views.done: private GROUP_WORK = $(ECO_WORK)
$(ECO)/views.done: private GROUP_RESULTS = $(ECO_RESULTS)
$(ECO)/views.done: private GROUP_REPORTS = $(ECO_REPORTS)

# ---------------------------------------------------------------------------
# Top: its own layout is the base's; only its GDS takes the changed partition

ECO_TOP := $(ECO)/top
.PHONY: eco-top
eco-top: $(ECO_TOP)/top.done

$(ECO_TOP)/top.done: $(ECO)/views.done $(TSB_TOP_BUILD)/layout.done
	rm -rf $@ $(ECO_TOP)
	mkdir -p $(ECO_TOP)/final $(ECO_TOP)/orfs
	$(PYTHON_EXE) flow/tsb_top/group_gds_for_merge.py --gds $(ECO)/final/link_group.gds --out $(ECO_TOP)/orfs/link_group_merge.gds \
	    --kit $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds
	$(call eco_top_gds,$(TSB_TOP_FINAL)/tsb_top.def,$(ECO_TOP)/orfs,$(ECO_TOP)/final/tsb_top.gds)
	for kind in def v sdc spef odb; do cp $(TSB_TOP_FINAL)/tsb_top.$$kind $(ECO_TOP)/final/; done
	cp -r $(TSB_TOP_FINAL)/parasitics $(ECO_TOP)/final/
	$(PYTHON_EXE) flow/handoff/gds_digest.py $(ECO_TOP)/final/tsb_top.gds --lyp $(ECO_LYP) -o $(ECO_TOP)/final/tsb_top_gds.tsv
	$(PYTHON) flow/handoff/digest_compare.py $(ECO_DIGESTS)/$(ECO_BASE)_tsb_top_gds.tsv $(ECO_TOP)/final/tsb_top_gds.tsv \
	    --may-change $(ECO_LAYERS) -o $(ECO_TOP)/final/tsb_top_layers.tsv
	@echo "the top's own wiring and placements, the partitions taken as placed blocks, against the base's rebuild"
	$(PYTHON_EXE) flow/handoff/gds_digest.py $(TSB_TOP_FINAL)/tsb_top.gds --opaque link_group -o $(ECO_TOP)/final/base_own_gds.tsv
	$(PYTHON_EXE) flow/handoff/gds_digest.py $(ECO_TOP)/final/tsb_top.gds --opaque link_group -o $(ECO_TOP)/final/tsb_top_own_gds.tsv
	$(PYTHON) flow/handoff/digest_compare.py $(ECO_TOP)/final/base_own_gds.tsv $(ECO_TOP)/final/tsb_top_own_gds.tsv --same
	touch $@

# ---------------------------------------------------------------------------
# Hand-off of the change: the views of both levels from the changed layouts, the map, the inventories, the
# GDS layers that changed against the base, and the partition's abstract against the base's

HANDOFF_CHANGE := build/handoff-$(ECO_NAME)
.PHONY: handoff-change
handoff: handoff-change

handoff-change:
	$(MAKE) --no-print-directory handoff-views HANDOFF_BUILD=$(HANDOFF_CHANGE) HANDOFF_GROUP_FINAL=$(ECO)/final \
	    HANDOFF_GROUP_RESULTS=$(ECO_RESULTS) HANDOFF_GROUP_VIEWS=$(ECO)/views HANDOFF_TOP_FINAL=$(ECO_TOP)/final \
	    HANDOFF_BENCH="$(ECO_SRC)/model/tsb_model.sv $(ECO_SRC)/tb/tsb_tb.sv" HANDOFF_GROUP_MAP=$(ECO)/bind/map.tsv \
	    HANDOFF_SHIFT_VCD=$(ECO)/gatesim/shift_toggle.vcd HANDOFF_SHIFT_NOTE=$(ECO)/gatesim/shift_toggle.txt
	mkdir -p $(HANDOFF_CHANGE)/change
	cp $(ECO)/bind/map.tsv $(HANDOFF_CHANGE)/change/spare_map.tsv
	cp $(ECO)/diff/changed.tsv $(HANDOFF_CHANGE)/change/changed_points.tsv
	cp $(ECO)/final/link_group_layers.tsv $(HANDOFF_CHANGE)/change/link_group_gds_layers.tsv
	cp $(ECO_TOP)/final/tsb_top_layers.tsv $(HANDOFF_CHANGE)/change/tsb_top_gds_layers.tsv
	cp $(ECO_PATCH) $(HANDOFF_CHANGE)/change/
	if cmp -s <(grep -v '^#' $(ECO)/views/link_group.lef) <(grep -v '^#' $(GROUP)/views/link_group.lef); then \
	    echo "the partition's abstract equals the base's" > $(HANDOFF_CHANGE)/change/lef_comparison.txt; \
	else diff <(grep -v '^#' $(GROUP)/views/link_group.lef) <(grep -v '^#' $(ECO)/views/link_group.lef) \
	    > $(HANDOFF_CHANGE)/change/lef_comparison.txt; echo "the partition's abstract differs from the base's"; exit 1; fi
	cat $(HANDOFF_CHANGE)/change/lef_comparison.txt

else
# With no change named, every stage of a change stops with the reason
.PHONY: eco-base-digest eco-base-digest-bad eco-src eco-synth eco-diff eco-cones eco-bind eco-rewire eco-final eco-views eco-partition eco-top handoff-change
eco-base-digest eco-base-digest-bad eco-src eco-synth eco-diff eco-cones eco-bind eco-rewire eco-final eco-views eco-partition eco-top handoff-change:
	@echo "$@: no metal-only change is named; give ECO_NAME=NAME with eco/NAME.patch and its points and cones"; exit 1
endif
