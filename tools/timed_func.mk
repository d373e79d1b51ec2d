# Functional run at 140 MHz on the timed final netlists, compared cycle for cycle with the same bench on the RTL
#   make timed-func-all     the RTL trace, both corners and the run against a changed trace

TIMED_FUNC_DIR      ?= build/timed/func
TIMED_FUNC_SEED     ?= 1
TIMED_FUNC_GROUP_V  ?= build/flow-group/final/link_group.v
TIMED_FUNC_TOP_V    ?= build/flow-top/final/tsb_top.v
TIMED_FUNC_SLOW_SDF ?= build/timed/sdf/tsb_top_hier_slow_bist.sdf
TIMED_FUNC_FAST_SDF ?= build/timed/sdf/tsb_top_hier_fast_bist.sdf

TIMED_FUNC_CELL_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
TIMED_FUNC_SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
TIMED_FUNC_SRAM     := $(TIMED_FUNC_SRAM_DIR)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
                       $(TIMED_FUNC_SRAM_DIR)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
TIMED_FUNC_CELLS    := $(TIMED_FUNC_CELL_DIR)/sg13g2_udp.v $(TIMED_FUNC_CELL_DIR)/sg13g2_stdcell.v $(TIMED_FUNC_SRAM)
TIMED_FUNC_RTL      := $(sort $(wildcard rtl/*.v))
TIMED_FUNC_BENCH    := tests/gate/timed_func_top_tb.sv
TIMED_FUNC_TRACE    := $(TIMED_FUNC_DIR)/rtl_trace.txt

ifndef timed_run
include tools/timed_run.mk
endif

timed_func_sdf = $(if $(filter slow,$(1)),$(TIMED_FUNC_SLOW_SDF),$(TIMED_FUNC_FAST_SDF))

# Each timed run reads its own copy of the netlists; the SDF is read in place, and every checksum goes into the log
TIMED_FUNC_IN = $(TIMED_FUNC_DIR)/inputs/$@
timed_func_copy = test -s $(call timed_func_sdf,$(1)) || { echo "$@: no SDF $(call timed_func_sdf,$(1))"; exit 1; }; \
	rm -rf $(TIMED_FUNC_IN) && mkdir -p $(TIMED_FUNC_IN) && cp $(TIMED_FUNC_TOP_V) $(TIMED_FUNC_GROUP_V) $(TIMED_FUNC_IN)/ && \
	(cd $(TIMED_FUNC_IN) && sha256sum $(notdir $(TIMED_FUNC_TOP_V) $(TIMED_FUNC_GROUP_V))) > $(TIMED_FUNC_IN)/inputs.sha256

# Timed run of the final netlists: $(call timed_func_sim,CORNER,TRACE,PREFIX); sets status and seconds
# The probes watch a lane FIFO flop and a write data pin of group 0's first link SRAM, which traffic moves
timed_func_sim = $(call timed_run,$(1),$(call timed_func_sdf,$(1)),timed_func_top_tb.dut,u_lane0_fifo\.lane_valid_q\$$_DFF_PN0_,A_DIN[0],$(3), \
	    $(TIMED_FUNC_CELLS) $(TIMED_FUNC_IN)/$(notdir $(TIMED_FUNC_TOP_V)) $(TIMED_FUNC_IN)/$(notdir $(TIMED_FUNC_GROUP_V)) \
	    $(TIMED_FUNC_BENCH) --top timed_func_top_tb +seed=$(TIMED_FUNC_SEED) +trace_in=$(2)); \
	{ sed 's/^/input /' $(TIMED_FUNC_IN)/inputs.sha256; sha256sum $(2) | sed 's/^/trace /'; } >> $(3).log

.PHONY: timed-func-all timed-func-rtl timed-func-slow timed-func-fast timed-func-bad

timed-func-all: timed-func-rtl timed-func-slow timed-func-fast timed-func-bad

# RTL run in Poppy on the kit's SRAM model and the project's cell models, zero delay; it writes the reference trace
$(TIMED_FUNC_TRACE): $(TIMED_FUNC_RTL) $(TIMED_FUNC_BENCH) tb/kit_cells.v $(TIMED_FUNC_SRAM) tools/timed_func.mk
	@mkdir -p $(TIMED_FUNC_DIR) && rm -f $@
	@start=$$(date +%s); \
	poppy sim --threads $(TIMED_THREADS) --build-threads $(TIMED_THREADS) +define+FUNCTIONAL tb/kit_cells.v $(TIMED_FUNC_SRAM) $(TIMED_FUNC_RTL) $(TIMED_FUNC_BENCH) \
	    --top timed_func_top_tb +seed=$(TIMED_FUNC_SEED) +trace_out=$@.$$$$ > $(TIMED_FUNC_DIR)/rtl.log 2>&1; \
	status=$$?; seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 0 ] && ! grep -q 'BENCH FAIL' $(TIMED_FUNC_DIR)/rtl.log && \
	   [ "$$(tail -n 1 $(TIMED_FUNC_DIR)/rtl.log)" = "BENCH PASS" ] && tail -n 1 $@.$$$$ | grep -q '^end [0-9][0-9]*$$'; then \
	    mv $@.$$$$ $@; echo "functional run on the RTL: pass in $$seconds s, trace $@"; \
	    grep -E '^(traced|lane words traced|lane 0:)' $(TIMED_FUNC_DIR)/rtl.log; \
	else rm -f $@.$$$$; echo "functional run on the RTL: FAIL, see $(TIMED_FUNC_DIR)/rtl.log"; \
	    grep -m 8 -E 'BENCH FAIL|ERROR' $(TIMED_FUNC_DIR)/rtl.log; exit 1; fi

timed-func-rtl:
	@rm -f $(TIMED_FUNC_TRACE)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(TIMED_FUNC_TRACE)

# Top and partition netlists with the slow SDF's maximum values or the fast SDF's minimum values
timed-func-slow timed-func-fast: timed-func-%: $(TIMED_FUNC_TRACE)
	@$(call timed_func_copy,$*)
	@$(call timed_func_sim,$*,$(TIMED_FUNC_TRACE),$(TIMED_FUNC_DIR)/$*); \
	$(call timed_judge,$(TIMED_FUNC_DIR)/$*,functional run at $* against the RTL,20) && \
	grep -E '^(compared|lane words compared|lane 0:)' $(TIMED_FUNC_DIR)/$*.log

# The reference trace with bit 17 of lane 1's 100th word inverted: the run must fail with that one difference, at
# that word's cycle, and the timing check report must still pass
TIMED_FUNC_BAD_WORD := 100
TIMED_FUNC_BAD_BIT  := 17
timed-func-bad: $(TIMED_FUNC_TRACE)
	@$(call timed_func_copy,fast)
	@awk -v word=$(TIMED_FUNC_BAD_WORD) -v bit=$(TIMED_FUNC_BAD_BIT) -v cycle_file=$(TIMED_FUNC_IN)/cycle.txt \
	    'NR > 1 && NF == 5 && substr($$3, 3, 1) == "1" && ++seen == word { \
	        digit = 16 - int(bit / 4); flipped = substr("1032547698badcfe23016745ab89efcd45670123cdef89ab89abcdef01234567", \
	            16 * (bit % 4) + index("0123456789abcdef", substr($$5, digit, 1)), 1); \
	        $$5 = substr($$5, 1, digit - 1) flipped substr($$5, digit + 1); print $$1 > cycle_file }; { print }' \
	    $(TIMED_FUNC_TRACE) > $(TIMED_FUNC_IN)/bad_trace.txt
	@test -s $(TIMED_FUNC_IN)/cycle.txt && [ "$$(diff $(TIMED_FUNC_TRACE) $(TIMED_FUNC_IN)/bad_trace.txt | grep -c '^>')" -eq 1 ] || \
	    { echo "timed-func-bad: the changed trace differs from the trace in other than one line"; exit 1; }
	@cycle=$$(cat $(TIMED_FUNC_IN)/cycle.txt); echo "lane 1 word $(TIMED_FUNC_BAD_WORD) at cycle $$cycle, bit $(TIMED_FUNC_BAD_BIT) inverted"; \
	$(call timed_func_sim,fast,$(TIMED_FUNC_IN)/bad_trace.txt,$(TIMED_FUNC_DIR)/bad); \
	$(call timed_judge,$(TIMED_FUNC_DIR)/bad,functional run against a changed trace,20,--expect-fail exit$(timed_comma)bench \
	    --expect '^MISMATCH=1' --expect "^MISMATCH at cycle $$cycle \(.*\): lane1_data =1" \
	    --expect "^BENCH FAIL: 1 outputs differ from the RTL trace$(timed_comma) the first at cycle $$cycle$$=1")

# The judge's time cut, on copies of the fast run's log and report with one check added: at the window's end
# the copy must fail on that check alone, one picosecond before it the copy passes with one check more inside
.PHONY: timed-judge-bad
timed-judge-bad:
	@test -s $(TIMED_FUNC_DIR)/fast.log && test -s $(TIMED_FUNC_DIR)/fast.tchk.tsv || \
	    { echo "timed-judge-bad: run timed-func-fast first"; exit 1; }
	@window=$$(sed -n 's/^start window: 0 ps to \([0-9][0-9]*\) ps$$/\1/p' $(TIMED_FUNC_DIR)/fast.log); \
	for at in $$window $$((window - 1)); do \
	    prefix=$(TIMED_FUNC_DIR)/judge_$$at; \
	    perl -pe 's/^(\[tchk\] timing checks .*: )(\d+)( violation)/$$1 . ($$2 + 1) . $$3/e' $(TIMED_FUNC_DIR)/fast.log > $$prefix.log; \
	    { cat $(TIMED_FUNC_DIR)/fast.tchk.tsv; \
	      printf '%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\n' $$at timed_func_top_tb.dut.u_lane0_fifo.lane_valid_q sg13g2_sdfrbp_1 '$$setup' $$at $$((at - 100)) 300 200; \
	    } > $$prefix.tchk.tsv; \
	done; \
	status=0; seconds=0; \
	$(call timed_judge,$(TIMED_FUNC_DIR)/judge_$$window,judge with a check at the end of the window,20,--expect-fail checks) && \
	$(call timed_judge,$(TIMED_FUNC_DIR)/judge_$$((window - 1)),judge with a check 1 ps before the end of the window,20)
