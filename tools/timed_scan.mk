# Timed scan shift of the final netlists in Poppy, with SDF at the slow and fast corners, and the top's two
# broken twins
#   make timed-scan-all

SHELL                     := /bin/bash
PYTHON                    ?= python3
TIMED_SCAN_DIR            ?= build/timed/scan
TIMED_SCAN_GROUP_V        ?= build/flow-group/final/link_group.v
TIMED_SCAN_TOP_V          ?= build/flow-top/final/tsb_top.v
TIMED_SCAN_CHAINS         ?= build/flow-group/layout/reports/ihp-sg13g2/link_group/base/scan_chains.txt
TIMED_SCAN_SEGMENTS       ?= build/flow-top/orfs/reports/ihp-sg13g2/tsb_top/base/scan_segments.txt
TIMED_SCAN_GROUP_SDF_SLOW ?= build/timed/sdf/link_group_slow_bist.sdf
TIMED_SCAN_GROUP_SDF_FAST ?= build/timed/sdf/link_group_fast_bist.sdf
TIMED_SCAN_TOP_SDF_SLOW   ?= build/timed/sdf/tsb_top_hier_slow_bist.sdf
TIMED_SCAN_TOP_SDF_FAST   ?= build/timed/sdf/tsb_top_hier_fast_bist.sdf

# Channel whose u_group0 to u_group1 hop the twins break; its capturing flop feeds only flops of u_group1
TIMED_SCAN_HOP_CHANNEL    ?= 1

ifndef timed_run
include tools/timed_run.mk
endif

# The probes watch a scan flop of the partition and a write data pin of its first SRAM, which shift moves
TIMED_SCAN_FLOP := bist_start_q\$$_DFF_PN0_
TIMED_SCAN_PIN  := A_DIN[0]

# Each run reads its own copy of the netlists, stitch reports and SDF; their checksums open its log
TIMED_SCAN_IN = $(TIMED_SCAN_DIR)/$@
timed_scan_copy = rm -rf $(TIMED_SCAN_IN) && mkdir -p $(TIMED_SCAN_IN) && cp $(1) $(TIMED_SCAN_IN)/ && \
	(cd $(TIMED_SCAN_IN) && sha256sum $(notdir $(1))) > $(TIMED_SCAN_IN)/inputs.sha256

TIMED_SCAN_GROUP_COPY = $(TIMED_SCAN_IN)/$(notdir $(TIMED_SCAN_GROUP_V))
TIMED_SCAN_TOP_COPY = $(TIMED_SCAN_IN)/$(notdir $(TIMED_SCAN_TOP_V))
TIMED_SCAN_CHAINS_COPY = $(TIMED_SCAN_IN)/$(notdir $(TIMED_SCAN_CHAINS))
TIMED_SCAN_SEGMENTS_COPY = $(TIMED_SCAN_IN)/$(notdir $(TIMED_SCAN_SEGMENTS))
TIMED_SCAN_SDF_COPY = $(TIMED_SCAN_IN)/$(notdir $(TIMED_SCAN_SDF))
TIMED_SCAN_TOP_INPUTS = $(TIMED_SCAN_GROUP_V) $(TIMED_SCAN_CHAINS) $(TIMED_SCAN_TOP_V) $(TIMED_SCAN_SEGMENTS) $(TIMED_SCAN_SDF)
TIMED_SCAN_GROUP_PLAN = $(PYTHON) tests/gate/scan_plan.py --chains $(TIMED_SCAN_CHAINS_COPY) \
	--group-netlist $(TIMED_SCAN_GROUP_COPY)
TIMED_SCAN_TOP_PLAN = $(TIMED_SCAN_GROUP_PLAN) --segments $(TIMED_SCAN_SEGMENTS_COPY) --top-netlist $(TIMED_SCAN_TOP_COPY)
TIMED_SCAN_HOP = $(PYTHON) tests/gate/shift_twin.py --top-netlist $(TIMED_SCAN_TOP_COPY) \
	--group-netlist $(TIMED_SCAN_GROUP_COPY) --chains $(TIMED_SCAN_CHAINS_COPY) --channel $(TIMED_SCAN_HOP_CHANNEL)

# The zero-delay file lists with the timed bench in place of the zero-delay one
timed_scan_list = grep -v '_tb\.sv$$' tests/gate/$(1).f > $(TIMED_SCAN_IN)/files.f && \
	grep -q scan_check_pkg.sv $(TIMED_SCAN_IN)/files.f && echo tests/gate/$(2).sv >> $(TIMED_SCAN_IN)/files.f

