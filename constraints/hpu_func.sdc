# MODE SETTINGS
set core_port_clock core_clk
set register_port_clock reg_clk
set scan_budget 200
set core_reset_bound 943

# CLOCKS
create_clock -name core_clk -period 943 [get_ports core_clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 28 [get_clocks {core_clk reg_clk tck}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk reg_clk tck}]

# TEST CONTROL
# Functional operation: the clock multiplexers pass core_clk and reg_clk, the reset synchronizers
# are in use, and scan is off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] hpu_ports.sdc]
source [file join [file dirname [info script]] hpu_crossings.sdc]
