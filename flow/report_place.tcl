# FIGURES
# metrics.txt takes one "name value" a line, for the run table.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set metrics {}

proc report_value {command} {
  with_output_to_variable text { uplevel 1 $command }
  puts -nonewline $text
  if {![regexp {(-?[0-9]+\.?[0-9]*(e[-+]?[0-9]+)?)\s*$} [string trim $text] -> value]} {
    stop_flow "no figure in the output of '$command': $text"
  }
  return $value
}

# AREA
set cell_area 0.0
set cell_count 0
set scan_count 0
set tap_count 0
set slvt_count 0
set spare_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} { continue }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match spare_* [$inst getName]]} {
    incr spare_count
  } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
    incr tap_count
  } else {
    incr cell_count
    if {[string match SDFH* [$master getName]]} { incr scan_count }
  }
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt_count }
  set cell_area [expr {$cell_area + $area}]
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set utilization [expr {100.0 * $cell_area / $row_area}]
puts [format "cells %d, taps %d, spares %d, scan flops %d, cell area %.1f um2, rows %.1f um2, utilization %.1f%%" \
  $cell_count $tap_count $spare_count $scan_count $cell_area $row_area $utilization]
set slvt_share [expr {100.0 * $slvt_count / $cell_count}]
puts [format "SLVT cells %d (%.1f%%)" $slvt_count $slvt_share]
lappend metrics cells $cell_count spare_cells $spare_count scan_flops $scan_count cell_area_um2 [format %.1f $cell_area] \
  utilization_pct [format %.1f $utilization] slvt_pct [format %.1f $slvt_share]
report_design_area

# TIMING
# Slow corner, with the derates and uncertainty of the SDC and ideal clocks.
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $out_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $out_dir/hold_paths.rpt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1
lappend metrics setup_slack_ps [report_value {report_worst_slack -max -digits 1}]
lappend metrics wns_ps [report_value {report_wns -digits 1}]
lappend metrics tns_ps [report_value {report_tns -digits 1}]
lappend metrics hold_ps [report_value {report_worst_slack -min -digits 1}]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt

# CONGESTION
# A global route of the placed cells; its overflow is the estimate.
with_output_to_variable route_log { global_route -allow_congestion -verbose }
puts -nonewline $route_log
if {![regexp -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+) / +(\d+) / +(\d+)} $route_log -> \
      horizontal vertical overflow]} {
  stop_flow "no congestion summary in the global route log"
}
lappend metrics overflow $overflow
regexp -line {Total wirelength: ([0-9.]+)} $route_log -> wire_length
lappend metrics wire_length_um $wire_length

set metrics_file [open $out_dir/metrics.txt w]
foreach {name value} $metrics { puts $metrics_file "$name $value" }
close $metrics_file
puts "metrics: $metrics"
