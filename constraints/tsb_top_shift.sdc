# Scan shift with five staggered tester clocks

# Each chain runs top, group 0, 1, 2, 3, so every crossing enters a group whose
# edge comes 5 ns earlier: hold gets the stagger and setup the other 20 ns
create_clock -name scan_clk_top -period 25.0 -waveform {20.0 32.5} [get_ports scan_clk_top]
create_clock -name scan_clk_g0 -period 25.0 -waveform {15.0 27.5} [get_ports scan_clk_g0]
create_clock -name scan_clk_g1 -period 25.0 -waveform {10.0 22.5} [get_ports scan_clk_g1]
create_clock -name scan_clk_g2 -period 25.0 -waveform {5.0 17.5} [get_ports scan_clk_g2]
create_clock -name scan_clk_g3 -period 25.0 -waveform {0.0 12.5} [get_ports scan_clk_g3]
set shift_clocks [get_clocks {scan_clk_top scan_clk_g0 scan_clk_g1 scan_clk_g2 scan_clk_g3}]
set_clock_uncertainty -setup 0.75 $shift_clocks
set_clock_uncertainty -hold 0.05 $shift_clocks

set_case_analysis 1 [get_ports test_mode]  ;# scan test, reset synchronizer bypassed
set_case_analysis 1 [get_ports scan_en]    ;# shift, so the muxes pass the tester clocks
set_case_analysis 0 [get_ports bist_mode]  ;# BIST controllers idle during scan test
set_case_analysis 0 [get_ports clk]        ;# the tester holds the core clock low while it shifts

source [file join [file dirname [info script]] core_grade.sdc]  ;# the reset bound of the common constraints is one core period
source [file join [file dirname [info script]] tsb_top_common.sdc]

source /opt/signoff/sdc.tcl

# Scan channels enter the top segment and leave from group 3
set top_edge [at_mean_arrival scan_clk_top]
set_input_delay {*}$top_edge -max 5.0 [get_ports {scan_in[*]}]
set_input_delay {*}$top_edge -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}[at_mean_arrival scan_clk_g3] -max 5.0 [get_ports {scan_out[*]}]
set_output_delay {*}[at_mean_arrival scan_clk_g3] -min 0.0 [get_ports {scan_out[*]}]

# Functional pins still reach their first registers while the tester shifts;
# each is timed against the shift clock of the level that registers it, with
# a fifth of the shift period on the tester's side
set top_inputs [get_ports {dl_data[*] dl_valid lane0_credit lane1_credit bist_start}]
set top_outputs [get_ports {lane0_data[*] lane0_valid lane0_ready lane1_data[*] lane1_valid lane1_ready bist_done bist_fail[*]}]
set_input_delay {*}$top_edge -max 5.0 $top_inputs
set_input_delay {*}$top_edge -min 0.0 $top_inputs
set_output_delay {*}$top_edge -max 5.0 $top_outputs
set_output_delay {*}$top_edge -min 0.0 $top_outputs

# The tester changes the link pins on the falling edge of their group's shift
# clock. Its rising edge reaches the group's link registers about 2 ns after
# the pin (the top's tree and the group's own), which no register at the top
# shows, so a change on the rising edge would break hold by that much.
for {set group 0} {$group < 4} {incr group} {
    set group_edge [at_mean_arrival scan_clk_g$group]
    set group_links {}
    for {set link [expr {4 * $group}]} {$link < 4 * $group + 4} {incr link} {
        lappend group_links link_valid[$link]
        for {set bit [expr {32 * $link}]} {$bit < 32 * $link + 32} {incr bit} {
            lappend group_links link_data[$bit]
        }
    }
    set_input_delay {*}$group_edge -clock_fall -max 5.0 [get_ports $group_links]
    set_input_delay {*}$group_edge -clock_fall -min 0.0 [get_ports $group_links]
}
