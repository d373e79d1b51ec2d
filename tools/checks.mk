# Tool command lines of the project's own layout checks, included by flow/checks/own_checks.mk

CHECKS_THREADS ?= 4
CHECKS_LAYPNR ?= /usr/local/bin/laypnr

# One laypnr session of the flat top in one mode at one corner: $(call checks_flat_timing,MODE,CORNER,LOG)
checks_flat_timing = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SLOW_LIBS="$(own_checks_slow_libs)" FLAT_FAST_LIBS="$(own_checks_fast_libs)" FLAT_LEFS="$(own_checks_lefs)" \
	FLAT_TOP_NETLIST=$(OWN_TOP_FINAL)/tsb_top.v FLAT_TOP_SPEF=$(OWN_TOP_FINAL)/parasitics/tsb_top_$(2).spef \
	FLAT_GROUP_NETLIST=$(OWN_GROUP_FINAL)/link_group.v FLAT_GROUP_SPEF=$(OWN_GROUP_VIEWS)/link_group_$(2).spef \
	$(CHECKS_LAYPNR) -threads $(CHECKS_THREADS) -exit flow/checks/flat_timing.tcl > $(3) 2>&1

# The shell of the path-class tables (flow/checks/path_classes.mk): after the clock tree, laypnr, which reads
# the flow's databases and times them as the flow does; on the final layout, openroad, as sign-off times it
# (on the same routed partition laypnr gave hold slacks up to 0.1 ns lower)
path_shell_cts = $(CHECKS_LAYPNR) -no_init -threads $(PATH_THREADS) -exit
path_shell_final = openroad -no_init -threads $(PATH_THREADS) -exit
