# Top level, layout flow: core and shift clocks together, scan and mode pins free

source [file join [file dirname [info script]] core_grade.sdc]
create_clock -name clk -period $core_period [get_ports clk]

# Shift clocks with the stagger of the shift mode
create_clock -name scan_clk_top -period 25.0 -waveform {20.0 32.5} [get_ports scan_clk_top]
create_clock -name scan_clk_g0 -period 25.0 -waveform {15.0 27.5} [get_ports scan_clk_g0]
create_clock -name scan_clk_g1 -period 25.0 -waveform {10.0 22.5} [get_ports scan_clk_g1]
create_clock -name scan_clk_g2 -period 25.0 -waveform {5.0 17.5} [get_ports scan_clk_g2]
create_clock -name scan_clk_g3 -period 25.0 -waveform {0.0 12.5} [get_ports scan_clk_g3]
set shift_clocks [get_clocks {scan_clk_top scan_clk_g0 scan_clk_g1 scan_clk_g2 scan_clk_g3}]
set_clock_uncertainty -setup 0.75 $shift_clocks
set_clock_uncertainty -hold 0.05 $shift_clocks

# Each clock mux passes clk or its shift clock, never both, so paths between
# the two kinds do not exist on silicon; the shift clocks stay related
set_clock_groups -physically_exclusive -group [get_clocks clk] -group $shift_clocks

source [file join [file dirname [info script]] tsb_top_common.sdc]

# Hold repair pads the ports registered at the top by 0.2 ns beyond their budgets. It reads estimated
# wires, and on the extracted layout those port paths came out 0.06 ns below its aim at 120 MHz and 0.115 ns
# below at 140 MHz (scan_in[2] into the first scan flop, -0.015 ns flat with a 0.1 ns aim); in flat timing an
# output loses about 0.06 ns more, since the register that the budget counts from is then inside a group
# and shares no clock buffer with the top's launching register.
set port_hold_margin 0.2
source [file join [file dirname [info script]] tsb_top_core.sdc]

# Mode pins are left free here, so that placement, the tree and hold repair
# see shift and capture paths beside the functional ones. bist_mode comes from
# the test controller like bist_start. test_mode and scan_en only change while
# the tester holds every clock, so they are timed from the clock edge itself,
# which keeps the scan_en tree and the reset bypass short without the 4.2 ns
# of a registered pin.
set_input_delay {*}$core_edge -max $registered_budget [get_ports bist_mode]
set_input_delay {*}$core_edge -min 0.0 [get_ports bist_mode]
set_input_delay {*}$core_edge 0.0 [get_ports {test_mode scan_en}]

# Scan channels in shift, as in the shift mode
set top_edge [at_mean_arrival scan_clk_top]
set_input_delay {*}$top_edge -max 5.0 -add_delay [get_ports {scan_in[*]}]
set_input_delay {*}$top_edge -min 0.0 -add_delay [get_ports {scan_in[*]}]
set_output_delay {*}[at_mean_arrival scan_clk_g3] -max 5.0 -add_delay [get_ports {scan_out[*]}]
set_output_delay {*}[at_mean_arrival scan_clk_g3] -min 0.0 -add_delay [get_ports {scan_out[*]}]
