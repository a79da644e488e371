# MODE SETTINGS
set port_clock tck

# The top's scan ports take 4.0 ns of the test clock, and the wire from there to this partition
# takes well under 2.0 ns, so the partition's scan pins are timed at 6.0 ns.
set scan_budget 6000

# CLOCKS
# In shift the top's clock multiplexer puts the test clock on core_clk.
create_clock -name tck -period 20000 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks tck]
set_clock_uncertainty -hold 8 [get_clocks tck]

# TEST CONTROL
# Scan shift: every scan flop takes its scan input, and every clock gate is open.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] hpu_part_ports.sdc]
