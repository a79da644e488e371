set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/hpu/settings.tcl
set analysis_corners $repair_corners
source $flow_dir/platform.tcl
source $flow_dir/checks.tcl
source $flow_dir/clock_figures.tcl
set out_dir $::env(BUILD_DIR)/route
file mkdir $out_dir

read_lef $::env(PART_VIEWS)/hpu_part.lef
foreach analysis_corner $analysis_corners {
  read_liberty -corner $analysis_corner $::env(PART_VIEWS)/hpu_part_$analysis_corner.lib
}
read_db $::env(BUILD_DIR)/test/hpu.odb
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# TRUNK LAYERS
set block [ord::get_db_block]
set trunk_net_names {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} { lappend trunk_net_names [$net getName] }
}
if {[info exists ::env(LAYOUT_HOOKS)]} { source $::env(LAYOUT_HOOKS)/clock_trunk.tcl }

# GLOBAL ROUTE
with_output_to_variable route_log {
  global_route -congestion_iterations $route_iterations -allow_congestion \
    -congestion_report_file $out_dir/congestion.rpt -verbose
}
puts -nonewline $route_log
if {![regexp -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+) / +(\d+) / +(\d+)} $route_log -> horizontal vertical overflow]} {
  stop_flow "no congestion summary in the global route log"
}
write_db $out_dir/hpu_global.odb
if {$overflow > $route_overflow_limit} { stop_flow "global route leaves $overflow gcell edges in overflow" }

# REPAIR ON GLOBAL ROUTES
# Design repair here mends only slew, with a margin for the detailed
# routes. With the noise cures still on, it had rebuilt most of the top's
# long nets on global routes.
if {[info exists ::env(LAYOUT_HOOKS)]} { source $::env(LAYOUT_HOOKS)/repair.tcl }
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
global_route -start_incremental
repair_design -slew_margin $route_slew_margin
# Setup repair keeps the hold buffers, and hold repair pads only the ends
# under its margin, since each round of both rebuilt thousands of the same
# paths. The margin is the full one, because sign-off's FF parasitics read a
# routed scan input path of top-22 9.5 ps worse than the flow's extraction.
repair_timing -setup -setup_margin [expr {$setup_margin / 2.0}] -skip_buffer_removal
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
set_dont_use $hold_cells
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/congestion_repair.rpt
check_placement -verbose
global_connect
estimate_parasitics -global_routing
report_clock_figures $out_dir/clock_global.rpt $::env(PART_VIEWS)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# DETAILED ROUTE
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $out_dir/setup_global.rpt
detailed_route -output_drc $out_dir/drc.rpt -droute_time_limit $route_time_limit -verbose 1
set markers 0
if {[file exists $out_dir/drc.rpt]} {
  set channel [open $out_dir/drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
}
puts "detailed route: $markers violations"

check_spares

# OUTPUT
write_db  $out_dir/hpu.odb
write_def $out_dir/hpu.def
