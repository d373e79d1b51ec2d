# Link group, scan shift

source [file join [file dirname [info script]] core_grade.sdc]

# The top's clock mux puts this group's 40 MHz shift clock on the clk port.
create_clock -name clk -period 25.0 [get_ports clk]
set_clock_uncertainty -setup 0.75 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Mode pins
# Shift: every scan flop loads from its chain and the clock gates are held open.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 0 [get_ports bist_mode]

# The port budgets stay as in the functional modes of the grade. The staggered shift clocks give a scan crossing 20 ns of
# setup, while a functional output of group 0 has 5 ns to the top's edge, which the output budget allows for.
source [file join [file dirname [info script]] link_group_ports.sdc]
