# MODE SETTINGS
set core_port_clock tck_core
set register_port_clock tck_register
set scan_budget 4000

# In shift the tester holds every reset inactive, and the bypass in each reset synchronizer takes
# core_rst_n to every core register on tck, so the bound is a fifth of the test clock.
set core_reset_bound 4000

# CLOCKS
create_clock -name tck -period 20000 [get_ports tck]

# Behind the clock multiplexers tck takes the core and register trees, whose
# insertion delays differ by some 350 ps. A clock at each multiplexer output
# lets the ports of each domain count from the mean arrival of their own
# tree. Paths between the two stay timed, as on one clock.
create_generated_clock -name tck_core -source [get_ports tck] -divide_by 1 [get_pins u_clock_mux_core.u_mux/Y]
create_generated_clock -name tck_register -source [get_ports tck] -divide_by 1 [get_pins u_clock_mux_reg.u_mux/Y]
set_clock_uncertainty -setup 28 [get_clocks {tck tck_core tck_register}]
set_clock_uncertainty -hold 8 [get_clocks {tck tck_core tck_register}]

# TEST CONTROL
# Scan shift: the clock multiplexers put tck on both clock roots, the reset synchronizers are
# bypassed, every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] hpu_ports.sdc]

# CLOCK CROSSINGS
# In test mode tck drives the core, register and test trees, so the paths
# between them are timed for hold like any path of one clock. A capture cycle
# uses them, and some synchronizers' first stages are scan flops.
