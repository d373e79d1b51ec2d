# Port A bench in Verilator (case T9 of the protocol models)
#   make -f tests/protocol/protocol.mk protocol-port-a          back-to-back hits, port A checked on every SRAM
#   make -f tests/protocol/protocol.mk protocol-port-a-bad      one forced duplicate write, which must fail

PROTOCOL_DIR    ?= build/protocol
PROTOCOL_JOBS   ?= 4
PROTOCOL_SEED   ?= 1

PROTOCOL_SRAM   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
PROTOCOL_MODELS := tb/kit_cells.v $(PROTOCOL_SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
                   $(PROTOCOL_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
PROTOCOL_RTL    := $(sort $(wildcard rtl/*.v))
PROTOCOL_BENCH  := tests/protocol/port_a_check.sv tests/protocol/port_a_tb.sv
PROTOCOL_INPUTS := $(PROTOCOL_MODELS) $(PROTOCOL_RTL) $(PROTOCOL_BENCH) tests/protocol/protocol.mk

.PHONY: protocol-port-a protocol-port-a-bad

# $(call protocol_build,FOLDER,DEFINES)
define protocol_build
	mkdir -p $(1)
	verilator --binary --timing --assert -j $(PROTOCOL_JOBS) -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL $(2) \
	    --top-module port_a_tb --Mdir $(1)/obj -o port_a_tb \
	    $(PROTOCOL_MODELS) $(PROTOCOL_RTL) $(PROTOCOL_BENCH) > $(1)/build.log 2>&1 \
	    || (tail -40 $(1)/build.log; exit 1)
endef

$(PROTOCOL_DIR)/good/obj/port_a_tb: $(PROTOCOL_INPUTS)
	$(call protocol_build,$(PROTOCOL_DIR)/good,)

$(PROTOCOL_DIR)/bad/obj/port_a_tb: $(PROTOCOL_INPUTS)
	$(call protocol_build,$(PROTOCOL_DIR)/bad,+define+PROTOCOL_BAD_WRITE)

# Passes on exit 0 with PROTOCOL PASS as the last line, before the simulator's own closing lines
protocol-port-a: $(PROTOCOL_DIR)/good/obj/port_a_tb
	@$< +seed=$(PROTOCOL_SEED) > $(PROTOCOL_DIR)/port_a.log 2>&1; \
	status=$$?; \
	grep -E '^port A' $(PROTOCOL_DIR)/port_a.log; \
	if [ $$status -eq 0 ] && ! grep -q -E 'PROTOCOL FAIL|%Error' $(PROTOCOL_DIR)/port_a.log && \
	   [ "$$(grep -v '^- ' $(PROTOCOL_DIR)/port_a.log | tail -n 1)" = "PROTOCOL PASS" ]; then \
	    echo "port A: pass"; \
	else \
	    echo "port A: FAIL, see $(PROTOCOL_DIR)/port_a.log"; \
	    grep -m 5 -E 'PROTOCOL FAIL|%Error' $(PROTOCOL_DIR)/port_a.log; exit 1; \
	fi

# The checker itself must stop the run on the forced duplicate write
protocol-port-a-bad: $(PROTOCOL_DIR)/bad/obj/port_a_tb
	@$< +seed=$(PROTOCOL_SEED) > $(PROTOCOL_DIR)/port_a_bad.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] && grep -q 'written at .* while it holds a word not yet read' $(PROTOCOL_DIR)/port_a_bad.log && \
	   ! grep -q '^PROTOCOL PASS' $(PROTOCOL_DIR)/port_a_bad.log; then \
	    echo "port A with a forced duplicate write: fails, as it must"; \
	    grep -m 1 'written at' $(PROTOCOL_DIR)/port_a_bad.log; \
	else \
	    echo "port A with a forced duplicate write: did not fail, see $(PROTOCOL_DIR)/port_a_bad.log"; exit 1; \
	fi
