set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/hpu/settings.tcl
set analysis_corners $repair_corners
source $flow_dir/platform.tcl
source $flow_dir/checks.tcl
source $flow_dir/clock_figures.tcl
set out_dir $::env(BUILD_DIR)/eco
file mkdir $out_dir

read_lef $::env(PART_VIEWS)/hpu_part.lef
foreach analysis_corner $analysis_corners {
  read_liberty -corner $analysis_corner $::env(PART_VIEWS)/hpu_part_$analysis_corner.lib
}
read_db $::env(BUILD_DIR)/route/hpu.odb
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
if {[info exists ::env(LAYOUT_HOOKS)]} { source $::env(LAYOUT_HOOKS)/repair.tcl }

# CLOCK PORT
# core_clk was first drawn 48 nm wide on M5, a width that the layer's width
# table lacks. On a database that still has it, the pin shrinks to 24 nm on
# the M5 track inside it, where the router's wire meets it.
set block [ord::get_db_block]
set bterm [$block findBTerm core_clk]
foreach bpin [$bterm getBPins] {
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  set width [$layer getWidth]
  if {[$box getDX] <= $width} { continue }
  lassign [[$block findTrackGrid $layer] getGridPatternX 0] origin count pitch
  set track [expr {$origin + round(double([$box xCenter] - $origin) / $pitch) * $pitch}]
  set y_min [$box yMin]
  set y_max [$box yMax]
  odb::dbBPin_destroy $bpin
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer [expr {$track - $width / 2}] $y_min [expr {$track + $width / 2}] $y_max
  $bpin setPlacementStatus FIRM
  puts "core_clk pin narrowed to [expr {$width / 1000.0}] um at x [expr {$track / 1000.0}] um"
}

# ROUTE CLEANUP
# The nets of the violations that the router left lose their wires and get
# new global routes, and the router then goes on from the rest as it stands.
# Going on from the old wires alone had put the same wiring back. Where the
# first round leaves markers, the later rounds also reroute every net with
# wire on a marker's layer or the ones next to it, within a reach of the
# marker: a clock leg on M7 among full tracks kept its marker through three
# rounds of its own net alone (top-29's first route), while rerouting the
# neighbours at once turned two Rect Only markers of the trunk into 23 over
# three rounds (its second route), which its own net alone had cleared.
proc violations {report_file} {
  if {![file exists $report_file]} { return [list 0 {} {}] }
  set channel [open $report_file]
  set report [read $channel]
  close $channel
  set nets {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $report] { lappend nets $name }
  set boxes {}
  set number {(-?[0-9.]+)}
  foreach {match x_min y_min x_max y_max layer} [regexp -all -inline \
    "bbox = \\($number, $number\\) - \\($number, $number\\) on Layer (\\S+)" $report] {
    lappend boxes [list $x_min $y_min $x_max $y_max $layer]
  }
  return [list [regexp -all -line {^\s*violation type} $report] [lsort -unique $nets] $boxes]
}

proc nets_near {block boxes reach} {
  set dbu [$block getDbUnitsPerMicron]
  set tech [[$block getDb] getTech]
  set windows {}
  foreach box $boxes {
    lassign $box x_min y_min x_max y_max layer_name
    set level [[$tech findLayer $layer_name] getRoutingLevel]
    lappend windows [list [expr {round(($x_min - $reach) * $dbu)}] [expr {round(($y_min - $reach) * $dbu)}] \
      [expr {round(($x_max + $reach) * $dbu)}] [expr {round(($y_max + $reach) * $dbu)}] $level]
  }
  set found {}
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} { continue }
    set wire [$net getWire]
    if {$wire eq "NULL"} { continue }
    set bounds [$wire getBBox]
    foreach window $windows {
      lassign $window x0 y0 x1 y1 level
      if {[$bounds xMax] < $x0 || [$bounds xMin] > $x1 || [$bounds yMax] < $y0 || [$bounds yMin] > $y1} { continue }
      set shapes [odb::dbWireShapeItr]
      $shapes begin $wire
      while {[$shapes next $shape]} {
        set layer [$shape getTechLayer]
        if {$layer eq "NULL" || abs([$layer getRoutingLevel] - $level) > 1} { continue }
        if {[$shape xMax] < $x0 || [$shape xMin] > $x1 || [$shape yMax] < $y0 || [$shape yMin] > $y1} { continue }
        lappend found [$net getName]
        break
      }
    }
  }
  return [lsort -unique $found]
}
set cleanup_reach 1.0
set cleanup_rounds 3
set report_file $::env(BUILD_DIR)/route/drc.rpt
for {set round 1} {$round <= $cleanup_rounds} {incr round} {
  lassign [violations $report_file] markers dirty boxes
  if {$markers == 0} { break }
  if {$round > 1} { set dirty [lsort -unique [concat $dirty [nets_near $block $boxes $cleanup_reach]]] }
  set cleared 0
  global_route -start_incremental
  foreach name $dirty {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isSpecial]} { continue }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  global_route -end_incremental
  puts "cleanup round $round: $markers violations; $cleared of their nets routed again"
  set report_file $out_dir/drc_cleanup_$round.rpt
  detailed_route -output_drc $report_file -droute_time_limit $eco_time_limit -verbose 1
}
lassign [violations $report_file] markers dirty boxes
puts "route cleanup leaves $markers violations"

