# Four-state runs in Poppy: the reset check, the testbench, and the testbench from random start states
#   make -f tools/poppy.mk poppy-all

POPPY_DIR     ?= build/bench/poppy
POPPY_TESTS   := workload throughput sustained envelope stall start jumps bist reset errors
POPPY_SEEDS   := 1 2 3
POPPY_PERIOD  ?= 7.143
POPPY_THREADS ?= 4
POPPY_RTL_DIR ?= rtl

SRAM_VERILOG  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
POPPY_MODELS  := tb/kit_cells.v tb/sram_fault_model.v \
                 $(SRAM_VERILOG)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
POPPY_SIM     := poppy sim --threads $(POPPY_THREADS) --build-threads $(POPPY_THREADS)

# A run passes when Poppy exits 0, no line says BENCH FAIL and its last own line is BENCH PASS
poppy_judge = if [ $$status -eq 0 ] && ! grep -q 'BENCH FAIL' $(1) && \
              [ "$$(grep -v '^poppy' $(1) | tail -n 1)" = "BENCH PASS" ]; then echo "$(2): pass"; \
              else echo "$(2): FAIL, see $(1)"; grep -m 3 'BENCH FAIL\|ERROR\|error' $(1); exit 1; fi

# File list of the kit models, the RTL found in folder $(2) and the benches $(3)
poppy_list = mkdir -p $(POPPY_DIR) && \
             { echo +define+FUNCTIONAL; ls $(or $(4),$(POPPY_MODELS)) $(2)/*.v $(3); } > $(1)

# The reset benches run on the kit's own SRAM model: the bench's stuck-cell model needs the main bench's package
POPPY_PLAIN_MODELS := tb/kit_cells.v $(SRAM_VERILOG)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
                      $(SRAM_VERILOG)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

.PHONY: poppy-all poppy-reset-x poppy-reset-x-bad poppy-bench poppy-random \
        $(addprefix poppy-bench-,$(POPPY_TESTS)) $(addprefix poppy-random-,$(POPPY_SEEDS))

poppy-reset-x:
	@$(call poppy_list,$(POPPY_DIR)/reset_x.f,$(POPPY_RTL_DIR),tb/reset_x_tb.sv,$(POPPY_PLAIN_MODELS))
	@$(POPPY_SIM) -f $(POPPY_DIR)/reset_x.f --top reset_x_tb --seed 1 > $(POPPY_DIR)/reset_x.log 2>&1; \
	status=$$?; $(call poppy_judge,$(POPPY_DIR)/reset_x.log,reset-x)

# The reset check must fail on a copy of the RTL whose lane FIFO word count has lost its reset
poppy-reset-x-bad:
	@rm -rf $(POPPY_DIR)/bad_rtl && mkdir -p $(POPPY_DIR)/bad_rtl && cp rtl/*.v $(POPPY_DIR)/bad_rtl/
	@sed -i '0,/queue_count  <= 3.d0;/{/queue_count  <= 3.d0;/d}' $(POPPY_DIR)/bad_rtl/lane_fifo.v
	@! cmp -s rtl/lane_fifo.v $(POPPY_DIR)/bad_rtl/lane_fifo.v || { echo "reset-x-bad: the copy is unchanged"; exit 1; }
	@$(call poppy_list,$(POPPY_DIR)/reset_x_bad.f,$(POPPY_DIR)/bad_rtl,tb/reset_x_tb.sv,$(POPPY_PLAIN_MODELS))
	@$(POPPY_SIM) -f $(POPPY_DIR)/reset_x_bad.f --top reset_x_tb --seed 1 > $(POPPY_DIR)/reset_x_bad.log 2>&1; \
	if grep -q 'BENCH FAIL: [0-9]* edges with an unknown control output' $(POPPY_DIR)/reset_x_bad.log; then \
	    echo "reset-x-bad: fails on a register without reset, as it must"; \
	else echo "reset-x-bad: did not fail, see $(POPPY_DIR)/reset_x_bad.log"; exit 1; fi

$(POPPY_DIR)/bench.f: $(wildcard rtl/*.v) model/tsb_model.sv tb/tsb_tb.sv tools/poppy.mk
	@$(call poppy_list,$@,rtl,model/tsb_model.sv tb/tsb_tb.sv)

$(addprefix poppy-bench-,$(POPPY_TESTS)): poppy-bench-%: $(POPPY_DIR)/bench.f
	@$(POPPY_SIM) -f $< --top tsb_tb --seed 1 +test=$* +period_ns=$(POPPY_PERIOD) > $(POPPY_DIR)/$*.log 2>&1; \
	status=$$?; $(call poppy_judge,$(POPPY_DIR)/$*.log,bench $*)

# Random start state inside tsb_top; the bench judges nothing before an edge has seen the reset
$(addprefix poppy-random-,$(POPPY_SEEDS)): poppy-random-%: $(POPPY_DIR)/bench.f
	@$(POPPY_SIM) -f $< --top tsb_tb --seed $* --two-state=random:$* --two-state-module tsb_top \
	    +test=reset +seed=$* +period_ns=$(POPPY_PERIOD) > $(POPPY_DIR)/random_$*.log 2>&1; \
	status=$$?; $(call poppy_judge,$(POPPY_DIR)/random_$*.log,random start $*)

poppy-bench: $(addprefix poppy-bench-,$(POPPY_TESTS))

poppy-random: $(addprefix poppy-random-,$(POPPY_SEEDS))

poppy-all: poppy-reset-x poppy-reset-x-bad poppy-bench poppy-random
