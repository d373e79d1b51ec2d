# Core clock uncertainty and port budgets, shared by the at-speed modes and the layout flow

set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]

# Ports registered at the top take an extra hold margin in layout alone; the layout flow's constraints set it.
# A negative minimum delay tightens hold at inputs and outputs alike.
if {![info exists port_hold_margin]} {
    set port_hold_margin 0.0
}
set hold_side [expr {0.0 - $port_hold_margin}]

# Links
set_input_delay {*}$core_edge -max 3.3 [get_ports {link_data[*] link_valid[*]}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {link_data[*] link_valid[*]}]

# Downlink
set_input_delay {*}$core_edge -max 4.2 [get_ports {dl_data[*] dl_valid}]
set_input_delay {*}$core_edge -min $hold_side [get_ports {dl_data[*] dl_valid}]

# Lanes
set_output_delay {*}$core_edge -max 3.75 [get_ports {lane0_data[*] lane0_valid lane1_data[*] lane1_valid}]
set_output_delay {*}$core_edge -min $hold_side [get_ports {lane0_data[*] lane0_valid lane1_data[*] lane1_valid}]

# The serializer returns credit and reads ready beside the lane data, so both
# sides of the handshake get the lane data budget
set_input_delay {*}$core_edge -max 3.75 [get_ports {lane0_credit lane1_credit}]
set_input_delay {*}$core_edge -min $hold_side [get_ports {lane0_credit lane1_credit}]
set_output_delay {*}$core_edge -max 3.75 [get_ports {lane0_ready lane1_ready}]
set_output_delay {*}$core_edge -min $hold_side [get_ports {lane0_ready lane1_ready}]

# BIST and scan pins come from the chip's test controller, which registers
# them on the core clock, so each side takes half the period (the grade's registered budget)
set_input_delay {*}$core_edge -max $registered_budget [get_ports {bist_start scan_in[*]}]
set_input_delay {*}$core_edge -min $hold_side [get_ports {bist_start scan_in[*]}]
set_output_delay {*}$core_edge -max $registered_budget [get_ports {bist_done bist_fail[*] scan_out[*]}]
set_output_delay {*}$core_edge -min $hold_side [get_ports {bist_done bist_fail[*] scan_out[*]}]
