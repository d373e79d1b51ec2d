# Top, for writing SDF: core and shift clocks, board-side drive and loads

# No case analysis and no derates. A mode's constants would take the arcs they disable out of timing,
# and SDF carries no on-chip variation.
source [file join [file dirname [info script]] core_grade.sdc]
create_clock -name clk -period $core_period [get_ports clk]

# Shift clocks with the shift mode's waveforms
create_clock -name scan_clk_top -period 25.0 -waveform {20.0 32.5} [get_ports scan_clk_top]
create_clock -name scan_clk_g0 -period 25.0 -waveform {15.0 27.5} [get_ports scan_clk_g0]
create_clock -name scan_clk_g1 -period 25.0 -waveform {10.0 22.5} [get_ports scan_clk_g1]
create_clock -name scan_clk_g2 -period 25.0 -waveform {5.0 17.5} [get_ports scan_clk_g2]
create_clock -name scan_clk_g3 -period 25.0 -waveform {0.0 12.5} [get_ports scan_clk_g3]
set_propagated_clock [all_clocks]

# Board side as in the common constraints
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
