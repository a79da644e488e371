set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/hpu_part/settings.tcl
set analysis_corners $repair_corners
source $flow_dir/platform.tcl
source $flow_dir/checks.tcl
set out_dir $::env(BUILD_DIR)/final
file mkdir $out_dir

read_db $::env(BUILD_DIR)/eco/hpu_part.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)

# FILL
# Plain fillers only. Decap cells carry metal that could come too close to
# the routed wires.
filler_placement $fill_cells
check_placement -verbose
global_connect
check_supply
check_spares

# OUTPUT
write_db      $out_dir/hpu_part.odb
write_def     $out_dir/hpu_part.def
write_verilog $out_dir/hpu_part.v

# REPORTS
extract_for_timing $out_dir/hpu_part.spef
source $flow_dir/report_stage.tcl
