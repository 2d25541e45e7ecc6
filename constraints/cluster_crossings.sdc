# Crossings between the core and ring clocks

# Register accesses and program writes cross in both directions through a request and
# acknowledge handshake whose data is held until the far side has synchronized the request.
# The bound of 1 ns, one core cycle of the 1000 grade and kept at every grade, holds the data
# well inside the two synchronizer cycles of the 8 ns ring clock, and the held data makes
# hold meaningless.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
