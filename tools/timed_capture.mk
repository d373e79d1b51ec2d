# At-speed capture in Poppy on the final netlists with SDF, each against a zero-delay run of the same patterns
#   make -f tools/timed_capture.mk timed-capture-all

PYTHON                       ?= python3
TIMED_CAPTURE_DIR            ?= build/timed/capture
TIMED_CAPTURE_GROUP_V        ?= build/flow-group/final/link_group.v
TIMED_CAPTURE_TOP_V          ?= build/flow-top/final/tsb_top.v
TIMED_CAPTURE_CHAINS         ?= build/flow-group/layout/reports/ihp-sg13g2/link_group/base/scan_chains.txt
TIMED_CAPTURE_SEGMENTS       ?= build/flow-top/orfs/reports/ihp-sg13g2/tsb_top/base/scan_segments.txt
TIMED_CAPTURE_SDF_DIR        ?= build/timed/sdf
TIMED_CAPTURE_GROUP_SLOW_SDF ?= $(TIMED_CAPTURE_SDF_DIR)/link_group_slow_bist.sdf
TIMED_CAPTURE_GROUP_FAST_SDF ?= $(TIMED_CAPTURE_SDF_DIR)/link_group_fast_bist.sdf
TIMED_CAPTURE_TOP_SLOW_SDF   ?= $(TIMED_CAPTURE_SDF_DIR)/tsb_top_hier_slow_bist.sdf
TIMED_CAPTURE_TOP_FAST_SDF   ?= $(TIMED_CAPTURE_SDF_DIR)/tsb_top_hier_fast_bist.sdf

ifndef timed_run
include tools/timed_run.mk
endif

# Patterns, with fixed seeds. With the memories preloaded, the partition's fills of seeds 1 to 4 time no SRAM
# read (no read at the launch edge, or a same-address pair). Seed 5 is the first to read a macro through its
# functional port (g_link[3]) and seed 12 the first to read all four through their BIST ports, so the
# partition takes those two and the 120 MHz run the next one, seed 6. At the top, seed 1 reads four group
# macros at the launch edge.
TIMED_CAPTURE_GROUP_PATTERNS ?= zeros,ones,random:5,random:12
TIMED_CAPTURE_GRADE_PATTERNS ?= random:6
TIMED_CAPTURE_TOP_PATTERNS   ?= random:1

# Probes: the clock-to-Q of a read-data flop, which shifts on chain 7 of the partition, and the negative limit
# of A_DIN[0] on the first macro of the SDF, which the write data flops move during shift
TIMED_CAPTURE_GROUP_FLOP := g_link\[0\]\.u_sram\.read_data\[0\]\$$_DFF_P_
TIMED_CAPTURE_TOP_FLOP   := u_group0/g_link\[0\]\.u_sram\.read_data\[0\]\$$_DFF_P_
TIMED_CAPTURE_SRAM_PIN   := A_DIN[0]

