# FIGURES
# metrics.txt takes one "name value" a line, for the run table. Slacks are
# given for each corner of the session, clock figures for the slow one.
set block [ord::get_db_block]
set metrics {}

proc picoseconds {seconds} { format %.1f [expr {$seconds * 1e12}] }

# AREA
# Spare cells count in the area, not in the cells.
set cell_count 0
set spare_count 0
set cell_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} { continue }
  if {[string match spare_* [$inst getName]]} { incr spare_count } else { incr cell_count }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
lappend metrics cells $cell_count spare_cells $spare_count cell_area_um2 [format %.1f $cell_area]

# TIMING
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $out_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $out_dir/hold_paths.rpt
report_checks -path_delay max -group_path_count 2 -format full_clock_expanded -fields {slew cap fanout} -digits 1
foreach scene [sta::scenes] {
  set name [$scene name]
  lappend metrics setup_slack_${name}_ps [picoseconds [sta::worst_slack_scene $scene max]]
  lappend metrics hold_slack_${name}_ps [picoseconds [sta::worst_slack_scene $scene min]]
}
lappend metrics setup_tns_ps [picoseconds [sta::total_negative_slack_cmd max]]
lappend metrics hold_tns_ps [picoseconds [sta::total_negative_slack_cmd min]]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt

# CLOCK
set clock_corner [lindex [lmap scene [sta::scenes] { $scene name }] 0]
with_output_to_variable latency_text { report_clock_latency -corner $clock_corner -digits 1 }
puts -nonewline $latency_text
if {![regexp -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $latency_text -> early late]} {
  stop_flow "no latency line in the clock latency report"
}
with_output_to_variable skew_text { report_clock_skew -corner $clock_corner -digits 1 }
puts -nonewline $skew_text
if {![regexp -line {^\s*(-?[0-9.]+) setup skew$} $skew_text -> skew]} {
  stop_flow "no skew line in the clock skew report"
}
lappend metrics clock_latency_min_ps $early clock_latency_max_ps $late clock_skew_ps $skew \
  clock_mean_arrival_ps [format %.1f [mean_clock_arrival core_clk $clock_corner]]

set metrics_file [open $out_dir/metrics.txt w]
foreach {name value} $metrics { puts $metrics_file "$name $value" }
close $metrics_file
puts "metrics: $metrics"
