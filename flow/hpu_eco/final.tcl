set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/hpu/settings.tcl
source $flow_dir/hpu_eco/settings.tcl
set analysis_corners $repair_corners
source $flow_dir/platform.tcl
source $flow_dir/checks.tcl
source $flow_dir/clock_figures.tcl
source $flow_dir/hpu_eco/spares.tcl
set out_dir $::env(BUILD_DIR)/final
file mkdir $out_dir

read_lef $::env(PART_VIEWS)/hpu_part.lef
foreach analysis_corner $analysis_corners {
  read_liberty -corner $analysis_corner $::env(PART_VIEWS)/hpu_part_$analysis_corner.lib
}
read_def $::env(BUILD_DIR)/route/spliced.def
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# CHECKS
global_connect
check_placement -verbose
check_supply
set channel [open $::env(BUILD_DIR)/eco/spares_used.tsv]
set spares_used [lmap line [lrange [split [string trim [read $channel]] "\n"] 1 end] { lindex [split $line \t] 1 }]
close $channel

# DEF does not carry dont_touch, so the spares not in use and their tie nets
# are held again as the placement held them.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_[0-9]+_} $name] || [lsearch -exact $spares_used $name] >= 0} { continue }
  if {![string match SDFH* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
  if {[regexp {^spare_[0-9]+_low$} [$net getName]]} { $net setDoNotTouch 1 }
}
check_eco_spares $spares_used
detailed_route -check_only -output_drc $out_dir/drc.rpt
set channel [open $out_dir/drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
if {$markers > 0} { stop_flow "$markers routing violations in the spliced layout, see $out_dir/drc.rpt" }

# OUTPUT
write_db      $out_dir/hpu.odb
write_def     $out_dir/hpu.def
write_verilog $out_dir/hpu.v

# REPORTS
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-1
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/hpu.spef
foreach analysis_corner $analysis_corners { read_spef -corner $analysis_corner $out_dir/hpu.spef }
foreach analysis_corner $analysis_corners {
  report_checks -path_delay max -scene $analysis_corner -group_path_count 10 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out_dir/setup_$analysis_corner.rpt
  report_checks -path_delay min -scene $analysis_corner -group_path_count 10 \
    -format full_clock_expanded -digits 1 > $out_dir/hold_$analysis_corner.rpt
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt
report_clock_figures $out_dir/clock.rpt $::env(PART_VIEWS)
