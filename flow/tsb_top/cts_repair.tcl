# Timing repair on the built clock tree
# Port budgets count from the tree's mean arrival at the registers, so the constraints are read again once
# the tree stands and before any repair.
set ::clock_tree_built 1
read_sdc $::env(TSB_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The lane SRAMs' clocks come early by the partition's rule (MACRO_EARLY_TARGET)
source [file join [file dirname [info script]] ../link_group/macro_clocks.tcl]

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
