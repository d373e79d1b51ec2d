# Link-group port budgets, shared by every mode

# Board side of the boundary
# The top drives each partition input from a flop or port buffer through a repeated wire, modelled as a
# sg13g2_buf_4. Each output sees the top's first repeater and about 100 um of wire before it (20 fF).
# Timing views of the partition are written without the drivers, which the top times itself.
if {![info exists ::views_without_drivers]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Link words
# The top passes link words from its west pins to this edge without a register, so they keep the top's
# 3.3 ns input budget plus about 0.2 ns for the top's port buffer and 45 um of wire.
set link_inputs [get_ports {link_data[*] link_valid[*]}]
set_input_delay {*}$outside -max 3.5 $link_inputs
set_input_delay {*}$outside -min 0.0 $link_inputs

# Top interface
# Every other port is registered here and again at the top, so a path between the levels is flop to flop
# in one period. The top's side (clock to output, about 1 mm of repeated wire, setup) takes about 2.2 ns
# at the slow corner; it gets half the period (the grade's registered budget) and the partition keeps the other half.
set top_inputs [get_ports {group_id[*] cfg_* close_* seg_credit scan_en test_mode scan_in[*] bist_mode bist_start}]
set_input_delay {*}$outside -max $registered_budget $top_inputs
set_input_delay {*}$outside -min 0.0 $top_inputs

# Reset: the top drives each group's rst_n from the reset synchronizer's last stage through a bypass multiplexer
# of the group's own beside the pin, so the top's side is clock to output, a repeated wire and the multiplexer.
# The grade's reset budget leaves the rest of the period to the partition, where rst_n ends in the enables of
# the link clock gates, whose clock comes early.
set_input_delay {*}$outside -max $reset_budget [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# Outputs are held tighter than inputs because of scan shift. Group 0's shift edge comes 5 ns before the
# top's, so its functional outputs reach the top's registers in 5 ns, less the uncertainty and setup. The
# partition keeps 2.7 ns of the period after its registers' clock (the grade's group output budget is the rest),
# which holds each output register at its pin.
set top_outputs [all_outputs]
set_output_delay {*}$outside -max $group_output_budget $top_outputs
set_output_delay {*}$outside -min 0.0 $top_outputs
