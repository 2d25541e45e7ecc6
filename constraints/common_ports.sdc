# Port drive and load, both levels

# Drive every input, clocks included
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# Load every port
set_load 5 [all_inputs]
set_load 5 [all_outputs]