TIMED_CAPTURE_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TIMED_CAPTURE_MODELS := $(TIMED_CAPTURE_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(TIMED_CAPTURE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
TIMED_CAPTURE_LIBRARY := $(TIMED_CAPTURE_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(TIMED_CAPTURE_MODELS) \
	$(TIMED_CAPTURE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# Each run reads its own copy of the netlists and stitch reports, with their checksums in its logs; the SDF is
# read in place and its checksum opens the timed log
TIMED_CAPTURE_IN = $(TIMED_CAPTURE_DIR)/inputs/$@
timed_capture_copy = test -s $(2) || { echo "$@: no SDF $(2)"; exit 1; }; \
	rm -rf $(TIMED_CAPTURE_IN) && mkdir -p $(TIMED_CAPTURE_IN) && cp $(1) $(TIMED_CAPTURE_IN)/ && \
	(cd $(TIMED_CAPTURE_IN) && sha256sum $(notdir $(1))) > $(TIMED_CAPTURE_IN)/inputs.sha256

# Chain positions, the macro probes, the read-data flops' checks and the scan_en tree of the SDF, and the run's
# file list: $(call timed_capture_plan,BENCH,SDF,CORNER,TOP)
timed_capture_plan = { printf '%s\n' $(TIMED_CAPTURE_LIBRARY) $(TIMED_CAPTURE_IN)/capture_macros.sv \
	    tests/gate/capture_check_pkg.sv tests/gate/$(1).sv; } > $(TIMED_CAPTURE_IN)/files.f; \
	$(PYTHON) tests/gate/capture_plan.py --chains $(TIMED_CAPTURE_IN)/$(notdir $(TIMED_CAPTURE_CHAINS)) \
	    --group-netlist $(TIMED_CAPTURE_IN)/$(notdir $(TIMED_CAPTURE_GROUP_V)) \
	    $(if $(4),--segments $(TIMED_CAPTURE_IN)/$(notdir $(TIMED_CAPTURE_SEGMENTS)) --top-netlist $(TIMED_CAPTURE_IN)/$(notdir $(TIMED_CAPTURE_TOP_V))) \
	    --models $(TIMED_CAPTURE_MODELS) --scope $(1).dut --out $(TIMED_CAPTURE_IN) --sdf $(2) \
	    --corner $(call timed_values,$(3)) > $(TIMED_CAPTURE_IN)/plan.args 2> $(TIMED_CAPTURE_IN)/plan.log \
	    || { cat $(TIMED_CAPTURE_IN)/plan.log; exit 1; }; cat $(TIMED_CAPTURE_IN)/plan.log

# The bench's arguments: $(call timed_capture_arguments,BENCH,NETLISTS,PATTERNS,PERIOD), kept in the shell
# variable arguments
timed_capture_arguments = arguments="-f $(TIMED_CAPTURE_IN)/files.f $(addprefix $(TIMED_CAPTURE_IN)/,$(notdir $(2))) \
	--top $(1) $$(cat $(TIMED_CAPTURE_IN)/plan.args) +patterns=$(3) +capture_period_ns=$(4)"

# The zero-delay reference: the same bench without SDF, with the SRAM model's functional view and no specify
# blocks. It passes when the simulator exits 0 and the bench's own last line is BENCH PASS with no BENCH FAIL
# (the simulator's own lines may follow): $(call timed_capture_zero,NAME)
timed_capture_zero = log=$(TIMED_CAPTURE_DIR)/$@_zero.log; start=$$(date +%s); \
	{ sed 's/^/input /' $(TIMED_CAPTURE_IN)/inputs.sha256; \
	  poppy sim --threads $(TIMED_THREADS) --build-threads $(TIMED_THREADS) -nospecify +define+FUNCTIONAL \
	    $$arguments +reference_out=$(TIMED_CAPTURE_IN)/reference.txt; } > $$log 2>&1; \
	status=$$?; seconds=$$(( $$(date +%s) - start )); \
	last=$$(grep -v '^\[\|^poppy' $$log | grep -v '^ *$$' | tail -n 1); \
	if [ $$status -eq 0 ] && ! grep -q 'BENCH FAIL' $$log && [ "$$last" = "BENCH PASS" ]; then \
	    echo "$(1) zero-delay reference: pass in $$seconds s"; \
	else echo "$(1) zero-delay reference: FAIL (exit $$status, last line '$$last'), see $$log"; \
	    grep -m 5 'BENCH FAIL\|ERROR' $$log; exit 1; fi

# The timed run through the common run macro, with the reference of the zero-delay run:
# $(call timed_capture_timed,CORNER,SDF,BENCH,FLOP,PREFIX); sets status and seconds
timed_capture_timed = $(call timed_run,$(1),$(2),$(3).dut,$(4),$(TIMED_CAPTURE_SRAM_PIN),$(5), \
	    $$arguments +reference_in=$(TIMED_CAPTURE_IN)/reference.txt); \
	sed 's/^/input /' $(TIMED_CAPTURE_IN)/inputs.sha256 >> $(5).log

# What the bench found, from its log
timed_capture_summary = grep -E '^(capture:|[0-9]+ shift cycles|pattern [0-9]+ \(.*(compared|unloaded)|pattern [0-9]+: .*(timed read$$|BIST port select|read timing:|read setup windows))' $(1) | sed 's/^/    /'

# One good run: copy, plan, the zero-delay reference, then the timed run and its judgement
#   $(call timed_capture_good,BENCH,NAME,NETLISTS,SDF,CORNER,FLOP,PATTERNS,PERIOD,MACROS)
define timed_capture_good
	@$(call timed_capture_copy,$(3) $(TIMED_CAPTURE_CHAINS) $(if $(filter timed_capture_top_tb,$(1)),$(TIMED_CAPTURE_SEGMENTS)),$(4))
	@$(call timed_capture_plan,$(1),$(4),$(5),$(filter timed_capture_top_tb,$(1)))
	@$(call timed_capture_arguments,$(1),$(3),$(7),$(8)); \
	$(call timed_capture_zero,$(2)) && \
	$(call timed_capture_timed,$(5),$(4),$(1),$(6),$(TIMED_CAPTURE_DIR)/$@); \
	$(call timed_judge,$(TIMED_CAPTURE_DIR)/$@,$(2),$(9)); verdict=$$?; \
	$(call timed_capture_summary,$(TIMED_CAPTURE_DIR)/$@.log); exit $$verdict
endef

.PHONY: timed-capture-all timed-capture-group-slow timed-capture-group-fast timed-capture-group-120-fast \
	timed-capture-top-slow timed-capture-top-fast timed-capture-group-bad timed-capture-map-bad

TIMED_CAPTURE_RUNS := timed-capture-group-slow timed-capture-group-fast timed-capture-group-120-fast \
	timed-capture-group-bad timed-capture-map-bad timed-capture-top-slow timed-capture-top-fast
timed-capture-all:
	@failed=0; for run in $(TIMED_CAPTURE_RUNS); do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$run || failed=$$((failed + 1)); done; \
	echo "timed capture runs: $$failed of $(words $(TIMED_CAPTURE_RUNS)) failed"; [ $$failed -eq 0 ]

timed-capture-group-slow:
	$(call timed_capture_good,timed_capture_group_tb,capture link_group slow 7.143 ns,$(TIMED_CAPTURE_GROUP_V),$(TIMED_CAPTURE_GROUP_SLOW_SDF),slow,$(TIMED_CAPTURE_GROUP_FLOP),$(TIMED_CAPTURE_GROUP_PATTERNS),7.143,4)

timed-capture-group-fast:
	$(call timed_capture_good,timed_capture_group_tb,capture link_group fast 7.143 ns,$(TIMED_CAPTURE_GROUP_V),$(TIMED_CAPTURE_GROUP_FAST_SDF),fast,$(TIMED_CAPTURE_GROUP_FLOP),$(TIMED_CAPTURE_GROUP_PATTERNS),7.143,4)

timed-capture-group-120-fast:
	$(call timed_capture_good,timed_capture_group_tb,capture link_group fast 8.333 ns,$(TIMED_CAPTURE_GROUP_V),$(TIMED_CAPTURE_GROUP_FAST_SDF),fast,$(TIMED_CAPTURE_GROUP_FLOP),$(TIMED_CAPTURE_GRADE_PATTERNS),8.333,4)

timed-capture-top-slow:
	$(call timed_capture_good,timed_capture_top_tb,capture tsb_top slow 7.143 ns,$(TIMED_CAPTURE_TOP_V) $(TIMED_CAPTURE_GROUP_V),$(TIMED_CAPTURE_TOP_SLOW_SDF),slow,$(TIMED_CAPTURE_TOP_FLOP),$(TIMED_CAPTURE_TOP_PATTERNS),7.143,20)

timed-capture-top-fast:
	$(call timed_capture_good,timed_capture_top_tb,capture tsb_top fast 7.143 ns,$(TIMED_CAPTURE_TOP_V) $(TIMED_CAPTURE_GROUP_V),$(TIMED_CAPTURE_TOP_FAST_SDF),fast,$(TIMED_CAPTURE_TOP_FLOP),$(TIMED_CAPTURE_TOP_PATTERNS),7.143,20)

# The partition at slow with the capture edge moved into the setup windows of the read-data flops. A run at
# 7.143 ns first measures when the timed reads' data reach those flops, and the bench picks the capture period
# that puts the most changing bits inside their windows. At that period the run must fail with setup checks at
# those flops alone, its differing bits all theirs, and DOUT moving after the early capture edge on the read
# macros alone.
TIMED_CAPTURE_BAD_PATTERN ?= random:7
timed-capture-group-bad:
	@$(call timed_capture_copy,$(TIMED_CAPTURE_GROUP_V) $(TIMED_CAPTURE_CHAINS),$(TIMED_CAPTURE_GROUP_SLOW_SDF))
	@$(call timed_capture_plan,timed_capture_group_tb,$(TIMED_CAPTURE_GROUP_SLOW_SDF),slow,)
	@$(call timed_capture_arguments,timed_capture_group_tb,$(TIMED_CAPTURE_GROUP_V),$(TIMED_CAPTURE_BAD_PATTERN),7.143); \
	$(call timed_capture_zero,capture link_group read setup) && \
	$(call timed_capture_timed,slow,$(TIMED_CAPTURE_GROUP_SLOW_SDF),timed_capture_group_tb,$(TIMED_CAPTURE_GROUP_FLOP),$(TIMED_CAPTURE_DIR)/$@_measure); \
	$(call timed_judge,$(TIMED_CAPTURE_DIR)/$@_measure,capture link_group read setup measured at 7.143 ns,4) || exit 1; \
	$(call timed_capture_summary,$(TIMED_CAPTURE_DIR)/$@_measure.log)
	@log=$(TIMED_CAPTURE_DIR)/$@_measure.log; \
	period=$$(sed -n 's/^pattern 0: read setup windows: a capture period of \([0-9.]*\) ns would put [1-9][0-9]* of .*/\1/p' $$log); \
	macros=$$(sed -n 's/^pattern 0: \(.*\) read timing: [1-9][0-9]* bits change .*/\1/p' $$log); \
	[ -n "$$period" ] && [ -n "$$macros" ] || { echo "$@: the measured run gives no capture period or timed read"; exit 1; }; \
	echo "read setup twin: capture period $$period ns, timed reads of $$(echo $$macros)"; \
	alternatives=$$(echo $$macros | sed 's/\([].[]\)/\\\1/g; s/ /|/g'); \
	$(call timed_capture_arguments,timed_capture_group_tb,$(TIMED_CAPTURE_GROUP_V),$(TIMED_CAPTURE_BAD_PATTERN),$$period); \
	$(call timed_capture_timed,slow,$(TIMED_CAPTURE_GROUP_SLOW_SDF),timed_capture_group_tb,$(TIMED_CAPTURE_GROUP_FLOP),$(TIMED_CAPTURE_DIR)/$@); \
	$(call timed_judge,$(TIMED_CAPTURE_DIR)/$@,capture link_group with the edge inside the read setup,4, \
	    --expect-fail exit$(timed_comma)bench$(timed_comma)checks$(timed_comma)dout \
	    --expect '^pattern 0 \(.*\): [0-9]+ bits compared$(timed_comma) .* ([1-9][0-9]*) differ$(timed_comma) \1 of them at the read-data flops of timed reads$$=1' \
	    --expect '^BENCH FAIL: [1-9][0-9]* errors$$=1' \
	    --expect "DOUT EARLY: (?!timed_capture_group_tb\.dut\.($$alternatives)\.u_macro B_DOUT)=0" \
	    --expect 'DOUT LATE=0') || exit 1; \
	grep -E '^pattern 0( \(.*compared|: .*read timing:)' $(TIMED_CAPTURE_DIR)/$@.log | sed 's/^/    /'; \
	window=$$(sed -n 's/^start window: 0 ps to \([0-9][0-9]*\) ps$$/\1/p' $(TIMED_CAPTURE_DIR)/$@.log); \
	names="$$(echo $$macros)" awk -F'\t' -v window=$$window \
	    'BEGIN { count = split(ENVIRON["names"], name, " ") } \
	     NR > 1 && $$1 >= window { late++; if ($$4 == "$$setup") for (i = 1; i <= count; i++) \
	         if (index($$2, "timed_capture_group_tb.dut." name[i] ".read_data[") == 1) { read++; break } } \
	     END { printf "read setup twin: %d checks after the window, %d of them setup at the read-data flops of the timed reads\n", late, read; \
	           exit !(late > 0 && late == read) }' $(TIMED_CAPTURE_DIR)/$@.tchk.tsv

# The fast run of two fills, its timed part with bits 0 and 1 of g_link[0]'s read-data positions exchanged in
# the probe module: the check of the load must name both flops after a fill that loads them with different bits,
# and no other flop or check may fail. Which fills do that follows the chain order of the layout, so the count
# is left free. The second fill times the SRAM read that every run needs.
TIMED_CAPTURE_MAP_PATTERNS ?= random:1,random:5
timed-capture-map-bad:
	@$(call timed_capture_copy,$(TIMED_CAPTURE_GROUP_V) $(TIMED_CAPTURE_CHAINS),$(TIMED_CAPTURE_GROUP_FAST_SDF))
	@$(call timed_capture_plan,timed_capture_group_tb,$(TIMED_CAPTURE_GROUP_FAST_SDF),fast,)
	@$(call timed_capture_arguments,timed_capture_group_tb,$(TIMED_CAPTURE_GROUP_V),$(TIMED_CAPTURE_MAP_PATTERNS),7.143); \
	$(call timed_capture_zero,capture link_group flop map)
	@perl -0pi -e "s/(READ_POSITION \[COUNT\]\[32\] = '\{\s*'\{)(\d+), (\d+)/\$${1}\$$3, \$$2/" $(TIMED_CAPTURE_IN)/capture_macros.sv
	@$(call timed_capture_arguments,timed_capture_group_tb,$(TIMED_CAPTURE_GROUP_V),$(TIMED_CAPTURE_MAP_PATTERNS),7.143); \
	$(call timed_capture_timed,fast,$(TIMED_CAPTURE_GROUP_FAST_SDF),timed_capture_group_tb,$(TIMED_CAPTURE_GROUP_FLOP),$(TIMED_CAPTURE_DIR)/$@); \
	$(call timed_judge,$(TIMED_CAPTURE_DIR)/$@,capture link_group with two read-data positions exchanged,4, \
	    --expect-fail exit$(timed_comma)bench \
	    --expect '^ERROR.*pattern [0-9]+: g_link\[0\]\.u_sram\.read_data\[0\] holds . after the load>=1' \
	    --expect '^ERROR.*pattern [0-9]+: g_link\[0\]\.u_sram\.read_data\[1\] holds . after the load>=1' \
	    --expect '^ERROR.*pattern [0-9]+: (?!g_link\[0\]\.u_sram\.read_data\[[01]\] )\S+ holds . after the load=0' \
	    --expect '^ERROR(?!.*(holds . after the load|capture check failed))=0' \
	    --expect '^BENCH FAIL: [0-9]+ errors$$=1') && \
	grep -o 'pattern [0-9]*: g_link.* holds . after the load.*' $(TIMED_CAPTURE_DIR)/$@.log | sed 's/^/    /'
