set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/platform.tcl
source $flow_dir/checks.tcl
source $flow_dir/scan.tcl
source $flow_dir/port_buffers.tcl
source $flow_dir/hpu_part/settings.tcl
set out_dir $::env(BUILD_DIR)/place
file mkdir $out_dir

read_db $::env(BUILD_DIR)/pdn/hpu_part.odb
read_constraints $::env(SDC)
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)/repair.tcl
  source $::env(LAYOUT_HOOKS)/area_recovery.tcl
}
set_routing_layers -signal $signal_layers -clock $clock_layers

# TAPS
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# SCAN FLOPS
scan_swap scan_en [plain_flops]
scan_enable_gates scan_en
global_connect
check_supply

# GLOBAL PLACEMENT
# A first wire-length placement sets the pins and the scan order; the
# timing-driven placement then starts over with the chains in.
global_placement -skip_io -density $place_density
source $flow_dir/hpu_part/pins.tcl
scan_stitch [scan_flops] {scan_in[0] scan_in[1] scan_in[2] scan_in[3]} \
  {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}

# PORT BUFFERS
set_dont_touch [get_cells [buffer_logic_ports [ord::get_db_block] $port_buffer]]
check_constraints
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
# The placer's own repair runs while the cells are still spread, and on
# part-10 it kept 2,329 buffers. It is told to keep none, and the repair
# below runs once on the legal placement.
global_placement -timing_driven -routability_driven -density $place_density -keep_resize_below_overflow 0
detailed_placement
source $flow_dir/spares.tcl

# REPAIR AND LEGALIZATION
# Setup repair runs here already, on ideal clocks, so that the placed
# figures show what the logic and the wires leave rather than weak drivers.
estimate_parasitics -placement
# Design repair leaves nets under case analysis alone, and scan_en is held in
# every mode. Its buffer tree is built with the case lifted, because shift
# mode drives it at full fanout.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose
global_connect
check_supply

# OUTPUT
write_db  $out_dir/hpu_part.odb
write_def $out_dir/hpu_part.def
file delete $out_dir/placed.def
file link -symbolic $out_dir/placed.def hpu_part.def
write_verilog $out_dir/hpu_part.v

# REPORTS
estimate_parasitics -placement
source $flow_dir/report_place.tcl

# ARBITRATION TO THE FAR BANK
# Lane select and arbitration sit by the bus pins, so the bank farthest from
# them bounds the address launch.
set pin_x 0.0
set pin_y 0.0
foreach port $bus_ports {
  set box [[$block findBTerm [get_property $port name]] getBBox]
  set pin_x [expr {$pin_x + [$box xCenter]}]
  set pin_y [expr {$pin_y + [$box yCenter]}]
}
set pin_x [expr {$pin_x / [llength $bus_ports]}]
set pin_y [expr {$pin_y / [llength $bus_ports]}]
set far_distance 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bank_master} { continue }
  set box [[$inst findITerm ce_in] getBBox]
  set distance [expr {abs([$box xCenter] - $pin_x) + abs([$box yCenter] - $pin_y)}]
  if {$distance > $far_distance} {
    set far_distance $distance
    set far_bank [$inst getName]
  }
}
puts [format "far bank %s, %.1f um from the middle of the bus pins" $far_bank [expr {$far_distance / $dbu}]]
set far_pins [get_pins [list $far_bank/addr_in* $far_bank/ce_in $far_bank/we_in]]
report_checks -path_delay max -to $far_pins -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $out_dir/far_bank_paths.rpt
report_checks -path_delay max -to $far_pins -format full -fields {cap fanout} -digits 1
set far_slack 1e9
foreach pin $far_pins {
  set slack [get_property $pin slack_max]
  if {$slack ne "" && $slack ne "INF" && $slack < $far_slack} { set far_slack $slack }
}
set metrics_file [open $out_dir/metrics.txt a]
puts $metrics_file [format "far_bank_slack_ps %.1f" $far_slack]
close $metrics_file
