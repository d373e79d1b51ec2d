# Tool command lines of the implementation flow, included by the project's Makefile

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_VIEWS ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

TOOL_VERSIONS = $(GATESYN) --version; $(LAYPNR) -version; $(EQCHECK) --version

# Synthesis of link_group: netlist, reports and the stages that guide equivalence
define synthesize_link_group
	rm -rf $(GROUP_SYNTH)/stages
	mkdir -p $(GROUP_SYNTH)
	SYNTH_OUT=$(GROUP_SYNTH) SYNTH_RTL="$(GROUP_RTL)" SYNTH_SDC=constraints/link_group_flow.sdc \
	SYNTH_THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) SRAM_VIEWS=$(SRAM_VIEWS) \
	$(GATESYN) tools/synth_link_group.tcl > $(GROUP_SYNTH)/synth.log 2>&1 || { tail -20 $(GROUP_SYNTH)/synth.log; exit 1; }
	grep -E "FLOW-040|FLOW-042|PROOF-001" $(GROUP_SYNTH)/synth.log
endef

# A stage of the stock layout flow, run by the router in place of OpenROAD, on the synthesized netlist
# (-o keeps the flow from synthesizing again)
define layout_stage
	cd $(GROUP_WORK) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$(abspath $(GROUP_CONFIG)) WORK_HOME=$(abspath $(GROUP_WORK)) \
	    OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) GROUP_SYNTH=$(abspath $(GROUP_SYNTH)) \
	    SRAM_VIEWS=$(SRAM_VIEWS) \
	    -o $(abspath $(GROUP_RESULTS))/1_2_yosys.v -o $(abspath $(GROUP_RESULTS))/1_2_yosys.sdc $(1)
endef

# The timing ECO (flow/eco/timing_eco.tcl) on the routed partition of a flow variant, by the router under
# the stock flow's run target, whose exit status is that of its log's tee: the summary's result line decides.
# $(call timing_eco_stage,VARIANT,SETUP_MARGIN,HOLD_MARGIN,REPORTS)
define timing_eco_stage
	rm -rf $(4)
	mkdir -p $(4)
	cd $(GROUP_WORK) && TECO_SETUP_MARGIN=$(2) TECO_HOLD_MARGIN=$(3) TECO_RULES=$(PLATFORM_DIR)/IHP_rcx_patterns.rules \
	    TECO_REPORTS=$(abspath $(4)) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$(abspath $(GROUP_CONFIG)) WORK_HOME=$(abspath $(GROUP_WORK)) FLOW_VARIANT=$(1) \
	    OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) GROUP_SYNTH=$(abspath $(GROUP_SYNTH)) SRAM_VIEWS=$(SRAM_VIEWS) \
	    RUN_SCRIPT=$(abspath flow/eco/timing_eco.tcl) RUN_LOG_NAME_STEM=5_4_timing_eco run > $(abspath $(4))/run.log 2>&1
	@cat $(4)/summary.txt
	@grep -q -E "^result: (no endpoint under the margins|repaired and routed again; 0 setup and 0 hold)" $(4)/summary.txt \
	    || { tail -20 $(4)/run.log; echo "TIMING ECO FAILED: see $(4)/run.log"; exit 1; }
endef

# A layout script of the project's own on the stage's database: $(call layout_script,SCRIPT,LOG,SETTINGS)
layout_script = cd $(GROUP_WORK) && env $(3) RESULTS_DIR=$(abspath $(GROUP_RESULTS)) REPORTS_DIR=$(abspath $(GROUP_REPORTS)) \
    PLATFORM_DIR=$(PLATFORM_DIR) SRAM_VIEWS=$(SRAM_VIEWS) FLOW_SDC=$(abspath constraints/link_group_flow.sdc) \
    $(LAYPNR) -no_init -threads $(THREADS) -exit $(abspath $(1)) > $(abspath $(2)) 2>&1 || { tail -20 $(abspath $(2)); exit 1; }

# Equivalence of the placed netlist with the RTL, scan held off
# The checker refuses symbolic links and inputs in its working folder, so it runs in the real folder with
# its inputs one level down. A register that resets to 1 is stored as its complement, since the kit's
# only flop with a set pin is a scan flop that synthesis may not use; the checker pairs such registers
# only under control_rule: off (in the job file), which leaves glitches on clocks and resets unchecked.
# The proof starts from two cycles of rst_n low, and registers without a reset may hold any value after it
# (unset_registers: chosen_after_reset); without the reset no relation between the registers is found.
GROUP_EQUIV = $(realpath $(GROUP))/equiv
define prove_link_group
	rm -rf $(GROUP_EQUIV) && mkdir -p $(GROUP_EQUIV)/in
	cp -r $(GROUP_SYNTH)/stages $(GROUP_EQUIV)/in/stages
	cp $(GROUP_RESULTS)/3_place_equiv.v $(GROUP_EQUIV)/in/placed.v
	$(GATESYN) ref --top link_group --lib $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	    --lib $(SRAM_VIEWS)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
	    --remove-port scan_out -o $(GROUP_EQUIV)/in/reference.v $(GROUP_RTL) > $(GROUP_EQUIV)/reference.log 2>&1
	sed -e 's|@STDCELL@|$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib|' \
	    -e 's|@SRAM@|$(SRAM_VIEWS)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib|' \
	    tools/equiv_link_group.yaml > $(GROUP_EQUIV)/job.yaml
	cd $(GROUP_EQUIV) && $(EQCHECK) --config job.yaml > equiv.log 2>&1; status=$$?; tail -5 equiv.log; \
	    if [ $$status -ne 0 ]; then echo "equivalence: exit $$status, not proved"; exit 1; fi
endef
