set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/platform.tcl
source $flow_dir/checks.tcl
set out_dir $::env(BUILD_DIR)/views
file mkdir $out_dir

read_lef $::env(PART_VIEWS)/hpu_part.lef
read_liberty $::env(PART_VIEWS)/hpu_part_$corner.lib
read_db $::env(BUILD_DIR)/final/hpu.odb

# ABSTRACT
# Written once, with the slow corner. Every layer that holds a shape is
# blocked over the whole die, so the chip routes nothing across the unit.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/hpu.lef
}

# CONSTRAINTS AND PARASITICS
# The view constraints leave out the port drivers. Clocks are propagated
# through the built tree and the wires are the extracted ones of this
# corner's session, so the model carries the top's own clock latency and
# the partitions' views of the same corner.
set ::clock_tree_built 1
read_constraints [file join [file dirname $::env(SDC)] hpu_view.sdc]
set_propagated_clock [all_clocks]
read_spef $::env(BUILD_DIR)/final/hpu.spef

# CLOCK ARRIVAL
# The port budgets count from the mean arrival of each clock at the
# registers, which the model does not carry, so it is written beside it.
set arrival [open $out_dir/hpu_${corner}_clock_arrival.txt w]
puts $arrival "# clock, mean arrival at the registers in ps, corner $corner"
foreach clock {core_clk reg_clk tck} {
  puts $arrival [format "%s %.1f" $clock [mean_clock_arrival $clock]]
}
close $arrival

# TIMING MODEL
write_timing_model -library_name hpu_$corner -cell_name hpu $out_dir/hpu_$corner.lib
