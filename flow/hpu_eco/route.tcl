set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/hpu/settings.tcl
source $flow_dir/hpu_eco/settings.tcl
source $flow_dir/platform.tcl
source $flow_dir/checks.tcl
set out_dir $::env(BUILD_DIR)/route
file mkdir $out_dir

# HELD LAYOUT
# Every net that the ECO leaves alone comes in as special wiring, which the
# router keeps as it is. The changed nets keep their wires and are joined to
# their new pins on the ECO's layers.
read_lef $::env(PART_VIEWS)/hpu_part.lef
read_def $::env(BUILD_DIR)/route/held.def
set block [ord::get_db_block]
set channel [open $::env(BUILD_DIR)/eco/changed_nets.txt]
set eco_net_names [split [string trim [read $channel]] "\n"]
close $channel
set routed 0
foreach name $eco_net_names {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} { stop_flow "changed net $name is not a regular net of the held layout" }
  incr routed
}
puts "held layout: $routed changed nets to route"

# The changed nets keep to the ECO's layers.
set eco_net_names {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} { lappend eco_net_names [$net getName] }
}
if {[info exists ::env(LAYOUT_HOOKS)]} { source $::env(LAYOUT_HOOKS)/eco_layers.tcl }
set_routing_layers -signal $signal_layers -clock $clock_layers

# A further call goes on from the wires of the last one, which can close
# the route where pins of neighbouring spares crowd.
proc violation_count {report_file} {
  set channel [open $report_file]
  set count [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  return $count
}
global_route -verbose
for {set call 1} {$call <= $eco_route_calls} {incr call} {
  detailed_route -output_drc $out_dir/drc.rpt -droute_time_limit $eco_time_limit -verbose 1
  set markers [violation_count $out_dir/drc.rpt]
  puts "detailed route call $call: $markers violations"
  if {$markers == 0} { break }
}
if {$markers > 0} { stop_flow "$markers routing violations left among the changed nets, see $out_dir/drc.rpt" }
write_def $out_dir/routed.def
