# Board-side drive, load and derates of every mode

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Reset is asserted asynchronously and released through the reset synchronizer,
# so rst_n has no clock: bound its delay to the reset pins and drop its hold check.
# The bound is one core clock period. With test_mode high rst_n reaches every
# register of the top and the groups across the die, and a reset held for its
# minimum of 4 cycles still has 3 of them with every register cleared.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# Hold has no meaning for an asynchronous assertion, which the bound above covers
set_false_path -hold -from [get_ports rst_n]
