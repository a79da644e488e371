# MODE SETTINGS
set port_clock core_clk
set scan_budget 600

# CLOCKS
create_clock -name core_clk -period 943 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# TEST CONTROL
# Memory BIST runs at core speed on the functional clock, with scan off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] hpu_part_ports.sdc]
