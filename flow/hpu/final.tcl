set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/hpu/settings.tcl
set analysis_corners $repair_corners
source $flow_dir/platform.tcl
source $flow_dir/checks.tcl
source $flow_dir/clock_figures.tcl
set out_dir $::env(BUILD_DIR)/final
file mkdir $out_dir

read_lef $::env(PART_VIEWS)/hpu_part.lef
foreach analysis_corner $analysis_corners {
  read_liberty -corner $analysis_corner $::env(PART_VIEWS)/hpu_part_$analysis_corner.lib
}
read_db $::env(BUILD_DIR)/eco/hpu.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# NET NAMES
# A Verilog netlist gives nets and cells one namespace, so a net named like a
# cell (the hand-built clock buffers of earlier runs) takes the suffix _out.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_out
    incr renamed
  }
}
puts "net names: $renamed nets renamed"

# FILL
# Each threshold flavour has its own implant, so every flavour's fill is
# offered and the rows take the one that matches their neighbours.
set fill_masters {}
foreach cell $fill_cells {
  foreach vt {R L SL} { lappend fill_masters ${cell}_ASAP7_75t_$vt }
}
filler_placement $fill_masters
check_placement -verbose
global_connect
check_supply
check_spares

# OUTPUT
# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db      $out_dir/hpu.odb
write_def     $out_dir/hpu.def
write_verilog $out_dir/hpu.v

# REPORTS
# M8 and M9 get the extraction rules' resistance, which the platform lacks.
# The extraction reaches the timer only through a SPEF, read for each corner.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-1
if {[catch {extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules} message]} {
  puts "no extraction: $message"
  estimate_parasitics -placement
} else {
  write_spef $out_dir/hpu.spef
  foreach analysis_corner $analysis_corners { read_spef -corner $analysis_corner $out_dir/hpu.spef }
}
set metrics {}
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
detailed_route -check_only -output_drc $out_dir/drc.rpt
