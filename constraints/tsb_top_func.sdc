# Functional mode

source [file join [file dirname [info script]] core_grade.sdc]
create_clock -name clk -period $core_period [get_ports clk]

set_case_analysis 0 [get_ports test_mode]  ;# no scan test, so the clock muxes pass clk
set_case_analysis 0 [get_ports scan_en]    ;# no shift, and clock gates follow their enables
set_case_analysis 0 [get_ports bist_mode]  ;# BIST controllers idle
set_case_analysis 0 [get_ports {scan_clk_top scan_clk_g0 scan_clk_g1 scan_clk_g2 scan_clk_g3}]  ;# the tester holds the shift clocks low outside shift

source [file join [file dirname [info script]] tsb_top_common.sdc]
source [file join [file dirname [info script]] tsb_top_core.sdc]
