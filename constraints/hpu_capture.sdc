# MODE SETTINGS
set core_port_clock tck_core
set register_port_clock tck_register
set scan_budget 4000

# The tester holds every reset inactive through a pattern, and the bypass in each reset
# synchronizer takes core_rst_n to every core register on tck, as in shift.
set core_reset_bound 4000

# CLOCKS
create_clock -name tck -period 20000 [get_ports tck]

# As in shift, tck takes the core and register trees behind the clock multiplexers, with a clock at
# each multiplexer output for the ports of its domain. Paths between the two trees, which are
# crossings in operation, are timed as paths of one clock.
create_generated_clock -name tck_core -source [get_ports tck] -divide_by 1 [get_pins u_clock_mux_core.u_mux/Y]
create_generated_clock -name tck_register -source [get_ports tck] -divide_by 1 [get_pins u_clock_mux_reg.u_mux/Y]
set_clock_uncertainty -setup 28 [get_clocks {tck tck_core tck_register}]
set_clock_uncertainty -hold 8 [get_clocks {tck tck_core tck_register}]

# TEST CONTROL
# Capture: the clock multiplexers put tck on both clock roots and the reset synchronizers are
# bypassed. scan_en is 0 for the capture edge, but it is left free here and timed as an input of
# tck, so that one analysis covers the capture paths into D, the shift paths into SI and the turn of
# scan_en between shift and capture at every SE pin and clock gate test enable.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] hpu_ports.sdc]

# SCAN ENABLE
# The tester turns scan_en between the last shift edge and the capture edge, with the scan
# budget of the test clock. Its tree reaches the core and register roots, and the core side is
# the later one.
set_input_delay {*}$core_side -max $scan_budget [get_ports scan_en]
set_input_delay {*}$core_side -min 0 [get_ports scan_en]
