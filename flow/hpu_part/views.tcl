set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/platform.tcl
source $flow_dir/checks.tcl
set out_dir $::env(BUILD_DIR)/views
file mkdir $out_dir

read_db $::env(BUILD_DIR)/final/hpu_part.odb

# ABSTRACT
# Written once, with the slow corner; its shapes do not depend on the corner.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/hpu_part.lef
}

# TIMING MODEL
# The view constraints leave out the port drivers, which the model would
# otherwise count into every arc. Clocks are propagated through the built
# tree and the wires are the routed ones, so the model carries the
# partition's own clock latency.
set ::clock_tree_built 1
read_constraints [file join [file dirname $::env(SDC)] hpu_part_view.sdc]
read_spef $::env(BUILD_DIR)/final/hpu_part.spef
write_timing_model -library_name hpu_part_$corner -cell_name hpu_part $out_dir/hpu_part_$corner.lib

# REGISTER CLOCK SPAN
# The model's clock tree paths also reach the banks and the clock gates, so
# the span of the registers alone, each midway between its early and late
# arrival, is written beside it for the top's clock figures.
set arrivals {}
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
  set cell_type [get_property [get_cells -of_objects $pin] ref_name]
  if {![string match *_ASAP7_75t_* $cell_type] || [string match ICG* $cell_type]} { continue }
  lappend arrivals [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
}
if {[llength $arrivals] == 0} { stop_flow "no register on core_clk" }
set span [open $out_dir/hpu_part_$corner.clock w]
puts $span [format "registers %d min %.1f max %.1f mean %.1f" [llength $arrivals] \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
close $span
