set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/hpu/settings.tcl
set analysis_corners $repair_corners
source $flow_dir/platform.tcl
source $flow_dir/checks.tcl
set out_dir $::env(BUILD_DIR)/test
file mkdir $out_dir

read_lef $::env(PART_VIEWS)/hpu_part.lef
foreach analysis_corner $analysis_corners {
  read_liberty -corner $analysis_corner $::env(PART_VIEWS)/hpu_part_$analysis_corner.lib
}
read_db $::env(BUILD_DIR)/cts/hpu.odb
set ::clock_tree_built 1

# TEST MODE CONSTRAINTS
# In shift and capture the clock multiplexers put tck on the core, register
# and test trees at once. The crossings between those trees, which are
# asynchronous and have no hold check in operation, become hold paths of one
# clock, and the register port's outputs count from a mean arrival set by the
# core registers. The capture constraints leave scan_en free, so they time the
# shift paths into SI as well as the capture paths into D, and this session
# repairs hold with them alone. The delay that it adds lies on crossings and
# register port outputs, whose functional bounds are 943 ps and 2 ns.
read_constraints $::env(TEST_SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
report_worst_slack -min -digits 1
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $out_dir/hold_before.rpt

# REPAIR
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $test_hold_margin -hold_missed_only
set_dont_use $hold_cells
detailed_placement
check_placement -verbose
global_connect
check_supply
check_spares

# OUTPUT
write_db  $out_dir/hpu.odb
write_def $out_dir/hpu.def

# REPORTS
estimate_parasitics -placement
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $out_dir/hold_paths.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
