# Tool command lines of the metal-only change: gatesyn maps the change's cones, eqcheck lists the changed
# logic, and laypnr rewires the routed partition and finishes it under the stock flow

# The islands' logic kinds, the only cells that the cones may use
ECO_CELLS = sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_xor2_1 sg13g2_mux2_1 sg13g2_inv_2 sg13g2_buf_2

# $(call eco_map_cones,RTL,TOP,NETLIST,SDC)
define eco_map_cones
	mkdir -p $(dir $(3))
	ECO_CELLS="$(ECO_CELLS)" ECO_CONES_TOP=$(2) ECO_CONES_RTL=$(abspath $(1)) ECO_CONES_SDC=$(abspath $(4)) ECO_CONES_OUT=$(abspath $(3)) \
	PLATFORM_DIR=$(PLATFORM_DIR) $(GATESYN) tools/synth_eco_cones.tcl > $(3).log 2>&1 || { tail -20 $(3).log; exit 1; }
	tail -n 12 $(3).cells
endef

# Equivalence of the changed synthesis (golden) with the released netlist (candidate), with clock gates
# compared as cells, so that every changed point is listed: $(call eco_diff,CHANGED,RELEASED,DIR)
# Registers pair by name (registers: paired), with mode settled: with mode strict, registers that the two
# syntheses drive differently at their reset pins (some of the packer's) were left without a partner, and
# without the pairing some new registers were paired by behaviour with released ones.
# The checker refuses inputs in its working folder, so they go one folder down.
define eco_diff
	rm -rf $(3) && mkdir -p $(3)/in
	cp $(1) $(3)/in/changed.v
	cp $(2) $(3)/in/released.v
	printf '%s\n' "input_paths: ['in/changed.v', 'in/released.v']" \
	    "verilog_design1_top: link_group" "verilog_design2_top: link_group" \
	    "liberty_files: ['$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib', '$(SRAM_VIEWS)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib']" \
	    "mode: settled" "registers: paired" "clock_gates: as_cells" "clock: ['clk']" \
	    "constants: {scan_en: 0}" "control_rule: off" "max_reported_differences: 1000" \
	    "budget_wall_s: 900" "report_json: report.json" > $(3)/job.yaml
	cd $(3) && $(EQCHECK) --config job.yaml > diff.log 2>&1; status=$$?; tail -2 diff.log; \
	    if [ $$status -ne 1 ]; then echo "the equivalence ended with exit $$status, not with a list of differences"; exit 1; fi
endef

# Rewiring of the bound spares on the released routed database: $(call eco_rewire,START.odb,CONNECTIONS,OUT.odb,REPORTS)
define eco_rewire
	mkdir -p $(4) $(dir $(3))
	ECO_START=$(abspath $(1)) ECO_CONNECTIONS=$(abspath $(2)) ECO_OUT=$(abspath $(3)) ECO_REPORTS=$(abspath $(4)) \
	FASTROUTE_TCL=$(abspath flow/link_group/fastroute.tcl) MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
	    $(LAYPNR) -no_init -threads $(THREADS) -exit flow/eco/rewire.tcl > $(4)/rewire.log 2>&1 || { tail -20 $(4)/rewire.log; exit 1; }
	grep -E "^rewire:|Number of violations|ANT-000[12]" $(4)/rewire.log | tail -5
endef

# The stock flow's final report and GDS on the rewired database, as a flow variant of its own:
# $(call eco_finish,WORK,VARIANT)
define eco_finish
	cd $(1) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$(abspath $(GROUP_CONFIG)) WORK_HOME=$(abspath $(1)) FLOW_VARIANT=$(2) \
	    OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) GROUP_SYNTH=$(abspath $(GROUP_SYNTH)) SRAM_VIEWS=$(SRAM_VIEWS) \
	    -o $(abspath $(1))/results/ihp-sg13g2/link_group/$(2)/1_2_yosys.v \
	    -o $(abspath $(1))/results/ihp-sg13g2/link_group/$(2)/1_2_yosys.sdc do-finish do-gds > finish.log 2>&1 \
	    || { tail -20 $(1)/finish.log; exit 1; }
endef

# The top's GDS from its released DEF with the changed partition's GDS, by the stock flow's merge as a flow
# variant of its own: $(call eco_top_gds,DEF,WORK holding link_group_merge.gds,OUT.gds)
define eco_top_gds
	mkdir -p $(2)/results/ihp-sg13g2/tsb_top/$(ECO_NAME) $(2)/logs/ihp-sg13g2/tsb_top/$(ECO_NAME)
	cp $(1) $(2)/results/ihp-sg13g2/tsb_top/$(ECO_NAME)/6_final.def
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/tsb_top/config.mk) \
	    WORK_HOME=$(abspath $(2)) FLOW_VARIANT=$(ECO_NAME) \
	    TSB_GROUP_VIEWS=$(abspath $(ECO)/views) TSB_GROUP_GDS=$(abspath $(ECO)/final/link_group.gds) \
	    OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) do-gds > $(2)/gds.log 2>&1 || { tail -20 $(2)/gds.log; exit 1; }
	cp $(2)/results/ihp-sg13g2/tsb_top/$(ECO_NAME)/6_final.gds $(3)
endef
