set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/hpu_part/settings.tcl
set analysis_corners $repair_corners
source $flow_dir/platform.tcl
source $flow_dir/checks.tcl
set out_dir $::env(BUILD_DIR)/route
file mkdir $out_dir

read_db $::env(BUILD_DIR)/cts/hpu_part.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_wire_rc -clock -layer $clock_wire_layer

# GLOBAL ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
proc route_overflow {log} {
  if {![regexp -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+) / +(\d+) / +(\d+)} $log -> horizontal vertical overflow]} {
    stop_flow "no congestion summary in the global route log"
  }
  return $overflow
}

with_output_to_variable route_log {
  global_route -guide_file $out_dir/route.guide -congestion_iterations $route_iterations -verbose
}
puts -nonewline $route_log
set overflow [route_overflow $route_log]
if {$overflow > 0} { stop_flow "global route left $overflow overflow" }

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_checks -path_delay max -format end -group_path_count 5
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin -sequence $route_setup_moves
repair_timing -hold -hold_margin $route_hold_margin -hold_missed_only
detailed_placement
global_route -end_incremental
check_placement -verbose
global_connect
estimate_parasitics -global_routing
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5

# DETAILED ROUTE
detailed_route -output_drc $out_dir/route_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1

# ANTENNAS
# The ASAP7 technology file has no antenna rules, so this check can find
# nothing here; it stays so that a change of rules would show.
check_antennas -report_file $out_dir/antenna.rpt

check_spares

# OUTPUT
write_db  $out_dir/hpu_part.odb
write_def $out_dir/hpu_part.def

# REPORTS
# Timing is read on the global routes here. Extraction waits for the ECO
# stage, because it refuses a layout with shorts left by the router.
estimate_parasitics -global_routing
source $flow_dir/report_stage.tcl
