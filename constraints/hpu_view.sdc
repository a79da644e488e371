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

# LOADS
# This file is hpu_func.sdc with hpu_ports.sdc written in, less the port drivers. The timing model
# would count the clock port's driver into every arc and hide hold at the chip. The hand-off check
# compares this file with the two it restates.
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The queue register files have only a typical view, so they take twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# Their hold times are typical too, so their clock pins take 7 ps of hold uncertainty beyond the
# clocks' 8 ps, the largest rise of a flop's hold time from the kit's typical view to its fast
# one at the slews of these pins (doc/plan.rst, Memories). The pins state their setup uncertainty
# too, the clocks' 28 ps, so that no timer is left to choose between a pin's value and its clock's.
set memory_clock_pins [get_pins -of_objects [get_cells * -filter "ref_name == fakeregfile_64x64"] -filter "lib_pin_name =~ *clk"]
set_clock_uncertainty -setup 28 $memory_clock_pins
set_clock_uncertainty -hold 15 $memory_clock_pins

source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival $core_port_clock]
set register_side [at_mean_arrival $register_port_clock]
set test_side [at_mean_arrival tck]

# KEY INPUT
set_input_delay {*}$core_side -max 380 [get_ports {in_valid in_build in_mask* in_key* in_row*}]
set_input_delay {*}$core_side -min 0 [get_ports {in_valid in_build in_mask* in_key* in_row*}]
set_output_delay {*}$core_side -max 380 [get_ports in_ready]
set_output_delay {*}$core_side -min 0 [get_ports in_ready]

# RESULT OUTPUT
set_output_delay {*}$core_side -max 520 [get_ports {out_valid out_build out_mask* out_hit* out_probe_row* out_build_row*}]
set_output_delay {*}$core_side -min 0 [get_ports {out_valid out_build out_mask* out_hit* out_probe_row* out_build_row*}]
set_input_delay {*}$core_side -max 520 [get_ports out_ready]
set_input_delay {*}$core_side -min 0 [get_ports out_ready]

# REGISTER PORT
set_input_delay {*}$register_side -max 2000 [get_ports {rp_valid rp_write rp_addr* rp_wdata*}]
set_input_delay {*}$register_side -min 0 [get_ports {rp_valid rp_write rp_addr* rp_wdata*}]
set_output_delay {*}$register_side -max 2000 [get_ports {rp_ready rp_rdata*}]
set_output_delay {*}$register_side -min 0 [get_ports {rp_ready rp_rdata*}]

# TEST ACCESS PORT
# tdo leaves a flop on the falling edge of tck, so its path inside has half a test clock.
set_input_delay {*}$test_side -max 4000 [get_ports {tms tdi}]
set_input_delay {*}$test_side -min 0 [get_ports {tms tdi}]
set_output_delay {*}$test_side -max 4000 [get_ports tdo]
set_output_delay {*}$test_side -min 0 [get_ports tdo]

# SCAN
# Chains 0 to 30 run on the core clock root and chain 31 on the register clock root.
for {set chain 0} {$chain < 32} {incr chain} {
    set side $core_side
    if {$chain == 31} { set side $register_side }
    set_input_delay {*}$side -max $scan_budget [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$side -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$side -max $scan_budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$side -min 0 [get_ports "scan_out\[$chain\]"]
}

# RESETS
# core_rst_n is asserted asynchronously and released through the core reset synchronizer, so
# only its arrival at the synchronizer is bounded.
set_max_delay -ignore_clock_latency $core_reset_bound -from [get_ports core_rst_n]
# The reset synchronizer owns the release, so the raw reset has no hold requirement.
set_false_path -hold -from [get_ports core_rst_n]
# reg_rst_n is asserted asynchronously and released through the register clock's synchronizer.
set_max_delay -ignore_clock_latency 4000 -from [get_ports reg_rst_n]
# The reset synchronizer owns the release, so the raw reset has no hold requirement.
set_false_path -hold -from [get_ports reg_rst_n]
# trst_n resets the TAP asynchronously, as IEEE 1149.1 requires, and is released with tck held.
set_max_delay -ignore_clock_latency 4000 -from [get_ports trst_n]
# The TAP is not clocked while trst_n is released, so the raw reset has no hold requirement.
set_false_path -hold -from [get_ports trst_n]

source [file join [file dirname [info script]] hpu_crossings.sdc]
