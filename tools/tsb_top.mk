# Tool command lines of the tsb_top level: gatesyn for synthesis, laypnr under the stock flow for layout

TSB_TOP_THREADS ?= 4
TSB_TOP_GATESYN ?= gatesyn
TSB_TOP_LAYPNR ?= /usr/local/bin/laypnr

tsb_top_platform = $(FLOW_HOME)/platforms/ihp-sg13g2
tsb_top_sram = RM_IHPSG13_2P_512x32_c2_bm_bist
tsb_top_sram_dir = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Cells kept out of synthesis: the platform's list, scan flops (swapped in after
# the floorplan) and delay cells (left to hold repair)
tsb_top_dont_use = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 'sg13g2_sdf*' 'sg13g2_dlygate*'

# Synthesis: the groups stay instances of their abstract, macros' Liberty goes last
tsb_top_gatesyn = $(TSB_TOP_GATESYN) --top tsb_top --threads $(TSB_TOP_THREADS) \
	--lib $(tsb_top_platform)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	--lib $(tsb_top_sram_dir)/lib/$(tsb_top_sram)_slow_1p08V_125C.lib \
	--lib $(TSB_GROUP_VIEWS)/link_group_slow.lib \
	--lef $(tsb_top_platform)/lef/sg13g2_tech.lef \
	--lef $(tsb_top_platform)/lef/sg13g2_stdcell.lef \
	--lef $(tsb_top_sram_dir)/lef/$(tsb_top_sram).lef \
	--lef $(TSB_GROUP_VIEWS)/link_group.lef \
	--blackbox link_group \
	$(foreach cell,$(tsb_top_dont_use),--dont-use $(cell)) \
	--tie-cells sg13g2_tielo L_LO sg13g2_tiehi L_HI \
	--sdc constraints/tsb_top_func.sdc --sdc-dir /opt/signoff --sdc-dir constraints \
	--same-polarity --registers keep \
	--stat $(TSB_TOP_BUILD)/synth/tsb_top.stat

# Layout: the stock flow on laypnr, from our netlist. -o keeps make from
# synthesizing again with the flow's own script.
tsb_top_orfs = $(MAKE) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/tsb_top/config.mk) \
	WORK_HOME=$(abspath $(TSB_TOP_BUILD)/orfs) \
	TSB_GROUP_VIEWS=$(abspath $(TSB_GROUP_VIEWS)) TSB_GROUP_GDS=$(abspath $(TSB_GROUP_GDS)) \
	OPENROAD_EXE=$(TSB_TOP_LAYPNR) NUM_CORES=$(TSB_TOP_THREADS) \
	-o $(abspath $(TSB_TOP_RESULTS))/1_2_yosys.v -o $(abspath $(TSB_TOP_RESULTS))/1_2_yosys.sdc \
	-o $(abspath $(TSB_TOP_RESULTS))/1_1_yosys_canonicalize.rtlil

# One laypnr session on a saved stage
tsb_top_laypnr = $(TSB_TOP_LAYPNR) -threads $(TSB_TOP_THREADS) -exit

tsb_top_slow_libs = $(tsb_top_platform)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(tsb_top_sram_dir)/lib/$(tsb_top_sram)_slow_1p08V_125C.lib $(TSB_GROUP_VIEWS)/link_group_slow.lib
tsb_top_macro_lefs = $(tsb_top_sram_dir)/lef/$(tsb_top_sram).lef $(TSB_GROUP_VIEWS)/link_group.lef
tsb_top_fast_libs = $(tsb_top_platform)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(tsb_top_sram_dir)/lib/$(tsb_top_sram)_fast_1p32V_m55C.lib $(TSB_GROUP_VIEWS)/link_group_fast.lib