# Run a bench on the run's own file list: $(call timed_scan_run,NETLISTS,BENCH,PLUSARGS,CORNER,SDF,SCOPE PREFIX);
# the notes in before.txt and the inputs' checksums go into the log
timed_scan_run = $(call timed_run,$(4),$(5),$(2).dut,$(6)$(TIMED_SCAN_FLOP),$(TIMED_SCAN_PIN),$(TIMED_SCAN_IN)/run, \
	    -f $(TIMED_SCAN_IN)/files.f $(1) --top $(2) $(3)); \
	{ sed 's/^/input /' $(TIMED_SCAN_IN)/inputs.sha256; cat $(TIMED_SCAN_IN)/before.txt 2>/dev/null; } >> $(TIMED_SCAN_IN)/run.log

# The shift line of the log
timed_scan_cycles = grep -h '^shift from [0-9]* ps, [0-9]* cycles of 25.0 ns$$' $(TIMED_SCAN_IN)/run.log

.PHONY: timed-scan-all timed-scan-group-slow timed-scan-group-fast timed-scan-top-slow timed-scan-top-fast \
	timed-scan-race-bad timed-scan-hold-bad

# The twins read the good fast run's log, so they come after it
TIMED_SCAN_RUNS := timed-scan-group-slow timed-scan-group-fast timed-scan-top-slow timed-scan-top-fast \
	timed-scan-race-bad timed-scan-hold-bad
timed-scan-all:
	@failed=0; for run in $(TIMED_SCAN_RUNS); do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$run || failed=$$((failed + 1)); done; \
	echo "timed scan runs: $$failed of $(words $(TIMED_SCAN_RUNS)) failed"; [ $$failed -eq 0 ]

# Each run's SDF
timed-scan-group-slow: TIMED_SCAN_SDF = $(TIMED_SCAN_GROUP_SDF_SLOW)
timed-scan-group-fast: TIMED_SCAN_SDF = $(TIMED_SCAN_GROUP_SDF_FAST)
timed-scan-top-slow: TIMED_SCAN_SDF = $(TIMED_SCAN_TOP_SDF_SLOW)
timed-scan-top-fast timed-scan-race-bad timed-scan-hold-bad: TIMED_SCAN_SDF = $(TIMED_SCAN_TOP_SDF_FAST)

# Partition alone: 8 chains, twice the longest chain of shifts at 40 MHz
timed-scan-group-slow timed-scan-group-fast: timed-scan-group-%:
	@$(call timed_scan_copy,$(TIMED_SCAN_GROUP_V) $(TIMED_SCAN_CHAINS) $(TIMED_SCAN_SDF))
	@$(call timed_scan_list,group,timed_scan_group_tb)
	@plan=$$($(TIMED_SCAN_GROUP_PLAN)) || exit 1; \
	$(call timed_scan_run,$(TIMED_SCAN_GROUP_COPY),timed_scan_group_tb,$$plan,$*,$(TIMED_SCAN_SDF_COPY),); \
	$(call timed_judge,$(TIMED_SCAN_IN)/run,timed scan shift link_group $*,4) && $(timed_scan_cycles)

# Top with its four partitions: 8 channels through the top segment and the four groups, five staggered clocks.
# The probe prints when the twins' hop changes within the cycle.
timed-scan-top-slow timed-scan-top-fast: timed-scan-top-%:
	@$(call timed_scan_copy,$(TIMED_SCAN_TOP_INPUTS))
	@$(call timed_scan_list,top,timed_scan_top_tb)
	@$(TIMED_SCAN_HOP) hop --probe $(TIMED_SCAN_IN)/hop_probe.sv > $(TIMED_SCAN_IN)/before.txt
	@echo $(TIMED_SCAN_IN)/hop_probe.sv >> $(TIMED_SCAN_IN)/files.f
	@plan=$$($(TIMED_SCAN_TOP_PLAN)) || exit 1; \
	$(call timed_scan_run,$(TIMED_SCAN_TOP_COPY) $(TIMED_SCAN_GROUP_COPY),timed_scan_top_tb,$$plan,$*,$(TIMED_SCAN_SDF_COPY),u_group0/); \
	if $(call timed_judge,$(TIMED_SCAN_IN)/run,timed scan shift tsb_top $*,20); then \
	    echo pass > $(TIMED_SCAN_IN)/verdict.txt; $(timed_scan_cycles); else echo FAIL > $(TIMED_SCAN_IN)/verdict.txt; exit 1; fi