# EXTRACTED TIMING
# The extraction reaches the timer only through a SPEF, read for each corner.
proc worst_slack {side} {
  with_output_to_variable text { report_worst_slack -$side -digits 1 }
  puts -nonewline $text
  if {![regexp {(-?[0-9.]+)\s*$} [string trim $text] -> value]} { stop_flow "no slack in '$text'" }
  return $value
}

# The extractor refuses a layout whose wires still short, and the timing then
# falls back to placement estimates; no repair is made on those.
set extracted [expr {![catch {extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules} message]}]
if {$extracted} {
  write_spef $out_dir/hpu.spef
  foreach analysis_corner $analysis_corners { read_spef -corner $analysis_corner $out_dir/hpu.spef }
} else {
  puts "no extraction: $message"
  estimate_parasitics -placement
}
# ROUTED REPAIR
# test_mode is a constant in the flow's constraints, and the design repair
# passes over a net that a case holds, so the slew is checked on the
# extracted wires with the case lifted. Only a setup miss, the hold ends
# under the ECO's margin and a slew short of its margin are repaired, since
# every reroute of the die costs a detailed route over all of it. The port
# buffers are released for the design repair, which leaves the nets of held
# cells alone. Moved and new cells lose their wires, and the router takes
# them up again from what is left. A reroute can lengthen other wires, so
# the check runs again on the new extraction.
set test_slew_margin 10

# DETOURS
# Next to a crowded spot the detailed router can take a net far round (a
# 2-pin net of 21 um got 254 um of wire on top-t7), which breaks slew on the
# extracted wires. Such nets lose their wires and are routed once more on
# their own before any repair.
proc detoured_nets {block} {
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} { continue }
    set wire [$net getWire]
    if {$wire eq "NULL"} { continue }
    set length [expr {[$wire getLength] / $dbu}]
    if {$length < $::detour_min_length} { continue }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [$box xCenter]
      lappend ys [$box yCenter]
    }
    if {[llength $xs] < 2} { continue }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
    if {$length > $::detour_ratio * $span + $::detour_allowance} { lappend nets $net }
  }
  return $nets
}

set rerouted {}
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set detours {}
  foreach net [detoured_nets $block] {
    if {![dict exists $rerouted [$net getName]]} { lappend detours $net }
  }
  if {$eco_repair && [llength $detours] > 0} {
    puts "eco round $round: [llength $detours] detoured nets routed again"
    global_route -start_incremental
    foreach net $detours {
      dict set rerouted [$net getName] 1
      odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    detailed_route -output_drc $out_dir/drc.rpt -droute_time_limit $eco_time_limit -verbose 1
    set extracted [expr {![catch {extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules}]}]
    if {$extracted} {
      write_spef $out_dir/hpu.spef
      foreach analysis_corner $analysis_corners { read_spef -corner $analysis_corner $out_dir/hpu.spef }
    }
    continue
  }
  set setup_slack [worst_slack max]
  set hold_slack [worst_slack min]
  report_tns -digits 1
  set slew_failing 0
  if {$extracted} {
    unset_case_analysis [get_ports test_mode]
    set headroom [sta::max_slew_check_slack_limit]
    set_case_analysis 0 [get_ports test_mode]
    puts [format "eco round %d: slew headroom with test_mode free %.1f%%" $round [expr {$headroom * 100}]]
    set slew_failing [expr {$headroom * 100 < $test_slew_margin}]
  }
  if {!$eco_repair || !$extracted || ($setup_slack >= $eco_setup_margin && $hold_slack >= $eco_hold_margin && !$slew_failing)} {
    puts "eco round $round: no routed repair, setup $setup_slack ps, hold $hold_slack ps"
    break
  }
  global_route -start_incremental
  if {$slew_failing} {
    set port_buffers [get_cells -quiet {port_buffer_* output_buffer_*}]
    unset_dont_touch $port_buffers
    unset_case_analysis [get_ports test_mode]
    repair_design -slew_margin $test_slew_margin
    set_case_analysis 0 [get_ports test_mode]
    set_dont_touch $port_buffers
  }
  repair_timing -setup -setup_margin $eco_setup_margin
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only
  set_dont_use $hold_cells
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $out_dir/drc.rpt -droute_time_limit $eco_time_limit -verbose 1
  set extracted [expr {![catch {extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules}]}]
  if {$extracted} {
    write_spef $out_dir/hpu.spef
    foreach analysis_corner $analysis_corners { read_spef -corner $analysis_corner $out_dir/hpu.spef }
  }
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

check_spares

# OUTPUT
write_db  $out_dir/hpu.odb
write_def $out_dir/hpu.def
