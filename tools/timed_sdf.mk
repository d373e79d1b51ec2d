# SDF of the final netlists for the timed gate-level runs, written by laypnr, and their checks
#   make timed-sdf          link_group, tsb_top_hier and tsb_top at slow and fast, and the BIST-path SDFs
#   make timed-sdf-check    zero-delay and annotation checks on every SDF that the runs read
#   make timed-sdf-bad      both checks on their broken inputs

PYTHON              ?= python3
TIMED_SDF_DIR       ?= build/timed/sdf
TIMED_SDF_THREADS   ?= 4
TIMED_SDF_LAYPNR    ?= /usr/local/bin/laypnr
TIMED_SDF_GROUP_V   ?= build/flow-group/final/link_group.v
TIMED_SDF_TOP_V     ?= build/flow-top/final/tsb_top.v
TIMED_SDF_VIEWS     ?= build/flow-group/views
TIMED_SDF_TOP_RC    ?= build/flow-top/final/parasitics
TIMED_SDF_CASE_SDC  ?= constraints/tsb_top_func.sdc
export CORE_GRADE   ?= 140

timed_sdf_platform = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
timed_sdf_sram = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist
timed_sdf_libs_slow = $(timed_sdf_platform)/sg13g2_stdcell_slow_1p08V_125C.lib $(timed_sdf_sram)_slow_1p08V_125C.lib
timed_sdf_libs_fast = $(timed_sdf_platform)/sg13g2_stdcell_fast_1p32V_m40C.lib $(timed_sdf_sram)_fast_1p32V_m55C.lib

# Without -compute_unused_arcs the writer leaves arcs that timing does not use (reset to Q, arcs from constants)
# at 0.000, so every SDF is written with it
TIMED_SDF_WRITE_OPTIONS ?= -compute_unused_arcs

TIMED_SDF_LEVELS := link_group tsb_top_hier tsb_top
TIMED_SDF_CORNERS := slow fast
TIMED_SDF_PLAIN := $(foreach level,$(TIMED_SDF_LEVELS),$(foreach corner,$(TIMED_SDF_CORNERS),$(TIMED_SDF_DIR)/$(level)_$(corner).sdf))
TIMED_SDF_BIST := $(foreach level,link_group tsb_top_hier,$(foreach corner,$(TIMED_SDF_CORNERS),$(TIMED_SDF_DIR)/$(level)_$(corner)_bist.sdf))

# Inputs of one level at one corner: $(call timed_sdf_inputs,LEVEL,CORNER)
timed_sdf_inputs = $(timed_sdf_libs_$(2)) flow/timed/sdf.tcl constraints/core_grade.sdc \
	$(if $(filter link_group,$(1)),$(TIMED_SDF_GROUP_V) $(TIMED_SDF_VIEWS)/link_group_$(2).spef constraints/link_group_sdf.sdc) \
	$(if $(filter tsb_top_hier,$(1)),$(TIMED_SDF_TOP_V) $(TIMED_SDF_GROUP_V) $(TIMED_SDF_TOP_RC)/tsb_top_$(2).spef $(TIMED_SDF_VIEWS)/link_group_$(2).spef constraints/tsb_top_sdf.sdc) \
	$(if $(filter tsb_top,$(1)),$(TIMED_SDF_TOP_V) $(TIMED_SDF_VIEWS)/link_group_$(2).lib $(TIMED_SDF_TOP_RC)/tsb_top_$(2).spef constraints/tsb_top_sdf.sdc)

# One laypnr session: $(call timed_sdf_write,LEVEL,CORNER,OUTPUT,LOG,CASE SDC,WRITE OPTIONS)
timed_sdf_write = SDF_LEVEL=$(1) SDF_CORNER=$(2) SDF_OUTPUT=$(3) SDF_LIBS="$(timed_sdf_libs_$(2))" \
	SDF_GROUP_NETLIST=$(TIMED_SDF_GROUP_V) SDF_TOP_NETLIST=$(TIMED_SDF_TOP_V) \
	SDF_GROUP_SPEF=$(TIMED_SDF_VIEWS)/link_group_$(2).spef SDF_GROUP_VIEW=$(TIMED_SDF_VIEWS)/link_group_$(2).lib \
	SDF_TOP_SPEF=$(TIMED_SDF_TOP_RC)/tsb_top_$(2).spef SDF_CASE_SDC=$(5) SDF_WRITE_OPTIONS="$(6)" \
	$(TIMED_SDF_LAYPNR) -no_init -threads $(TIMED_SDF_THREADS) -exit flow/timed/sdf.tcl > $(4) 2>&1

