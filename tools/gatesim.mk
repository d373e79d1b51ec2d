# Gate-level simulation of the final netlists in Poppy: scan shift, full-toggle shift activity, memory BIST
#   make gatesim-all            every run and its deliberately broken twin

PYTHON             ?= python3
GATESIM_DIR        ?= build/gatesim
GATESIM_THREADS    ?= 4
GATESIM_WINDOW     ?= 80
GATESIM_GROUP_V    ?= build/flow-group/final/link_group.v
GATESIM_TOP_V      ?= build/flow-top/final/tsb_top.v
GATESIM_CHAINS     ?= build/flow-group/layout/reports/ihp-sg13g2/link_group/base/scan_chains.txt
GATESIM_SEGMENTS   ?= build/flow-top/orfs/reports/ihp-sg13g2/tsb_top/base/scan_segments.txt
GATESIM_SRAM_CORE  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# The netlists run from X on the kit's cell models with their specify blocks off and no SDF, so these runs show
# connection and order, not timing
GATESIM_POPPY := poppy sim --threads $(GATESIM_THREADS) --build-threads $(GATESIM_THREADS) -nospecify +define+FUNCTIONAL

# Each run reads its own copy of the netlists and stitch reports, because the layout flows may write new ones
# while it runs. The copy's checksums go into the run's log.
GATESIM_IN = $(GATESIM_DIR)/inputs/$@
GATESIM_GROUP_COPY = $(GATESIM_IN)/$(notdir $(GATESIM_GROUP_V))
GATESIM_TOP_COPY = $(GATESIM_IN)/$(notdir $(GATESIM_TOP_V))
GATESIM_CHAINS_COPY = $(GATESIM_IN)/$(notdir $(GATESIM_CHAINS))
GATESIM_SEGMENTS_COPY = $(GATESIM_IN)/$(notdir $(GATESIM_SEGMENTS))
gatesim_copy = rm -rf $(GATESIM_IN) && mkdir -p $(GATESIM_IN) && cp $(1) $(GATESIM_IN)/ && \
	(cd $(GATESIM_IN) && sha256sum $(notdir $(1))) > $(GATESIM_IN)/inputs.sha256

GATESIM_GROUP_PLAN = $(PYTHON) tests/gate/scan_plan.py --chains $(GATESIM_CHAINS_COPY) --group-netlist $(GATESIM_GROUP_COPY)
GATESIM_TOP_PLAN = $(GATESIM_GROUP_PLAN) --segments $(GATESIM_SEGMENTS_COPY) --top-netlist $(GATESIM_TOP_COPY)

# Run a bench: $(call gatesim_run,LOG,ARGUMENTS); sets status and seconds
gatesim_run = start=$$(date +%s); \
	{ sed 's/^/input /' $(GATESIM_IN)/inputs.sha256; $(GATESIM_POPPY) $(2); } > $(1) 2>&1; \
	status=$$?; seconds=$$(( $$(date +%s) - start ))

# A run passes when Poppy exits 0, no line says BENCH FAIL and its last line is BENCH PASS
gatesim_judge = if [ $$status -eq 0 ] && ! grep -q 'BENCH FAIL' $(1) && [ "$$(tail -n 1 $(1))" = "BENCH PASS" ]; then \
	    echo "$(2): pass in $$seconds s"; \
	else echo "$(2): FAIL after $$seconds s, see $(1)"; grep -m 5 'BENCH FAIL\|rror' $(1); exit 1; fi

# A broken run passes when the bench fails, and fails for the reason given by pattern $(3), found $(4) times
gatesim_expect_fail = if [ $$status -ne 0 ] && grep -q 'BENCH FAIL' $(1) && \
	   [ "$$(grep -c -E '$(3)' $(1))" -eq $(4) ]; then \
	    echo "$(2): fails as it must in $$seconds s"; grep -E '$(3)' $(1); \
	else echo "$(2): did not fail as it must, see $(1)"; exit 1; fi

.PHONY: gatesim-all gatesim-scan-group gatesim-scan gatesim-bist gatesim-shift-activity \
	gatesim-scan-group-bad gatesim-scan-bad gatesim-bist-bad gatesim-shift-activity-bad

# One after another, because the broken activity run reads the dump of the good one
GATESIM_RUNS := gatesim-scan-group gatesim-scan-group-bad gatesim-scan gatesim-scan-bad gatesim-bist gatesim-bist-bad \
	gatesim-shift-activity gatesim-shift-activity-bad
gatesim-all:
	@failed=0; for run in $(GATESIM_RUNS); do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$run || failed=$$((failed + 1)); done; \
	echo "gate-level runs: $$failed of $(words $(GATESIM_RUNS)) failed"; [ $$failed -eq 0 ]

