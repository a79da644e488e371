# MODE SETTINGS
set port_clock tck

# As in shift, the partition's scan pins, scan_en among them, take the top's 4.0 ns of the test
# clock and well under 2.0 ns of wire from there.
set scan_budget 6000

# CLOCKS
# In capture the top's clock multiplexer puts the test clock on core_clk.
create_clock -name tck -period 20000 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks tck]
set_clock_uncertainty -hold 8 [get_clocks tck]

# TEST CONTROL
# scan_en is 0 for the capture edge, but it is left free here and timed as an input of tck, so that
# one analysis covers the capture paths into D, the shift paths into SI and the turn of scan_en at
# every SE pin and clock gate test enable.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] hpu_part_ports.sdc]

# SCAN ENABLE
set_input_delay {*}$outside -max $scan_budget [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
