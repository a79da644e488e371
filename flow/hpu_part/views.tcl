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
