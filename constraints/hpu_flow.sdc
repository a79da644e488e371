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
# The layout is repaired with scan_en left free, so that every scan input
# path gets setup and hold repair on the trees that shift uses: in shift the
# clock multiplexers put tck on the same trees. The clock multiplexers pass
# core_clk and reg_clk.
set_case_analysis 0 [get_ports test_mode]

# scan_en turns only between shift and capture, on tck, so its own paths are
# timed in the capture constraints and not against the functional clocks.
set_false_path -from [get_ports scan_en]

source [file join [file dirname [info script]] hpu_ports.sdc]
source [file join [file dirname [info script]] hpu_crossings.sdc]
