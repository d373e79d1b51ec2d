# Timed gate-level runs in Poppy: the SDF, every timing check with its notifier, the design's probes and the judge

PYTHON        ?= python3
TIMED_THREADS ?= 4
TIMED_PROBE   := tests/gate/timed_probe.sv
TIMED_SRAM_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist

timed_sram_liberty = $(TIMED_SRAM_LIB)_$(if $(filter slow,$(1)),slow_1p08V_125C,fast_1p32V_m55C).lib
timed_values = $(if $(filter slow,$(1)),max,min)
timed_comma := ,

# Negative limits act, every cell's notifier acts (the kit's cells are tables, which ignore notifiers otherwise),
# a wire that ends at a scope's port takes its delay, and the kit's 10 ps cell models run at 1 ps, so that the
# SDF's values keep their last digit
TIMED_POPPY = poppy sim --threads $(TIMED_THREADS) --build-threads $(TIMED_THREADS) --timescale-override 1ns/1ps \
	+neg_tchk -sdf_port_wires -tchk_xgen

# One run: $(call timed_run,CORNER,SDF,SCOPE,FLOP,SRAM PIN,PREFIX,ARGUMENTS)
# The probes go into PREFIX.probes.sv, the log into PREFIX.log and the timing-check report into PREFIX.tchk.tsv.
# FLOP is the flop whose clock-to-Q is shown against the SDF, SRAM PIN the pin whose negative limit is shown
# (on the first SRAM of the SDF); both in the SDF's spelling. Sets status and seconds.
timed_run = start=$$(date +%s); rm -f $(6).log $(6).tchk.tsv; \
	if probe_args=$$($(PYTHON) tests/gate/timed_probe_plan.py --sdf $(2) --corner $(1) --scope $(3) --flop '$(4)' \
	        --limit-pin '$(5)' --sram-liberty $(call timed_sram_liberty,$(1)) --out $(6).probes.sv 2> $(6).log); then \
	    { sha256sum $(2) | sed 's/^/sdf /'; \
	      $(TIMED_POPPY) $(TIMED_PROBE) $(6).probes.sv --top timed_probes $$probe_args \
	        -sdf $(call timed_values,$(1)):$(3)=$(2) -tchk_report $(6).tchk.tsv $(7); } >> $(6).log 2>&1; \
	    status=$$?; \
	else status=2; fi; \
	seconds=$$(( $$(date +%s) - start ))

# The pass rule: $(call timed_judge,PREFIX,NAME,MACROS,TWIN OPTIONS); a twin names the items that must fail
timed_judge = $(PYTHON) tools/timed_judge.py --name '$(2)' --log $(1).log --report $(1).tchk.tsv --status $$status \
	--seconds $$seconds --macros $(3) $(4)
