set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/hpu_part/settings.tcl
set analysis_corners $repair_corners
source $flow_dir/platform.tcl
source $flow_dir/checks.tcl
set out_dir $::env(BUILD_DIR)/eco
file mkdir $out_dir

read_db $::env(BUILD_DIR)/route/hpu_part.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
set block [ord::get_db_block]
set bottom_layer [lindex [split $signal_layers -] 0]
set top_layer [lindex [split $signal_layers -] 1]

# NET SIGNATURES
# A net is routed again only if its pins, or the cells that hold them,
# changed in a round.
proc net_signatures {block} {
  set signatures {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} { continue }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
    }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

proc worst_slacks {} {
  set slacks {}
  foreach scene [sta::scenes] {
    lappend slacks [$scene name] [sta::worst_slack_scene $scene max] [sta::worst_slack_scene $scene min]
  }
  return $slacks
}

proc drc_count {report} {
  if {![file exists $report]} { stop_flow "no DRC report $report" }
  set file [open $report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}

# Nets named in the router's report lose their wires, so that the next
# detailed route takes them up again.
proc drc_nets {block report} {
  set file [open $report]
  set nets {}
  foreach {match name} [regexp -all -inline {net:(\S+)} [read $file]] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set nets $name $net }
  }
  close $file
  return [dict values $nets]
}

# SCAN ENABLE SLEW
# scan_en is held by case analysis in every mode, and repair passes over nets
# that a case holds. Its tree is checked on the extracted wires with the case
# lifted, and repaired with 10% of the slew limit in hand, because sign-off's
# extraction reads a few percent apart from ours (326 against 337 ps).
set scan_slew_margin 10

proc scan_enable_headroom {} {
  unset_case_analysis [get_ports scan_en]
  set headroom [sta::max_slew_check_slack_limit]
  set_case_analysis 0 [get_ports scan_en]
  return $headroom
}

# ROUNDS
# A round first clears what the router left: the nets of its violations lose
# their wires and are routed again. On a clean layout it times the extracted
# wires at both corners, repairs setup and hold, legalizes, and routes the
# changed nets again.
proc route_again {block nets drc_report} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "eco: [llength $nets] nets to route again"
  global_route -end_incremental
  detailed_route -output_drc $drc_report -bottom_routing_layer $::bottom_layer \
    -top_routing_layer $::top_layer -verbose 1
}

set drc_report $::env(BUILD_DIR)/route/route_drc.rpt
set last_violations -1
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set violations [drc_count $drc_report]
  if {$violations > 0} {
    puts "eco round $round: $violations router violations"
    if {$violations == $last_violations} {
      puts "eco round $round: routing made no progress, stopping"
      break
    }
    set last_violations $violations
    set nets [drc_nets $block $drc_report]
    global_route -start_incremental
    set drc_report $out_dir/eco_drc_$round.rpt
    route_again $block $nets $drc_report
    continue
  }

  extract_for_timing $out_dir/hpu_part.spef
  set slacks [worst_slacks]
  puts "eco round $round: slack (corner setup hold, s) $slacks"
  set headroom [scan_enable_headroom]
  puts [format "eco round %d: slew headroom with scan_en free %.1f%%" $round [expr {$headroom * 100}]]
  set slew_failing [expr {$headroom * 100 < $scan_slew_margin}]
  set timing_failing 0
  # The route stage pads only the hold misses, so the ECO brings hold up to
  # its margin on the extracted wires, which flat timing at the top needs.
  foreach {corner setup hold} $slacks {
    if {$setup < 0 || $hold < $eco_hold_margin * 1e-12} { set timing_failing 1 }
  }
  if {!$slew_failing && !$timing_failing} { break }

  # Timing repair runs only when a slack fails. Its hold repair also pads
  # endpoints that already meet the margin, and on a slew miss alone it
  # added 512 buffers.
  set before [net_signatures $block]
  global_route -start_incremental
  if {$slew_failing} {
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin $scan_slew_margin
    set_case_analysis 0 [get_ports scan_en]
  }
  if {$timing_failing} {
    repair_design
    repair_timing -setup -setup_margin $eco_setup_margin
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only
    set_dont_use $hold_cells
  }
  detailed_placement
  set changed {}
  dict for {name signature} [net_signatures $block] {
    if {![dict exists $before $name] || [dict get $before $name] ne $signature} {
      lappend changed [$block findNet $name]
    }
  }
  set drc_report $out_dir/eco_drc_$round.rpt
  route_again $block $changed $drc_report
}
check_placement -verbose
global_connect
check_antennas -report_file $out_dir/antenna.rpt
file copy -force $drc_report $out_dir/eco_drc.rpt

check_spares

# OUTPUT
write_db  $out_dir/hpu_part.odb
write_def $out_dir/hpu_part.def

# REPORTS
# Shorts left by the router stop extraction, so such a layout is reported on
# its global routes.
set violations [drc_count $out_dir/eco_drc.rpt]
if {$violations == 0} {
  extract_for_timing $out_dir/hpu_part.spef
} else {
  puts "eco: $violations router violations left, timing on global routes"
  estimate_parasitics -global_routing
}
source $flow_dir/report_stage.tcl
set metrics_file [open $out_dir/metrics.txt a]
puts $metrics_file "router_violations $violations"
puts $metrics_file [format "scan_en_slew_headroom_pct %.1f" [expr {[scan_enable_headroom] * 100}]]
close $metrics_file