# Scan shift through the partition's eight chains
gatesim-scan-group:
	@$(call gatesim_copy,$(GATESIM_GROUP_V) $(GATESIM_CHAINS))
	@plan=$$($(GATESIM_GROUP_PLAN)) || exit 1; \
	$(call gatesim_run,$(GATESIM_DIR)/scan_group.log,-f tests/gate/group.f $(GATESIM_GROUP_COPY) --top scan_group_tb $$plan); \
	$(call gatesim_judge,$(GATESIM_DIR)/scan_group.log,scan shift link_group)

# The same with one flop bypassed: that chain alone must come out one shift early
gatesim-scan-group-bad:
	@$(call gatesim_copy,$(GATESIM_GROUP_V) $(GATESIM_CHAINS))
	@$(PYTHON) tests/gate/break_netlist.py $(GATESIM_GROUP_COPY) $(GATESIM_IN)/broken.v --bypass-flop
	@plan=$$($(GATESIM_GROUP_PLAN)) || exit 1; \
	$(call gatesim_run,$(GATESIM_DIR)/scan_group_bad.log,-f tests/gate/group.f $(GATESIM_IN)/broken.v --top scan_group_tb $$plan); \
	$(call gatesim_expect_fail,$(GATESIM_DIR)/scan_group_bad.log,scan shift link_group with a bypassed flop,^chain ([0-7]): scan_out carries scan_in\[\1\] after [0-9]+ shifts. -1 from,1)

# Scan shift through the eight channels of the top, each through its top segment and the four groups
gatesim-scan:
	@$(call gatesim_copy,$(GATESIM_GROUP_V) $(GATESIM_CHAINS) $(GATESIM_TOP_V) $(GATESIM_SEGMENTS))
	@plan=$$($(GATESIM_TOP_PLAN)) || exit 1; \
	$(call gatesim_run,$(GATESIM_DIR)/scan_top.log,-f tests/gate/top.f $(GATESIM_TOP_COPY) $(GATESIM_GROUP_COPY) --top scan_top_tb $$plan); \
	$(call gatesim_judge,$(GATESIM_DIR)/scan_top.log,scan shift tsb_top)

# The same with channels 3 and 4 crossed at the input of u_group2
gatesim-scan-bad:
	@$(call gatesim_copy,$(GATESIM_GROUP_V) $(GATESIM_CHAINS) $(GATESIM_TOP_V) $(GATESIM_SEGMENTS))
	@$(PYTHON) tests/gate/break_netlist.py $(GATESIM_TOP_COPY) $(GATESIM_IN)/broken.v --swap-scan-in u_group2 3 4
	@plan=$$($(GATESIM_TOP_PLAN)) || exit 1; \
	$(call gatesim_run,$(GATESIM_DIR)/scan_top_bad.log,-f tests/gate/top.f $(GATESIM_IN)/broken.v $(GATESIM_GROUP_COPY) --top scan_top_tb $$plan); \
	$(call gatesim_expect_fail,$(GATESIM_DIR)/scan_top_bad.log,scan shift tsb_top with crossed channels,^channel (3: scan_out carries scan_in\[4\]|4: scan_out carries scan_in\[3\]) after [0-9]+ shifts,2)

# Full-toggle shift activity: the scan check, then 0101... on every channel until every flop holds it, then
# GATESIM_WINDOW shift cycles dumped to shift_toggle.vcd, with every scan flop's toggles checked
gatesim-shift-activity:
	@$(call gatesim_copy,$(GATESIM_GROUP_V) $(GATESIM_CHAINS) $(GATESIM_TOP_V) $(GATESIM_SEGMENTS))
	@rm -f $(GATESIM_DIR)/shift_toggle.vcd $(GATESIM_DIR)/shift_toggle.txt
	@plan=$$($(GATESIM_TOP_PLAN) --window $(GATESIM_WINDOW)) || exit 1; \
	$(call gatesim_run,$(GATESIM_DIR)/shift_activity.log,-f tests/gate/top.f $(GATESIM_TOP_COPY) $(GATESIM_GROUP_COPY) --top scan_top_tb $$plan +vcd=$(GATESIM_DIR)/shift_toggle.vcd); \
	$(call gatesim_judge,$(GATESIM_DIR)/shift_activity.log,full-toggle shift tsb_top)
	@$(PYTHON) tests/gate/check_toggle.py --vcd $(GATESIM_DIR)/shift_toggle.vcd --scope scan_top_tb.dut \
	    --top-netlist $(GATESIM_TOP_COPY) --group-netlist $(GATESIM_GROUP_COPY) --cycles $(GATESIM_WINDOW)
	@{ echo "activity: $(GATESIM_DIR)/shift_toggle.vcd (VCD, times in ps), scope scan_top_tb/dut"; \
	   grep '^full-toggle window:' $(GATESIM_DIR)/shift_activity.log; \
	   echo "every scan flop toggles once a shift cycle; the dump starts and ends with the window"; \
	   echo "netlists simulated, by their checksums:"; cat $(GATESIM_IN)/inputs.sha256; } > $(GATESIM_DIR)/shift_toggle.txt
	@cat $(GATESIM_DIR)/shift_toggle.txt

