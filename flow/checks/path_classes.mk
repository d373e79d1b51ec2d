# Worst setup and hold path of each path class, for each level, mode and corner (flow/checks/path_classes.tcl)
#
#   make path-classes                     both levels on the final layouts, with the corners' extracted parasitics,
#                                         timed as sign-off times them
#   make path-classes PATH_STAGE=cts      both levels after clock tree synthesis, wires estimated from placement,
#                                         timed as the flow times them
#
# Each level writes one table a mode and corner, then build/path-classes/STAGE/LEVEL.tsv and a summary with the
# worst path of each class over all modes and corners. The worst path of each level, mode and corner is the
# class "all".

PATH_STAGE ?= final
PATH_BUILD ?= build/path-classes/$(PATH_STAGE)
PATH_MODES ?= func shift capture bist
PATH_CORNERS ?= slow fast
PATH_THREADS ?= 4

path_platform = $(FLOW_HOME)/platforms/ihp-sg13g2
path_sram = RM_IHPSG13_2P_512x32_c2_bm_bist
path_sram_dir = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
path_libs_slow = $(path_platform)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(path_sram_dir)/lib/$(path_sram)_slow_1p08V_125C.lib
path_libs_fast = $(path_platform)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(path_sram_dir)/lib/$(path_sram)_fast_1p32V_m55C.lib
path_lefs = $(path_platform)/lef/sg13g2_tech.lef $(path_platform)/lef/sg13g2_stdcell.lef $(path_sram_dir)/lef/$(path_sram).lef
path_rc = PLATFORM_DIR=$(path_platform) TECH_LEF=$(path_platform)/lef/sg13g2_tech.lef PC_RC=$(abspath flow/common/layer_rc.tcl)

# Database and parasitics of a level at the stage: $(call path_source_LEVEL,CORNER)
ifeq ($(PATH_STAGE),cts)
path_source_link_group = PC_ODB=$(GROUP_RESULTS)/4_cts.odb $(path_rc)
path_source_tsb_top = PC_ODB=$(TSB_TOP_RESULTS)/4_cts.odb $(path_rc)
else ifeq ($(PATH_STAGE),final)
path_source_link_group = PC_DEF=$(GROUP)/final/link_group.def PC_SPEF=$(GROUP)/views/link_group_$(1).spef
path_source_tsb_top = PC_DEF=$(TSB_TOP_FINAL)/tsb_top.def PC_SPEF=$(TSB_TOP_FINAL)/parasitics/tsb_top_$(1).spef
else
$(error PATH_STAGE is cts or final, not $(PATH_STAGE))
endif
path_lefs_link_group = $(path_lefs)
path_lefs_tsb_top = $(path_lefs) $(TSB_GROUP_VIEWS)/link_group.lef
path_libs_link_group = $(path_libs_$(1))
path_libs_tsb_top = $(path_libs_$(1)) $(TSB_GROUP_VIEWS)/link_group_$(1).lib

.PHONY: path-classes path-classes-link_group path-classes-tsb_top
path-classes: path-classes-link_group path-classes-tsb_top

path-classes-link_group path-classes-tsb_top: path-classes-%:
	@mkdir -p $(PATH_BUILD)/$*
	@status=0; for corner in $(PATH_CORNERS); do for mode in $(PATH_MODES); do \
	    table=$(PATH_BUILD)/$*/$${mode}_$$corner.tsv; log=$(PATH_BUILD)/$*/$${mode}_$$corner.log; rm -f $$table; \
	    if [ $$corner = slow ]; then source="$(call path_source_$*,slow)"; libs="$(call path_libs_$*,slow)"; \
	    else source="$(call path_source_$*,fast)"; libs="$(call path_libs_$*,fast)"; fi; \
	    env $$source PC_LEFS="$(path_lefs_$*)" PC_LEVEL=$* PC_MODE=$$mode PC_CORNER=$$corner PC_LIBS="$$libs" PC_OUT=$$table \
	        $(path_shell_$(PATH_STAGE)) flow/checks/path_classes.tcl > $$log 2>&1 || { status=1; echo "$*, $$mode, $$corner: failed, see $$log"; tail -5 $$log; }; \
	done; done; \
	$(PYTHON) flow/checks/path_summary.py $(PATH_BUILD)/$*/*.tsv --modes "$(PATH_MODES)" --corners "$(PATH_CORNERS)" \
	    -o $(PATH_BUILD)/$*.tsv | tee $(PATH_BUILD)/$*_summary.txt || status=1; \
	exit $$status

# The summary must fail on a table that is missing and on a row it cannot read, and the tables on SRAM clocks
# under their floor (the partition's final layout, or its tree with PATH_STAGE=cts)
.PHONY: path-classes-bad
path-classes-bad:
	@mkdir -p $(PATH_BUILD)/bad
	@if $(PYTHON) flow/checks/path_summary.py $(PATH_BUILD)/link_group/*.tsv --modes "$(PATH_MODES) scan" --corners "$(PATH_CORNERS)" \
	    -o $(PATH_BUILD)/bad/missing.tsv > $(PATH_BUILD)/bad/missing.log; then echo "the summary passed a missing mode"; exit 1; fi
	@grep -q "no table for mode scan" $(PATH_BUILD)/bad/missing.log || { echo "the summary failed, but not on the missing mode"; exit 1; }
	@printf 'level\tmode\tcorner\tclass\tcheck\tslack_ns\tstartpoint\tendpoint\nlink_group\tfunc\tslow\tall\tsetup\n' > $(PATH_BUILD)/bad/short.tsv
	@if $(PYTHON) flow/checks/path_summary.py $(PATH_BUILD)/bad/short.tsv --modes func --corners slow \
	    -o $(PATH_BUILD)/bad/short_out.tsv > $(PATH_BUILD)/bad/short.log; then echo "the summary passed a short row"; exit 1; fi
	@grep -q "unreadable row" $(PATH_BUILD)/bad/short.log || { echo "the summary failed, but not on the short row"; exit 1; }
	@echo "the path summary fails on a missing mode and on a short row"
	@if env $(call path_source_link_group,slow) PC_LEFS="$(path_lefs_link_group)" PC_LEVEL=link_group PC_MODE=func PC_CORNER=slow \
	    PC_LIBS="$(call path_libs_link_group,slow)" PC_OUT=$(PATH_BUILD)/bad/floor.tsv PC_EARLY_FLOOR=5.0 \
	    $(path_shell_$(PATH_STAGE)) flow/checks/path_classes.tcl > $(PATH_BUILD)/bad/floor.log 2>&1; then \
	    echo "the path classes passed SRAM clocks under a 5 ns floor"; exit 1; fi
	@grep -q "under the 5.0 ns floor" $(PATH_BUILD)/bad/floor.log || { echo "the path classes failed, but not on the floor"; tail -3 $(PATH_BUILD)/bad/floor.log; exit 1; }
	@echo "the path classes fail on SRAM clocks under a 5 ns floor"
