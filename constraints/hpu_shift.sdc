# MODE SETTINGS
set core_port_clock tck
set register_port_clock tck
set scan_budget 4000

# In shift the tester holds every reset inactive, and the bypass in each reset synchronizer takes
# core_rst_n to every core register on tck, so the bound is a fifth of the test clock.
set core_reset_bound 4000

# CLOCKS
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 28 [get_clocks tck]
set_clock_uncertainty -hold 8 [get_clocks tck]

# TEST CONTROL
# Scan shift: the clock multiplexers put tck on both clock roots, the reset synchronizers are
# bypassed, every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] hpu_ports.sdc]
