# The cones are mapped for delay: their wires between islands are long, so every level of logic counts
create_clock -name cones -period 1.5
set_input_delay 0 -clock cones [all_inputs]
set_output_delay 0 -clock cones [all_outputs]
