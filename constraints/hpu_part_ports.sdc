# LOADS AND DRIVERS
set_load 4 [all_outputs]
if {![info exists timing_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The bank SRAM has only a typical view, so it takes twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Their hold times are typical too, so their clock pins take 7 ps of hold uncertainty beyond the
# clocks' 8 ps, the largest rise of a flop's hold time from the kit's typical view to its fast
# one at the slews of these pins (doc/plan.rst, Memories). The pins state their setup uncertainty
# too, the clocks' 28 ps, so that no timer is left to choose between a pin's value and its clock's.
set memory_clock_pins [get_pins -of_objects [get_cells * -filter "ref_name == fakeram_256x128"] -filter "lib_pin_name =~ *clk"]
set_clock_uncertainty -setup 28 $memory_clock_pins
set_clock_uncertainty -hold 15 $memory_clock_pins

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $port_clock]

# Every data input of the partition is captured by a flop at its pin and every output leaves a flop
# at its pin, so a 943 ps crossing between the top and a partition is split at the pin. The
# partition keeps 943 - 600 = 343 ps for its side: about 90 ps of clock to output (or a setup time
# and the 28 ps uncertainty) and some 200 ps to reach a port flop that is placed at the pin. The top
# keeps 600 ps, 64% of the cycle, for its own flop, the 28 ps uncertainty and the broadcast or merge
# wire along the spine. The slow control pins take the same budget.
set bus_budget 600

# Every data and slow input is launched by a flop of the top, so its earliest change comes a
# clock to output and the shortest wire after the top's clock edge. In flat timing of layout top-18
# at FF the earliest one reached a partition pin 73 ps after the partition's mean clock arrival. A
# minimum of 40 ps keeps 33 ps of that for a top flop clocked ahead of the mean on a new layout,
# and the flat hold check confirms it on every final pair of layouts.
set bus_hold_budget 40

# REQUEST BROADCAST
set_input_delay {*}$outside -max $bus_budget [get_ports {bc_valid* bc_op* bc_entry* bc_bucket* bc_key* bc_row*}]
set_input_delay {*}$outside -min $bus_hold_budget [get_ports {bc_valid* bc_op* bc_entry* bc_bucket* bc_key* bc_row*}]

# RESPONSE
set_output_delay {*}$outside -max $bus_budget [get_ports {rsp_valid* rsp_entry* rsp_status* rsp_data*}]
set_output_delay {*}$outside -min 0 [get_ports {rsp_valid* rsp_entry* rsp_status* rsp_data*}]

# RESET, PARTITION NUMBER, TABLE CLEAR AND MEMORY BIST
# core_rst_n comes from a register of the top. part_id is tied at the top and captured at the pin,
# so it is timed like the other slow pins and needs no exception.
set slow_inputs [get_ports {core_rst_n part_id* clear_start mbist_en mbist_write mbist_read mbist_addr* mbist_data*}]
set_input_delay {*}$outside -max $bus_budget $slow_inputs
set_input_delay {*}$outside -min $bus_hold_budget $slow_inputs
set_output_delay {*}$outside -max $bus_budget [get_ports {clear_busy mbist_fail*}]
set_output_delay {*}$outside -min 0 [get_ports {clear_busy mbist_fail*}]

# SCAN
set_input_delay {*}$outside -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