# Both twins fail the bench with the other seven channels passing. The race twin's channel comes out one shift early
# with no timing check after the window. The hold twin's capturing flop alone fires checks after the window (its
# D, SCE and RESET_B stay still, as the probe shows), and its channel alone carries X bits.
timed_scan_others = --expect '^channel [0-7]: [0-9]* flops$(timed_comma) [0-9]* bits through$(timed_comma) pass$$=7' \
	--expect '^hop probe: capture .* (D|SCE|RESET_B) =0'
timed_scan_expect_race = $(call timed_judge,$(TIMED_SCAN_IN)/run,timed scan shift with a gross race at the hop,20, \
	--expect-fail exit$(timed_comma)bench $(timed_scan_others) \
	--expect '^channel $(TIMED_SCAN_HOP_CHANNEL): scan_out carries scan_in\[$(TIMED_SCAN_HOP_CHANNEL)\] after [0-9]+ shifts$(timed_comma) -1 from=1')
timed_scan_expect_hold = capture=$$(sed -n 's/^hold twin of channel [0-9]: capture u_group1\/\(.*\), launch .*/\1/p' \
	    $(TIMED_SCAN_IN)/before.txt | sed 's/[]$$.[]/\\&/g'); \
	[ -n "$$capture" ] || { echo "$@: no capturing flop in $(TIMED_SCAN_IN)/before.txt"; exit 1; }; \
	$(call timed_judge,$(TIMED_SCAN_IN)/run,timed scan shift with the hop in its hold window,20, \
	--expect-fail exit$(timed_comma)bench$(timed_comma)checks $(timed_scan_others) \
	--late-only "\$$setup:^timed_scan_top_tb\.dut\.u_group1\.$$capture$$" \
	--expect '^channel $(TIMED_SCAN_HOP_CHANNEL): [0-9]+ of [0-9]+ bits X after the fill$(timed_comma) .* the known bits are scan_in\[$(TIMED_SCAN_HOP_CHANNEL)\] after=1')

# Twins on a copy of the fast SDF with the hop's capture clock delayed, chosen from the good fast run's probe
TIMED_SCAN_GOOD_FAST = $(TIMED_SCAN_DIR)/timed-scan-top-fast
timed-scan-race-bad timed-scan-hold-bad: timed-scan-%-bad:
	@grep -qx pass $(TIMED_SCAN_GOOD_FAST)/verdict.txt 2>/dev/null || \
	    { echo "$@: needs a passing timed-scan-top-fast in $(TIMED_SCAN_GOOD_FAST)"; exit 1; }
	@$(call timed_scan_copy,$(TIMED_SCAN_TOP_INPUTS))
	@cmp -s $(TIMED_SCAN_IN)/inputs.sha256 $(TIMED_SCAN_GOOD_FAST)/inputs.sha256 || \
	    { echo "$@: inputs differ from those of the good fast run"; exit 1; }
	@$(call timed_scan_list,top,timed_scan_top_tb)
	@$(TIMED_SCAN_HOP) write --kind $* --sdf $(TIMED_SCAN_SDF_COPY) --measured $(TIMED_SCAN_GOOD_FAST)/run.log \
	    --output $(TIMED_SCAN_IN)/twin.sdf --probe $(TIMED_SCAN_IN)/hop_probe.sv > $(TIMED_SCAN_IN)/before.txt || \
	    { cat $(TIMED_SCAN_IN)/before.txt; exit 1; }
	@echo $(TIMED_SCAN_IN)/hop_probe.sv >> $(TIMED_SCAN_IN)/files.f
	@rm $(TIMED_SCAN_SDF_COPY)
	@plan=$$($(TIMED_SCAN_TOP_PLAN)) || exit 1; \
	$(call timed_scan_run,$(TIMED_SCAN_TOP_COPY) $(TIMED_SCAN_GROUP_COPY),timed_scan_top_tb,$$plan,fast,$(TIMED_SCAN_IN)/twin.sdf,u_group0/); \
	grep -v '^hop of' $(TIMED_SCAN_IN)/before.txt; $(call timed_scan_expect_$*)
	@rm -f $(TIMED_SCAN_IN)/twin.sdf