# Each SDF depends on a stamp that holds the hash of its inputs and is rewritten only when that hash changes
define timed_sdf_rules
$(TIMED_SDF_DIR)/stamps/$(1)_$(2).sha256: FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(call timed_sdf_inputs,$(1),$(2)); echo "core grade $(CORE_GRADE) options $(TIMED_SDF_WRITE_OPTIONS)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(TIMED_SDF_DIR)/$(1)_$(2).sdf: $(TIMED_SDF_DIR)/stamps/$(1)_$(2).sha256
	@start=$$$$(date +%s); \
	if $(call timed_sdf_write,$(1),$(2),$$@,$(TIMED_SDF_DIR)/$(1)_$(2).log,,$(TIMED_SDF_WRITE_OPTIONS)); then \
	    echo "SDF $(1) $(2): written in $$$$(( $$$$(date +%s) - start )) s, $$$$(grep -c CELLTYPE $$@) cells"; \
	    grep -h '^abstract taken out' $(TIMED_SDF_DIR)/$(1)_$(2).log || true; \
	else rm -f $$@; echo "SDF $(1) $(2): FAILED, see $(TIMED_SDF_DIR)/$(1)_$(2).log"; \
	    grep -m 5 'FAILED\|ERROR' $(TIMED_SDF_DIR)/$(1)_$(2).log; exit 1; fi
endef
$(foreach level,$(TIMED_SDF_LEVELS),$(foreach corner,$(TIMED_SDF_CORNERS),$(eval $(call timed_sdf_rules,$(level),$(corner)))))

# The SRAMs' BIST clock paths with the functional clock's values
$(TIMED_SDF_DIR)/%_bist.sdf: $(TIMED_SDF_DIR)/%.sdf flow/timed/bist_paths.py
	@$(PYTHON) flow/timed/bist_paths.py $< $@

.PHONY: timed-sdf timed-sdf-check timed-sdf-bad FORCE
FORCE:

timed-sdf: $(TIMED_SDF_PLAIN) $(TIMED_SDF_BIST)
	@echo "timed-sdf: $(words $(TIMED_SDF_PLAIN) $(TIMED_SDF_BIST)) SDF files in $(TIMED_SDF_DIR)"

# Checks of the SDF files that the runs read, and the zero-delay check of the hand-off SDF of the top.
# The slow runs take the SDF's maximum values and the fast runs its minimum.
TIMED_SDF_CHECKED ?= $(TIMED_SDF_BIST)
TIMED_SDF_HANDOFF ?= $(TIMED_SDF_DIR)/tsb_top_slow.sdf $(TIMED_SDF_DIR)/tsb_top_fast.sdf
timed_sdf_corner = $(if $(findstring _fast,$(notdir $(1))),fast,slow)
timed_sdf_component = $(if $(findstring _fast,$(notdir $(1))),min,max)
timed_sdf_netlists = $(if $(findstring tsb_top,$(notdir $(1))),--netlist $(TIMED_SDF_TOP_V))$(if $(findstring tsb_top_slow,$(notdir $(1)))$(findstring tsb_top_fast,$(notdir $(1))),, --netlist $(TIMED_SDF_GROUP_V))
timed_sdf_check_libs = $(timed_sdf_libs_$(call timed_sdf_corner,$(1)))$(if $(findstring tsb_top_slow,$(notdir $(1)))$(findstring tsb_top_fast,$(notdir $(1))), $(TIMED_SDF_VIEWS)/link_group_$(call timed_sdf_corner,$(1)).lib)

# $(call timed_sdf_zero,SDF,LOG[,REPORT]) and $(call timed_sdf_count,SDF,LOG)
timed_sdf_zero = $(PYTHON) flow/timed/zero_arcs.py --sdf $(1) --lib "$(call timed_sdf_check_libs,$(1))" \
	$(call timed_sdf_netlists,$(1)) --component $(call timed_sdf_component,$(1)) $(if $(3),--report $(3)) > $(2) 2>&1
timed_sdf_count = $(PYTHON) flow/timed/arc_count.py --sdf $(1) --lib "$(call timed_sdf_check_libs,$(1))" \
	$(call timed_sdf_netlists,$(1)) > $(2) 2>&1

