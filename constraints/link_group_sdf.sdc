# Link group, for writing SDF: clock, board-side drive and loads

# No case analysis and no derates. A mode's constants would take the arcs they disable out of timing,
# and SDF carries no on-chip variation.
source [file join [file dirname [info script]] core_grade.sdc]
create_clock -name clk -period $core_period [get_ports clk]
set_propagated_clock [all_clocks]

# Board side as in the port budgets
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
