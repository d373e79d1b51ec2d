# Make targets of the tsb_top level: synthesis, then the layout flow from floorplan to GDS

TSB_TOP_BUILD ?= build/flow-top
TSB_GROUP_VIEWS ?= build/flow-group/views
TSB_GROUP_GDS ?= build/flow-group/final/link_group.gds
TSB_TOP_RESULTS = $(TSB_TOP_BUILD)/orfs/results/ihp-sg13g2/tsb_top/base
TSB_TOP_REPORTS = $(TSB_TOP_BUILD)/orfs/reports/ihp-sg13g2/tsb_top/base
TSB_TOP_LOGS = $(TSB_TOP_BUILD)/orfs/logs/ihp-sg13g2/tsb_top/base
TSB_TOP_FINAL = $(TSB_TOP_BUILD)/final

ifndef tsb_top_gatesyn
include tools/tsb_top.mk
endif

TSB_TOP_RTL = $(sort $(wildcard rtl/*.v))
TSB_TOP_GROUP_VIEWS = $(TSB_GROUP_VIEWS)/link_group.lef $(TSB_GROUP_VIEWS)/link_group_slow.lib \
	$(TSB_GROUP_VIEWS)/link_group_typ.lib $(TSB_GROUP_VIEWS)/link_group_fast.lib
TSB_TOP_SDC = constraints/tsb_top_func.sdc constraints/tsb_top_common.sdc constraints/tsb_top_core.sdc constraints/core_grade.sdc
TSB_TOP_MODES = func shift capture bist

.PHONY: tsb_top-synth tsb_top-floorplan tsb_top-sources tsb_top-place tsb_top-cts tsb_top-grt \
	tsb_top-route tsb_top-final tsb_top-timing tsb_top-picture tsb_top-early tsb_top-clean

tsb_top-synth: $(TSB_TOP_BUILD)/synth/tsb_top.v

# Content stamps
# A stamp holds the hashes of its stage's inputs and is rewritten only when they change, so a file that is
# touched but not changed redoes nothing. The hashes name files relative to the repository, so the stamps
# belong to one build folder.
TSB_TOP_STAMPS = $(TSB_TOP_BUILD)/stamps
TSB_TOP_LAYOUT_INPUTS = $(TSB_TOP_BUILD)/synth/tsb_top.v $(TSB_TOP_GROUP_VIEWS) $(TSB_GROUP_GDS) \
	$(sort $(wildcard flow/tsb_top/*.tcl)) flow/common/layer_rc.tcl flow/common/spares.tcl flow/link_group/macro_clocks.tcl \
	flow/tsb_top/config.mk flow/tsb_top/tsb_top.mk \
	$(sort $(wildcard constraints/tsb_top_*.sdc)) constraints/core_grade.sdc tools/tsb_top.mk

define tsb_top_stamp
$(TSB_TOP_STAMPS)/$(1).sha256: $(3) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo "core grade $(CORE_GRADE)"; $$(TOOL_VERSIONS); } > $$@.new 2>&1
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "tsb_top $(1): inputs changed"; fi
endef

$(eval $(call tsb_top_stamp,synth,$(TSB_TOP_RTL) $(TSB_TOP_SDC) $(TSB_TOP_GROUP_VIEWS) tools/tsb_top.mk))
$(eval $(call tsb_top_stamp,layout,$(TSB_TOP_LAYOUT_INPUTS),$(TSB_TOP_BUILD)/synth/tsb_top.v))

$(TSB_TOP_BUILD)/synth/tsb_top.v: $(TSB_TOP_STAMPS)/synth.sha256
	@mkdir -p $(@D)
	$(tsb_top_gatesyn) -o $@.partial $(TSB_TOP_RTL) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	mv $@.partial $@

# The whole layout from a clean flow folder, redone when any of its inputs changes
.PHONY: tsb_top-layout
tsb_top-layout: $(TSB_TOP_BUILD)/layout.done

$(TSB_TOP_BUILD)/layout.done: $(TSB_TOP_STAMPS)/layout.sha256
	rm -rf $@ $(TSB_TOP_BUILD)/orfs $(TSB_TOP_FINAL) $(TSB_TOP_BUILD)/timing
	$(MAKE) --no-print-directory TSB_TOP_BUILD=$(TSB_TOP_BUILD) tsb_top-final tsb_top-timing tsb_top-picture
	touch $@

# The flow starts from our netlist. Its SDC only sources the committed one, so
# that the constraints can find their neighbours by their own path.
$(TSB_TOP_RESULTS)/1_2_yosys.v: $(TSB_TOP_BUILD)/synth/tsb_top.v
	@mkdir -p $(@D)
	cp $< $@
	echo "source $(abspath constraints/tsb_top_flow.sdc)" > $(TSB_TOP_RESULTS)/1_2_yosys.sdc
	touch $(TSB_TOP_RESULTS)/1_1_yosys_canonicalize.rtlil

tsb_top-floorplan: $(TSB_TOP_RESULTS)/1_2_yosys.v
	$(tsb_top_orfs) floorplan

# The supply taps follow the ring, so the committed copy is renewed from each floorplan
tsb_top-sources: tsb_top-floorplan
	cp $(TSB_TOP_RESULTS)/power_sources.toml signoff/tsb_top.sources.toml

# Placement with the scan swap and stitch, then slow-corner timing on placement parasitics
tsb_top-place: $(TSB_TOP_RESULTS)/1_2_yosys.v
	$(tsb_top_orfs) place
	TSB_ODB=$(TSB_TOP_RESULTS)/3_place.odb TSB_SDC=$(TSB_TOP_RESULTS)/3_place.sdc \
	TSB_SLOW_LIBS="$(tsb_top_slow_libs)" \
		$(tsb_top_laypnr) flow/tsb_top/report_place.tcl > $(TSB_TOP_REPORTS)/place_timing.rpt 2>&1
	grep -E "^(cells|wns|tns|worst)" $(TSB_TOP_REPORTS)/place_timing.rpt
	cat $(TSB_TOP_REPORTS)/scan_segments.txt

tsb_top-cts: tsb_top-place
	$(tsb_top_orfs) cts
	$(call tsb_top_edges,4_cts.odb,)

# Global routing alone, so that detailed routing starts only from a clean one
tsb_top-grt: tsb_top-cts
	$(tsb_top_orfs) grt
	$(call tsb_top_grt_clean,$(TSB_TOP_LOGS)/5_1_grt.log)

tsb_top-route: tsb_top-grt
	$(tsb_top_orfs) route
	$(call tsb_top_route_clean,$(TSB_TOP_LOGS)/5_2_route.log)

# Final database, parasitics and merged GDS; the hand-off copies go to final/, with the parasitics of
# each corner as sign-off extracts them
tsb_top-final: tsb_top-route
	$(or $(PYTHON_EXE),python3) flow/tsb_top/group_gds_for_merge.py --gds $(TSB_GROUP_GDS) --out $(TSB_TOP_BUILD)/orfs/link_group_merge.gds \
	    --kit $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds
	$(tsb_top_orfs) finish
	mkdir -p $(TSB_TOP_FINAL)
	for kind in def gds v odb sdc spef; do cp $(TSB_TOP_RESULTS)/6_final.$$kind $(TSB_TOP_FINAL)/tsb_top.$$kind; done
	$(call tsb_top_parasitics,$(TSB_TOP_FINAL)/tsb_top.def,$(TSB_TOP_FINAL)/parasitics,$(TSB_TOP_FINAL)/parasitics.log)

# Every mode at the slow and the fast corner on the final layout, one corner a session
tsb_top-timing: tsb_top-final
	@mkdir -p $(TSB_TOP_BUILD)/timing
	status=0; for corner in slow fast; do for mode in $(TSB_TOP_MODES); do \
	    report=$(TSB_TOP_BUILD)/timing/$${mode}_$$corner.rpt; \
	    TSB_CORNER=$$corner TSB_MODE=$$mode TSB_DEF=$(TSB_TOP_FINAL)/tsb_top.def TSB_SPEF=$(TSB_TOP_FINAL)/parasitics/tsb_top_$$corner.spef \
	    TSB_SLOW_LIBS="$(tsb_top_slow_libs)" TSB_FAST_LIBS="$(tsb_top_fast_libs)" TSB_MACRO_LEFS="$(tsb_top_macro_lefs)" \
	    $(tsb_top_laypnr) flow/tsb_top/report_timing.tcl > $$report 2>&1 || { status=1; echo "$$report: failed"; }; \
	    grep -H "^summary" $$report || status=1; done; done; exit $$status
	$(call tsb_top_edges,6_final.odb,$(abspath $(TSB_TOP_FINAL)/parasitics/tsb_top))

tsb_top-picture: tsb_top-final
	TSB_DEF=$(TSB_TOP_FINAL)/tsb_top.def TSB_MACRO_LEFS="$(tsb_top_macro_lefs)" TSB_PICTURE=$(TSB_TOP_BUILD)/tsb_top.png \
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/tsb_top/picture.tcl > $(TSB_TOP_BUILD)/picture.log 2>&1 \
	    || { tail -5 $(TSB_TOP_BUILD)/picture.log; exit 1; }

tsb_top-early: $(TSB_TOP_BUILD)/synth/tsb_top.v
	signoff run signoff/tsb_top_140.toml --early $<

tsb_top-clean:
	rm -rf $(TSB_TOP_BUILD)/synth $(TSB_TOP_BUILD)/orfs $(TSB_TOP_FINAL) $(TSB_TOP_BUILD)/timing