# Each check's last line is its verdict
timed-sdf-check: $(TIMED_SDF_CHECKED) $(TIMED_SDF_HANDOFF)
	@mkdir -p $(TIMED_SDF_DIR)/check
	@start=$$(date +%s); failed=0; \
	$(foreach sdf,$(TIMED_SDF_CHECKED) $(TIMED_SDF_HANDOFF), \
	    $(call timed_sdf_zero,$(sdf),$(TIMED_SDF_DIR)/check/$(basename $(notdir $(sdf)))_zero.log) || failed=$$((failed + 1)); \
	    tail -n 1 $(TIMED_SDF_DIR)/check/$(basename $(notdir $(sdf)))_zero.log;) \
	$(foreach sdf,$(TIMED_SDF_CHECKED), \
	    $(call timed_sdf_count,$(sdf),$(TIMED_SDF_DIR)/check/$(basename $(notdir $(sdf)))_count.log) || failed=$$((failed + 1)); \
	    tail -n 1 $(TIMED_SDF_DIR)/check/$(basename $(notdir $(sdf)))_count.log;) \
	checks=$(words $(TIMED_SDF_CHECKED) $(TIMED_SDF_CHECKED) $(TIMED_SDF_HANDOFF)); \
	if [ $$failed -eq 0 ]; then echo "timed-sdf-check: $$checks checks pass in $$(( $$(date +%s) - start )) s"; \
	else echo "timed-sdf-check: FAIL, $$failed of $$checks checks failed, logs in $(TIMED_SDF_DIR)/check"; exit 1; fi

# Bad twins
# Annotation: the top's slow SDF without one SRAM's CELL entry; the count must name that instance alone.
# Annulled arcs: the top's slow SDF written under the functional mode's case analysis and without
# -compute_unused_arcs, as the writer does by default (with it, no arc is written at 0 under any case analysis);
# the zero-delay check must fail on annulled arcs alone and name the shift delay cell.
TIMED_SDF_BAD := $(TIMED_SDF_DIR)/bad
TIMED_SDF_DROPPED ?= u_group2/g_link[1].u_sram.u_macro
timed-sdf-bad: $(TIMED_SDF_DIR)/tsb_top_hier_slow_bist.sdf
	@mkdir -p $(TIMED_SDF_BAD)
	@start=$$(date +%s); \
	$(PYTHON) tests/cases/timed_sdf_drop_cell.py $< $(TIMED_SDF_BAD)/tsb_top_hier_slow_dropped.sdf '$(TIMED_SDF_DROPPED)' || exit 1; \
	if $(call timed_sdf_count,$(TIMED_SDF_BAD)/tsb_top_hier_slow_dropped.sdf,$(TIMED_SDF_BAD)/dropped_count.log); then \
	    echo "annotation twin: the count did not fail, see $(TIMED_SDF_BAD)/dropped_count.log"; exit 1; fi; \
	if [ "$$(grep -c '^miss: ' $(TIMED_SDF_BAD)/dropped_count.log)" -eq 1 ] && \
	   grep -qF 'miss: $(TIMED_SDF_DROPPED) (' $(TIMED_SDF_BAD)/dropped_count.log && \
	   tail -n 1 $(TIMED_SDF_BAD)/dropped_count.log | grep -q 'FAIL, 1 misses$$'; then \
	    echo "annotation twin: fails as it must in $$(( $$(date +%s) - start )) s"; grep '^miss: ' $(TIMED_SDF_BAD)/dropped_count.log; \
	else echo "annotation twin: failed for another reason, see $(TIMED_SDF_BAD)/dropped_count.log"; exit 1; fi
	@start=$$(date +%s); \
	$(call timed_sdf_write,tsb_top_hier,slow,$(TIMED_SDF_BAD)/tsb_top_hier_slow_func.sdf,$(TIMED_SDF_BAD)/func_sdf.log,$(TIMED_SDF_CASE_SDC),) \
	    || { echo "annulled-arc twin: the SDF was not written, see $(TIMED_SDF_BAD)/func_sdf.log"; exit 1; }; \
	if $(call timed_sdf_zero,$(TIMED_SDF_BAD)/tsb_top_hier_slow_func.sdf,$(TIMED_SDF_BAD)/func_zero.log,$(TIMED_SDF_BAD)/func_annulled.txt); then \
	    echo "annulled-arc twin: the zero-delay check did not fail, see $(TIMED_SDF_BAD)/func_zero.log"; exit 1; fi; \
	if [ "$$(grep -vc '^annulled' $(TIMED_SDF_BAD)/func_zero.log)" -eq 1 ] && \
	   tail -n 1 $(TIMED_SDF_BAD)/func_zero.log | grep -q 'FAIL, [0-9]* annulled$$' && \
	   grep -E '^shift_top_delay_0[0-9]* \(sg13g2_dlygate4sd3_1\): IOPATH A X' $(TIMED_SDF_BAD)/func_annulled.txt; then \
	    echo "annulled-arc twin: fails as it must in $$(( $$(date +%s) - start )) s"; tail -n 2 $(TIMED_SDF_BAD)/func_zero.log; \
	else echo "annulled-arc twin: failed for another reason, see $(TIMED_SDF_BAD)/func_zero.log"; exit 1; fi
