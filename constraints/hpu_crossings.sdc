# CLOCK CROSSINGS
# The three clocks are asynchronous. Every crossing is a two-flop synchronizer or data that a
# handshake holds stable, so each direction is bounded to one period of the faster clock and has
# no hold check.

# Register port requests and their held address and data into the core registers.
set_max_delay -ignore_clock_latency 943 -from [get_clocks reg_clk] -to [get_clocks core_clk]
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]

# Acknowledge and read data of the core registers, and the core reset state, into the register port.
set_max_delay -ignore_clock_latency 943 -from [get_clocks core_clk] -to [get_clocks reg_clk]
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# MBIST start request from the TAP into the core.
set_max_delay -ignore_clock_latency 943 -from [get_clocks tck] -to [get_clocks core_clk]
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]

# MBIST acknowledge, status and fail map, and the core reset state, into the TAP.
set_max_delay -ignore_clock_latency 943 -from [get_clocks core_clk] -to [get_clocks tck]
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]
