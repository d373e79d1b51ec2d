# Hit latency bench in Verilator
#   make -f tests/latency/latency.mk latency-hit            the measurement, limit 7 cycles
#   make -f tests/latency/latency.mk latency-hit-tight      the same bench at a limit of 5, which must fail

LATENCY_DIR    ?= build/latency
LATENCY_JOBS   ?= 4
LATENCY_SEED   ?= 1
LATENCY_LIMIT  ?= 7

LATENCY_SRAM   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
LATENCY_MODELS := tb/kit_cells.v $(LATENCY_SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
                  $(LATENCY_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
LATENCY_RTL_DIR ?= rtl
LATENCY_RTL    := $(sort $(wildcard $(LATENCY_RTL_DIR)/*.v))
LATENCY_BENCH  := tests/latency/hit_latency_tb.sv
LATENCY_BINARY := $(LATENCY_DIR)/obj/hit_latency_tb

.PHONY: latency-hit latency-hit-tight

$(LATENCY_BINARY): $(LATENCY_RTL) $(LATENCY_BENCH) $(LATENCY_MODELS) tests/latency/latency.mk
	mkdir -p $(LATENCY_DIR)
	verilator --binary --timing --assert -j $(LATENCY_JOBS) -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
	    --top-module hit_latency_tb --Mdir $(LATENCY_DIR)/obj -o hit_latency_tb \
	    $(LATENCY_MODELS) $(LATENCY_RTL) $(LATENCY_BENCH) > $(LATENCY_DIR)/build.log 2>&1 \
	    || (tail -40 $(LATENCY_DIR)/build.log; exit 1)

# Passes on exit 0 with LATENCY PASS as the last line and no LATENCY FAIL
latency-hit: $(LATENCY_BINARY)
	@$(LATENCY_BINARY) +seed=$(LATENCY_SEED) +limit=$(LATENCY_LIMIT) > $(LATENCY_DIR)/hit.log 2>&1; \
	status=$$?; \
	grep -E '^(latency|FIGURE)' $(LATENCY_DIR)/hit.log; \
	if [ $$status -eq 0 ] && ! grep -q 'LATENCY FAIL' $(LATENCY_DIR)/hit.log && \
	   [ "$$(grep -v '^- ' $(LATENCY_DIR)/hit.log | tail -n 1)" = "LATENCY PASS" ]; then \
	    echo "hit latency: pass"; \
	else \
	    echo "hit latency: FAIL, see $(LATENCY_DIR)/hit.log"; grep -m 5 'LATENCY FAIL' $(LATENCY_DIR)/hit.log; exit 1; \
	fi

# The check itself must fail where the limit is below the design's 6 cycles
latency-hit-tight: $(LATENCY_BINARY)
	@$(LATENCY_BINARY) +seed=$(LATENCY_SEED) +limit=5 > $(LATENCY_DIR)/hit_tight.log 2>&1; \
	if grep -q 'LATENCY FAIL: hit .* cycles (limit 5)' $(LATENCY_DIR)/hit_tight.log && \
	   ! grep -q '^LATENCY PASS' $(LATENCY_DIR)/hit_tight.log; then \
	    echo "hit latency at limit 5: fails, as it must"; \
	else \
	    echo "hit latency at limit 5: did not fail, see $(LATENCY_DIR)/hit_tight.log"; exit 1; \
	fi