# The toggle check on a copy of the dump in which one scan flop stops halfway through the window
gatesim-shift-activity-bad:
	@test -s $(GATESIM_DIR)/shift_toggle.vcd || { echo "no $(GATESIM_DIR)/shift_toggle.vcd: run gatesim-shift-activity first"; exit 1; }
	@rm -rf $(GATESIM_IN) && mkdir -p $(GATESIM_IN)
	@$(PYTHON) tests/gate/cut_toggles.py $(GATESIM_DIR)/shift_toggle.vcd $(GATESIM_IN)/shift_toggle.vcd \
	    --scope scan_top_tb.dut.u_group1 --netlist $(GATESIM_DIR)/inputs/gatesim-shift-activity/$(notdir $(GATESIM_GROUP_V))
	@if $(PYTHON) tests/gate/check_toggle.py --vcd $(GATESIM_IN)/shift_toggle.vcd --scope scan_top_tb.dut \
	    --top-netlist $(GATESIM_DIR)/inputs/gatesim-shift-activity/$(notdir $(GATESIM_TOP_V)) \
	    --group-netlist $(GATESIM_DIR)/inputs/gatesim-shift-activity/$(notdir $(GATESIM_GROUP_V)) \
	    --cycles $(GATESIM_WINDOW) > $(GATESIM_DIR)/shift_activity_bad.log 2>&1; then \
	    echo "toggle check on a cut dump: did not fail, see $(GATESIM_DIR)/shift_activity_bad.log"; exit 1; \
	elif grep -q '^u_group1/.*/Q toggles' $(GATESIM_DIR)/shift_activity_bad.log; then \
	    echo "toggle check on a cut dump: fails as it must"; grep -m 3 'toggles\|not full' $(GATESIM_DIR)/shift_activity_bad.log; \
	else echo "toggle check on a cut dump: failed for another reason, see $(GATESIM_DIR)/shift_activity_bad.log"; exit 1; fi
	@rm -f $(GATESIM_IN)/shift_toggle.vcd

# Memory BIST on all 20 macros
gatesim-bist:
	@$(call gatesim_copy,$(GATESIM_GROUP_V) $(GATESIM_TOP_V))
	@$(call gatesim_run,$(GATESIM_DIR)/bist.log,-f tests/gate/bist.f $(GATESIM_TOP_COPY) $(GATESIM_GROUP_COPY) --top bist_top_tb); \
	$(call gatesim_judge,$(GATESIM_DIR)/bist.log,memory BIST tsb_top)

# The same on a copy of the SRAM model with one cell stuck at 1 in link 9's macro (group 2, link index 1), which
# must show on bist_fail bit 9 alone
GATESIM_STUCK_MACRO := bist_top_tb.dut.u_group2.g_link[1].u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist
gatesim-bist-bad:
	@$(call gatesim_copy,$(GATESIM_GROUP_V) $(GATESIM_TOP_V))
	@$(PYTHON) tests/gate/stuck_sram.py $(GATESIM_SRAM_CORE) $(GATESIM_IN)/stuck_core.v
	@sed 's#.*/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v$$#$(GATESIM_IN)/stuck_core.v#' tests/gate/bist.f > $(GATESIM_IN)/bist.f
	@grep -q stuck_core $(GATESIM_IN)/bist.f || { echo "the file list still names the kit's SRAM core"; exit 1; }
	@$(call gatesim_run,$(GATESIM_DIR)/bist_bad.log,-f $(GATESIM_IN)/bist.f $(GATESIM_TOP_COPY) $(GATESIM_GROUP_COPY) --top bist_top_tb \
	    '+stuck_macro=$(GATESIM_STUCK_MACRO)' +stuck_address=300 +stuck_bit=13); \
	if [ "$$(grep -c '^STUCK CELL in' $(GATESIM_DIR)/bist_bad.log)" -ne 1 ]; then \
	    echo "memory BIST with a stuck cell: the fault is not in exactly one macro, see $(GATESIM_DIR)/bist_bad.log"; exit 1; fi; \
	$(call gatesim_expect_fail,$(GATESIM_DIR)/bist_bad.log,memory BIST with a stuck cell,^bist_done [0-9]+ edges after bist_start.* bist_fail 00200,1)
