# Tool command lines of the hand-off views, included by flow/handoff/handoff.mk

HANDOFF_LAYPNR ?= /usr/local/bin/laypnr
HANDOFF_POPPY ?= poppy

# One timing session of laypnr on a script of flow/handoff
handoff_timer = $(HANDOFF_LAYPNR) -threads $(HANDOFF_THREADS) -exit

# One laypnr session of flow/timed/sdf.tcl; the writer works out the arcs that timing leaves out (reset to Q,
# arcs from constants), which it otherwise writes as 0.000
handoff_sdf = SDF_WRITE_OPTIONS=-compute_unused_arcs $(HANDOFF_LAYPNR) -no_init -threads $(HANDOFF_THREADS) -exit \
	flow/timed/sdf.tcl

# The workload on the final netlists, four-state with the kit's cell models, specify blocks off and no SDF.
# The registers start from seeded random values (-initreg), as the sign-off's gate-level runs do.
handoff_gate_sim = $(HANDOFF_POPPY) sim --threads $(HANDOFF_THREADS) --build-threads $(HANDOFF_THREADS) \
	-nospecify +define+FUNCTIONAL -initreg random:$(HANDOFF_SEED)
