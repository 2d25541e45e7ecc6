# Reset inputs

# Both resets are asynchronous and pass a two-flop synchronizer in their own domain. The
# bound keeps the skew between the bits of a synchronizer's input below one core cycle, and
# hold is meaningless on an asynchronous input.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]
