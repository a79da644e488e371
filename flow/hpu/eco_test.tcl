set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/hpu/settings.tcl
set analysis_corners $repair_corners
source $flow_dir/platform.tcl
source $flow_dir/checks.tcl
set out_dir $::env(BUILD_DIR)/eco

read_lef $::env(PART_VIEWS)/hpu_part.lef
foreach analysis_corner $analysis_corners {
  read_liberty -corner $analysis_corner $::env(PART_VIEWS)/hpu_part_$analysis_corner.lib
}
read_db $out_dir/hpu.odb
set ::clock_tree_built 1

# TEST MODE HOLD ON THE ROUTED WIRES
# The tree stage repairs the hold paths that shift and capture make of the
# crossings between the core and register trees, on placement estimates
# (test_hold.tcl). On extracted wires top-29 still missed one at FF by
# 4.3 ps at sign-off (u_regport.request_data[2] to u_regs.access_data[2]),
# where this extraction read +10.9 ps: its launch and capture run down the
# two trees from the clock multiplexers, so no common path takes back the
# derates. The routed layout is therefore timed once more with the capture
# constraints, in a session of its own, and the paths between the trees are
# padded to a margin that covers that gap. Paths within one tree are left
# out of the repair, since their hold is that of operation and the ECO stage
# has repaired it.
read_constraints $::env(TEST_SDC)
set_propagated_clock [all_clocks]
foreach tree {tck tck_core tck_register} {
  set_false_path -hold -from [get_clocks $tree] -to [get_clocks $tree]
}
set_routing_layers -signal $signal_layers -clock $clock_layers
if {[info exists ::env(LAYOUT_HOOKS)]} { source $::env(LAYOUT_HOOKS)/repair.tcl }

proc extract_wires {} {
  global platform_dir out_dir analysis_corners
  if {[catch {extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules} message]} {
    stop_flow "no extraction of the routed layout: $message"
  }
  write_spef $out_dir/hpu_test.spef
  foreach analysis_corner $analysis_corners { read_spef -corner $analysis_corner $out_dir/hpu_test.spef }
}

proc hold_slack {} {
  with_output_to_variable text { report_worst_slack -min -digits 1 }
  puts -nonewline $text
  if {![regexp {(-?[0-9.]+)\s*$} [string trim $text] -> value]} { stop_flow "no slack in '$text'" }
  return $value
}

extract_wires
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $out_dir/test_hold_before.rpt
set hold_slack [hold_slack]
puts "test mode hold between the trees on the routed wires: $hold_slack ps"
if {$hold_slack < $test_eco_hold_margin} {
  global_route -start_incremental
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $test_eco_hold_margin -hold_missed_only
  set_dont_use $hold_cells
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $out_dir/drc_test.rpt -droute_time_limit $eco_time_limit -verbose 1
  set channel [open $out_dir/drc_test.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  if {$markers > 0} { stop_flow "$markers router violations after the test mode hold repair" }
  check_placement -verbose
  global_connect
  extract_wires
  set hold_slack [hold_slack]
  puts "test mode hold after repair: $hold_slack ps"
  if {$hold_slack < 0} { stop_flow "test mode hold between the trees still misses by $hold_slack ps" }
  check_spares
  write_db  $out_dir/hpu.odb
  write_def $out_dir/hpu.def
}
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $out_dir/test_hold_after.rpt
