# Link group, layout flow: functional clock with every mode pin free

source [file join [file dirname [info script]] core_grade.sdc]
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Mode pins
# scan_en and bist_mode are left free here, so placement and repair see the scan and BIST paths as well as
# the functional ones, and shift paths get their hold repair at the core clock's uncertainty.
# test_mode is a static pin of the tester that only selects the reset path; held at 0 it leaves the longer
# of the two (the reset gated by BIST), so that placement does not time a test_mode edge into the resets.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] link_group_ports.sdc]

# Link gate reserve
# Each link gate's enable keeps 0.8 ns of setup slack at slow for one more term in a later metal-only change.
# Layout repairs the enables against that reserve, given here as extra setup uncertainty at the gates' clock
# pins; the sign-off constraints of each mode leave it out, and the clock-balance check judges the reserve.
set link_gate_clocks [get_pins *.u_link.u_clock_gate.u_cell/CLK]
if {[llength $link_gate_clocks] != 4} {
    error "expected the clock pins of four link gates, found [llength $link_gate_clocks]"
}
set_clock_uncertainty -setup [expr {$core_setup_uncertainty + 0.8}] $link_gate_clocks
