# Shift power and static IR drop of both levels on their final layouts

# Final layouts of the level flows, as the Makefile names them
SHIFT_IR_BUILD ?= build/shift-ir
SHIFT_GROUP_FINAL ?= $(or $(GROUP),build/flow-group)/final
SHIFT_GROUP_VIEWS ?= $(or $(TSB_GROUP_VIEWS),build/flow-group/views)
SHIFT_TOP_FINAL ?= $(or $(TSB_TOP_FINAL),build/flow-top/final)
SHIFT_TOP_SOURCES ?= signoff/tsb_top.sources.toml
SHIFT_THREADS ?= 4

# Activity of the full-toggle shift simulation, or SHIFT_ACTIVITY=standin for the flop-toggle estimate
SHIFT_ACTIVITY ?= $(firstword $(wildcard build/gatesim/shift_toggle.saif build/gatesim/shift_toggle.vcd))
SHIFT_TOP_SCOPE ?= scan_top_tb/dut
SHIFT_GROUPS = u_group0 u_group1 u_group2 u_group3

shift_platform = $(FLOW_HOME)/platforms/ihp-sg13g2
shift_sram = RM_IHPSG13_2P_512x32_c2_bm_bist
shift_sram_views = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Power corner: typical, as for the functional workload
shift_group_libs = $(shift_platform)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(shift_sram_views)/lib/$(shift_sram)_typ_1p20V_25C.lib
shift_group_lefs = $(shift_platform)/lef/sg13g2_tech.lef $(shift_platform)/lef/sg13g2_stdcell.lef \
	$(shift_sram_views)/lef/$(shift_sram).lef
shift_top_libs = $(shift_group_libs) $(SHIFT_GROUP_VIEWS)/link_group_typ.lib
shift_top_lefs = $(shift_group_lefs) $(SHIFT_GROUP_VIEWS)/link_group.lef

# $(call shift_ir_run,LEVEL,LABEL,DEF,SPEF,SDC,LIBS,LEFS,SCOPE,SOURCES)
define shift_ir_run
	@mkdir -p $(SHIFT_IR_BUILD)/$(2)
	@if [ -z "$(SHIFT_ACTIVITY)" ]; then \
	    echo "SHIFT IR FAIL: no shift activity in build/gatesim; run the full-toggle shift simulation," \
	         "or give SHIFT_ACTIVITY=standin for the flop-toggle estimate"; exit 1; fi
	SHIFT_LEVEL=$(1) SHIFT_LABEL=$(2) SHIFT_OUT=$(SHIFT_IR_BUILD)/$(2) SHIFT_DEF=$(3) SHIFT_SPEF=$(4) SHIFT_SDC=$(5) \
	SHIFT_LIBS="$(6)" SHIFT_LEFS="$(7)" SHIFT_ACTIVITY=$(SHIFT_ACTIVITY) SHIFT_SCOPE=$(8) SHIFT_SOURCES=$(9) \
	SHIFT_LIMITS=signoff/$(1).limits.toml SHIFT_BLOCK_POWER=$(SHIFT_IR_BUILD) \
	    openroad -no_init -threads $(SHIFT_THREADS) -exit flow/checks/shift_ir.tcl \
	    > $(SHIFT_IR_BUILD)/$(2)/shift_ir.log 2>&1 \
	    || { tail -20 $(SHIFT_IR_BUILD)/$(2)/shift_ir.log; echo "SHIFT IR FAIL: $(2)"; exit 1; }
	@cat $(SHIFT_IR_BUILD)/$(2)/$(1).rpt
endef

shift_ir_groups = $(addprefix shift-ir-,$(SHIFT_GROUPS))

.PHONY: shift-ir shift-ir-link_group shift-ir-tsb_top $(shift_ir_groups)
shift-ir: shift-ir-tsb_top

# Each placed copy of the partition with its own activity; the top takes their powers
shift-ir-link_group: $(shift_ir_groups)

$(shift_ir_groups): shift-ir-%:
	$(call shift_ir_run,link_group,$*,$(SHIFT_GROUP_FINAL)/link_group.def,$(SHIFT_GROUP_FINAL)/link_group.spef,constraints/link_group_shift.sdc,$(shift_group_libs),$(shift_group_lefs),$(SHIFT_TOP_SCOPE)/$*,)

shift-ir-tsb_top: shift-ir-link_group
	$(call shift_ir_run,tsb_top,tsb_top,$(SHIFT_TOP_FINAL)/tsb_top.def,$(SHIFT_TOP_FINAL)/tsb_top.spef,constraints/tsb_top_shift.sdc,$(shift_top_libs),$(shift_top_lefs),$(SHIFT_TOP_SCOPE),$(SHIFT_TOP_SOURCES))