# Shift edges at the registers of each group and of the top, one corner a session:
# $(call tsb_top_edges,STAGE.odb,parasitics as FOLDER/NAME of NAME_slow.spef and NAME_fast.spef, or empty for
# placement parasitics)
define tsb_top_edges
	for corner in slow fast; do \
	    TSB_CORNER=$$corner TSB_ODB=$(TSB_TOP_RESULTS)/$(1) TSB_SPEF=$(if $(2),$(2)_$$corner.spef) \
	    TSB_SLOW_LIBS="$(tsb_top_slow_libs)" TSB_FAST_LIBS="$(tsb_top_fast_libs)" \
	    $(tsb_top_laypnr) flow/tsb_top/shift_edges.tcl > $(TSB_TOP_REPORTS)/shift_edges_$$corner.rpt 2>&1 \
	    || { tail -20 $(TSB_TOP_REPORTS)/shift_edges_$$corner.rpt; exit 1; }; \
	    grep -E "^(edge|spacing|latency)" $(TSB_TOP_REPORTS)/shift_edges_$$corner.rpt; done
endef

# Synthesis for the constraint checks before the partition has views: the groups stay black boxes with the
# ports of their RTL, and no timing arcs
tsb_top_gatesyn_standalone = $(TSB_TOP_GATESYN) --top tsb_top --threads $(TSB_TOP_THREADS) \
	--lib $(tsb_top_platform)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	--lib $(tsb_top_sram_dir)/lib/$(tsb_top_sram)_slow_1p08V_125C.lib \
	--lef $(tsb_top_platform)/lef/sg13g2_tech.lef \
	--lef $(tsb_top_platform)/lef/sg13g2_stdcell.lef \
	--lef $(tsb_top_sram_dir)/lef/$(tsb_top_sram).lef \
	--blackbox link_group \
	$(foreach cell,$(tsb_top_dont_use),--dont-use $(cell)) \
	--tie-cells sg13g2_tielo L_LO sg13g2_tiehi L_HI \
	--sdc constraints/tsb_top_func.sdc --sdc-dir /opt/signoff --sdc-dir constraints \
	--same-polarity --registers keep

# Parasitics of the final top at the slow and the fast corner, as sign-off reads them:
# $(call tsb_top_parasitics,DEF,FOLDER,LOG)
define tsb_top_parasitics
	PARASITICS_DEF=$(1) PARASITICS_DIR=$(abspath $(2)) PARASITICS_NAME=tsb_top \
	PARASITICS_LEFS="$(tsb_top_platform)/lef/sg13g2_tech.lef $(tsb_top_platform)/lef/sg13g2_stdcell.lef $(tsb_top_macro_lefs)" \
	    $(tsb_top_laypnr) -no_init flow/tsb_top/corner_parasitics.tcl > $(3) 2>&1 || { tail -20 $(3); exit 1; }
endef

# Global routing ends with no gcell edge over its derated capacity, or with no more than TSB_TOP_GRT_EDGES
# edges where the list of open items holds the miss: $(call tsb_top_grt_clean,LOG)
TSB_TOP_GRT_EDGES ?= 0
define tsb_top_grt_clean
	@grep -q "^global_route " $(1) || { echo "$(1) holds no global route"; exit 1; }
	@grep "^summary grt" $(1)
	@edges=$$(sed -n 's/.*GRT-9010\] \([0-9]*\) gcell edges exceed.*/\1/p' $(1) | sort -n | tail -1); edges=$${edges:-0}; \
	grep "GRT-9010" $(1) | sort | uniq -c; \
	echo "global routing left at most $$edges gcell edges over the derated capacity (allowed $(TSB_TOP_GRT_EDGES))"; \
	if [ $$edges -gt $(TSB_TOP_GRT_EDGES) ]; then exit 1; fi
endef

# Detailed routing ends without an error even when violations are left: $(call tsb_top_route_clean,LOG)
define tsb_top_route_clean
	@line=$$(grep "Number of violations" $(1) | tail -1); echo "$$line"; \
	if ! echo "$$line" | grep -q "Number of violations = 0\.$$"; then \
	    echo "detailed routing left violations (or none were reported)"; exit 1; fi
endef
