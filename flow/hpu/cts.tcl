set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/hpu/settings.tcl
set analysis_corners $repair_corners
source $flow_dir/platform.tcl
source $flow_dir/checks.tcl
source $flow_dir/clock_figures.tcl
source $flow_dir/scan.tcl
source $flow_dir/port_buffers.tcl
set out_dir $::env(BUILD_DIR)/cts
file mkdir $out_dir

# PARTITION VIEWS
read_lef $::env(PART_VIEWS)/hpu_part.lef
foreach analysis_corner $analysis_corners {
  read_liberty -corner $analysis_corner $::env(PART_VIEWS)/hpu_part_$analysis_corner.lib
}

read_db $::env(BUILD_DIR)/place/hpu.odb
read_constraints $::env(FLOW_SDC)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

proc microns {value} { return [expr {double($value) / $::dbu}] }
proc dbu {value} { return [expr {round($value * $::dbu)}] }

# A buffer of the hand-built tree, on the row and site nearest to x y,
# driven by input_net. Its output net takes the buffer's name with _out,
# since a Verilog netlist gives nets and cells one namespace.
proc clock_buffer {name master x y input_net} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site_x [expr {$::site_width * $::dbu}]
  set row_y [expr {$::row_height * $::dbu}]
  set x [expr {[$core xMin] + round(([dbu $x] - [$core xMin]) / $site_x) * round($site_x)}]
  set y [expr {[$core yMin] + round(([dbu $y] - [$core yMin]) / $row_y) * round($row_y)}]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setOrient [expr {(($y - [$core yMin]) / round($row_y)) % 2 ? "MX" : "R0"}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output_net [odb::dbNet_create $block ${name}_out]
  $output_net setSigType CLOCK
  [$inst findITerm Y] connect $output_net
  return $output_net
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [microns [$box xCenter]] [microns [$box yCenter]]]
}

# CLOCK ROOT
# The test clock multiplexer at the core clock root moves next to the
# core_clk port, where the trunk starts.
set mux [$block findInst $clock_mux]
set root_net [[$mux findITerm Y] getNet]
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set port_x [microns [$port_box xCenter]]

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "hpu_part"} { lappend partitions $inst }
}
set part_box [[lindex $partitions 0] getBBox]
set south_top 0
set north_bottom 1e12
set channel_west 0
set channel_east 1e12
set south_bottom 1e12
foreach inst $partitions {
  set box [$inst getBBox]
  set x_center [microns [$box xCenter]]
  if {[lsearch {MX R180} [$inst getOrient]] >= 0} {
    set south_top [expr {max($south_top, [microns [$box yMax]])}]
    set south_bottom [expr {min($south_bottom, [microns [$box yMin]])}]
    if {[$inst getOrient] eq "MX"} {
      set channel_west [microns [$box xMax]]
    } else {
      set channel_east [microns [$box xMin]]
    }
  } else {
    set north_bottom [expr {min($north_bottom, [microns [$box yMin]])}]
  }
}
set channel_x [expr {($channel_west + $channel_east) / 2}]
set spine_middle [expr {($south_top + $north_bottom) / 2}]
set strip_y [expr {($edge_margin + $south_bottom - $macro_halo) / 2 - $row_height / 2}]
$mux setLocation [dbu $port_x] [dbu $edge_margin]
$mux setPlacementStatus PLACED

# SINKS
set partition_pins {}
set queue_pins {}
set register_pins {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} { continue }
  set master [[$iterm getInst] getMaster]
  if {[$master getName] eq "hpu_part"} {
    lappend partition_pins $iterm
  } elseif {[$master getName] eq $queue_master} {
    lappend queue_pins $iterm
  } else {
    lappend register_pins $iterm
  }
}
foreach iterm [concat $partition_pins $queue_pins $register_pins] { $iterm disconnect }
puts "core clock sinks: [llength $partition_pins] partition pins, [llength $queue_pins] register file pins, [llength $register_pins] registers and clock gates"

# TRUNK
# Buffers at even steps along the strip under the SW partition and up the
# central channel to the middle of the spine.
set trunk_nets [list $root_net]
set east_length [expr {$channel_x - $port_x}]
set north_length [expr {$spine_middle - $strip_y}]
set trunk_length [expr {$east_length + $north_length}]
set steps [expr {int(ceil($trunk_length / $trunk_step))}]
set net $root_net
for {set step 0} {$step < $steps} {incr step} {
  set along [expr {$step * $trunk_length / $steps}]
  if {$along <= $east_length} {
    set x [expr {$port_x + $along}]
    set y $strip_y
  } else {
    set x $channel_x
    set y [expr {$strip_y + $along - $east_length}]
  }
  set net [clock_buffer clock_trunk_$step $trunk_buffer $x $y $net]
  lappend trunk_nets $net
}

# H-TREE
# The centre buffer drives the west and east legs on M6. The buffer at the
# end of each leg drives its two partitions' clock pins up and down on M7,
# and the taps of the top's registers on its side.
set center_net [clock_buffer clock_h_center $trunk_buffer $channel_x $spine_middle $net]
lappend trunk_nets $center_net
set partition_drivers {}
set legs {}
foreach side {west east} {
  set side_pins {}
  foreach iterm $partition_pins {
    lassign [pin_center $iterm] x y
    if {($side eq "west") == ($x < $channel_x)} { lappend side_pins $iterm }
  }
  set leg_x 0.0
  foreach iterm $side_pins { set leg_x [expr {$leg_x + [lindex [pin_center $iterm] 0] / [llength $side_pins]}] }
  set leg_net [clock_buffer clock_h_$side $trunk_buffer $leg_x $spine_middle $center_net]
  lappend trunk_nets $leg_net
  foreach iterm $side_pins {
    lassign [pin_center $iterm] x y
    set inst_name [[$iterm getInst] getName]
    set offset [expr {$y > $spine_middle ? -2 * $row_height : $row_height}]
    set driver_net [clock_buffer clock_[string map {. _} $inst_name] $trunk_buffer $x [expr {$y + $offset}] $leg_net]
    $iterm connect $driver_net
    lappend trunk_nets $driver_net
    dict set partition_drivers $inst_name [$block findInst clock_[string map {. _} $inst_name]]
  }
  dict set legs $side [list $leg_net $leg_x]
}

# TAPS
# The registers and clock gates of the root net are cut into groups of equal
# count from west to east. Each group gets a tap at its centre, fed from the
# nearer leg of the H.
set keyed {}
foreach iterm $register_pins {
  lassign [[$iterm getInst] getLocation] x y
  lappend keyed [list [microns $x] [microns $y] $iterm]
}
set keyed [lsort -real -index 0 $keyed]
set taps {}
for {set group 0} {$group < $tap_count} {incr group} {
  set members [lrange $keyed [expr {$group * [llength $keyed] / $tap_count}] [expr {($group + 1) * [llength $keyed] / $tap_count - 1}]]
  set x 0.0
  set y 0.0
  foreach member $members {
    set x [expr {$x + [lindex $member 0] / [llength $members]}]
    set y [expr {$y + [lindex $member 1] / [llength $members]}]
  }
  set y [expr {min(max($y, $south_top + 2 * $macro_halo), $north_bottom - 2 * $macro_halo)}]
  set side [expr {$x < $channel_x ? "west" : "east"}]
  set tap_net [clock_buffer clock_tap_$group $tap_buffer $x $y [lindex [dict get $legs $side] 0]]
  foreach member $members { [lindex $member 2] connect $tap_net }
  puts [format "tap %s at %.1f %.1f: %d pins" [$tap_net getName] $x $y [llength $members]]
  lappend taps [list $tap_net $x $y]
}

# The trunk and H-tree cells stay where they are put and as they are built.
detailed_placement
foreach inst [$block getInsts] {
  if {[regexp {^clock_(trunk|h|u_part)} [$inst getName]]} { $inst setPlacementStatus FIRM }
}

# TRUNK RULE
# Vertical legs run on M7 and horizontal legs on M6, both 0.16 um wide. That
# is a width of both layers' width tables, where double width is not.
create_ndr -name clock_trunk -width [list M6:M7 $trunk_rule_width] -spacing [list M6:M7 $trunk_rule_spacing]
set trunk_net_names {}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
  lappend trunk_net_names [$net getName]
}
set_dont_touch $trunk_net_names
if {[info exists ::env(LAYOUT_HOOKS)]} { source $::env(LAYOUT_HOOKS)/clock_trunk.tcl }

# TEST CLOCK
# tck enters beside core_clk, and the core clock multiplexer takes it
# straight from the pin, so that in shift the core tree sees the same root as
# in operation. Everything else hangs behind a buffer at the pin: the
# register clock multiplexer through a buffer beside it, and the TAP's
# registers and clock gates on a net of their own behind a buffer at their
# centre. The test clock tree is then built over the TAP alone, and not
# traced through the multiplexers into the core trees.
set test_net [[$block findBTerm tck] getNet]
set core_mux_input {}
set register_mux_inputs {}
set test_sinks {}
set x 0.0
set y 0.0
foreach iterm [$test_net getITerms] {
  set name [[$iterm getInst] getName]
  if {$name eq $clock_mux} {
    set core_mux_input $iterm
  } elseif {[string match u_clock_mux_* $name]} {
    lappend register_mux_inputs $iterm
  } else {
    lappend test_sinks $iterm
    lassign [[$iterm getInst] getLocation] sink_x sink_y
    set x [expr {$x + [microns $sink_x]}]
    set y [expr {$y + [microns $sink_y]}]
  }
}
if {$core_mux_input eq ""} { stop_flow "tck does not reach $clock_mux" }
set test_pin_box [[lindex [[$block findBTerm tck] getBPins] 0] getBBox]
set test_root_net [clock_buffer clock_test_root $tap_buffer [microns [$test_pin_box xCenter]] \
  [expr {[microns [$test_pin_box yMax]] + 1.0}] $test_net]
foreach iterm $register_mux_inputs {
  $iterm disconnect
  $iterm connect $test_root_net
  insert_delay_stage $iterm $tap_buffer
}
foreach iterm $test_sinks { $iterm disconnect }
set tap_clock_net [clock_buffer clock_test_tap $tap_buffer [expr {$x / [llength $test_sinks]}] \
  [expr {$y / [llength $test_sinks]}] $test_root_net]
foreach iterm $test_sinks { $iterm connect $tap_clock_net }

# LEAF TREES
# The trees behind the clock gates are built first, and the register and
# test clock trees with them. The tap trees come second, so that they see
# each gate's tree as the insertion delay of that sink and balance the gated
# registers against the free ones.
set gated_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} { continue }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated ne "NULL"} { lappend gated_nets [$gated getName] }
}
set register_root [[[$block findInst u_clock_mux_reg.u_mux] findITerm Y] getNet]
lappend gated_nets [$register_root getName] [$tap_clock_net getName]
clock_tree_synthesis -clk_nets $gated_nets -root_buf $tap_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -max_skew $clock_max_skew
set tap_nets {}
foreach tap $taps { lappend tap_nets [[lindex $tap 0] getName] }
clock_tree_synthesis -clk_nets $tap_nets -root_buf $tap_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -max_skew $clock_max_skew

# REGISTER FILES ON THE REGISTER TREE
# Each register file clock pin gets a buffer of its own, driven from the
# input net of the nearest leaf buffer of a tap tree, so that it is clocked
# level with the ungated registers and loads no leaf net.
set leaf_buffers {}
set nets {}
foreach tap $taps { lappend nets [lindex $tap 0] }
while {[llength $nets] > 0} {
  set further {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { continue }
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} { continue }
      set output [[$inst findITerm Y] getNet]
      lappend further $output
      foreach load [$output getITerms] {
        if {[string match SDFH* [[[$load getInst] getMaster] getName]]} {
          lassign [$inst getLocation] x y
          lappend leaf_buffers [list $net $x $y]
          break
        }
      }
    }
  }
  set nets $further
}
foreach iterm $queue_pins {
  lassign [pin_center $iterm] x y
  set best ""
  set best_distance 1e12
  foreach leaf $leaf_buffers {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs([dbu $x] - $leaf_x) + abs([dbu $y] - $leaf_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  insert_delay_stage $iterm $queue_clock_buffer
}
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach inst [$block getInsts] {
  if {[regexp {^clock_(trunk|h|u_part)} [$inst getName]]} {
    puts [format "%-22s %6.1f ps" [$inst getName] [pin_clock_arrival [$inst getName]/Y core_clk slow]]
  }
}

# TAP BALANCE
# The tap trees differ in depth behind their clock gates and in the wire from
# their leg. Taps whose registers come early get delay buffers ahead of them,
# so that the middle of every tap's spread meets the latest.
set spans {}
foreach tap $taps {
  set net [lindex $tap 0]
  set pins {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set further {}
    foreach each $nets {
      foreach iterm [$each getITerms] {
        if {[$iterm isOutputSignal]} { continue }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
          lappend further [[$inst findITerm Y] getNet]
        } elseif {[string match ICG* $master]} {
          lappend further [[$inst findITerm GCLK] getNet]
        } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
          lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
    set nets $further
  }
  set times {}
  set step [expr {max(1, [llength $pins] / $tap_samples)}]
  for {set index 0} {$index < [llength $pins]} {incr index $step} {
    lappend times [pin_clock_arrival [lindex $pins $index] core_clk slow]
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  dict set spans [$net getName] [list [expr {($low + $high) / 2}] $low $high [llength $pins]]
}
set latest [tcl::mathfunc::max {*}[lmap {name span} $spans { lindex $span 0 }]]
foreach tap $taps {
  set net [lindex $tap 0]
  lassign [dict get $spans [$net getName]] middle low high count
  set stages [expr {int(round(($latest - $middle) / $delay_stage))}]
  puts [format "%s: %d registers, %.1f to %.1f ps, %d stages" [$net getName] $count $low $high $stages]
  set pin [[[$net getFirstOutput] getInst] findITerm A]
  for {set index 0} {$index < $stages} {incr index} { insert_delay_stage $pin $delay_buffer }
}
detailed_placement
estimate_parasitics -placement

# PARTITION BALANCE
# A partition's registers are clocked at its pin plus the latency inside it,
# which its views step gives from the earliest to the latest register. Their
# mean meets the top's mean, as the port budgets take both.
# The branch that reaches its registers first, the partition's or the top's
# taps, gets delay buffers until the two meet.
lassign [partition_register_span $::env(PART_VIEWS) slow] earliest latest internal
puts [format "partition registers %.1f to %.1f ps behind the clock pin, mean %.1f ps (slow)" $earliest $latest $internal]
set stage $delay_stage
set last {}
for {set round 0} {$round < 3} {incr round} {
  set top_mean [mean_clock_arrival core_clk slow]
  set added {}
  set late 0.0
  dict for {name driver} $partition_drivers {
    set pin [$driver findITerm A]
    set arrival [expr {[pin_clock_arrival $name/$partition_clock_pin core_clk slow] + $internal}]
    if {[dict exists $last $name]} {
      lassign [dict get $last $name] before count
      if {$count != 0} { set stage [expr {max(5.0, ($arrival - $before) / $count)}] }
    }
    set late [expr {max($late, $arrival - $top_mean)}]
    set count [expr {int(round(($top_mean - $arrival) / $stage))}]
    puts [format "%s: top mean %.1f ps, partition registers %.1f ps, %d stages of %.1f ps" \
      $name $top_mean $arrival $count $stage]
    if {abs($top_mean - $arrival) <= $partition_balance || $count <= 0} { continue }
    for {set index 0} {$index < min($count, $delay_stages_max)} {incr index} { insert_delay_stage $pin $delay_buffer }
    dict set added $name [list $arrival [expr {min($count, $delay_stages_max)}]]
  }
  if {[dict size $added] == 0 && [dict size $last] == 0 && $late > $partition_balance} {
    set count [expr {int(round($late / $stage))}]
    puts [format "taps: partition registers %.1f ps after the top's mean, %d stages ahead of each tap" $late $count]
    foreach tap $taps {
      set pin [[[[lindex $tap 0] getFirstOutput] getInst] findITerm A]
      for {set index 0} {$index < min($count, $delay_stages_max)} {incr index} { insert_delay_stage $pin $delay_buffer }
    }
    dict set added taps [list 0 0]
  }
  if {[dict size $added] == 0} { break }
  set last [dict merge $last $added]
  detailed_placement
  estimate_parasitics -placement
}

# CONSTRAINTS ON THE BUILT TREE
# Port budgets now count from the mean clock arrival at the registers.
read_constraints $::env(FLOW_SDC)
estimate_parasitics -placement

# SCAN ORDER
# The chains were stitched by location before the tree existed. They are
# stitched again in the order of the leaf nets, each root's chains on their
# own, so that hold repair has fewer skewed scan paths to pad.
set core_in {}
for {set chain 16} {$chain <= 30} {incr chain} { lappend core_in "scan_in\[$chain\]" }
scan_restitch $core_in core_clk $scan_order_corner $scan_tier_width $hold_margin {_sync\.meta}
scan_restitch {scan_in[31]} reg_clk $scan_order_corner $scan_tier_width $hold_margin {_sync\.meta}
estimate_parasitics -placement
report_clock_figures $out_dir/clock.rpt $::env(PART_VIEWS)

# REPAIR
repair_design -slew_margin $place_slew_margin
repair_timing -setup -setup_margin $setup_margin
# Hold repair may use the delay cells, which the ban on fractional drives
# would otherwise keep out. Each key input needs some 50 ps of hold delay,
# and in plain buffers that took four to six cells a bit at the west end.
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells

# BARE PORTS
# Sign-off wants a buffer between an input port and a flop as well, and the
# inputs that hold repair leaves bare get a port buffer here, as in the
# partition. The clock ports stay on their hand-built trees.
set bare_buffers [buffer_logic_ports $block $port_buffer {core_clk reg_clk tck} 1]
if {[llength $bare_buffers] > 0} { set_dont_touch [get_cells $bare_buffers] }
detailed_placement
check_placement -verbose
global_connect
check_supply
check_spares

# OUTPUT
write_db  $out_dir/hpu.odb
write_def $out_dir/hpu.def

# REPORTS
estimate_parasitics -placement
report_clock_figures $out_dir/clock.rpt $::env(PART_VIEWS)
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $out_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $out_dir/hold_paths.rpt
set metrics {}
foreach scene [sta::scenes] {
  lappend metrics setup_slack_[$scene name]_ps [format %.1f [expr {[sta::worst_slack_scene $scene max] * 1e12}]]
  lappend metrics hold_slack_[$scene name]_ps [format %.1f [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
}
lassign [hold_cell_figures] hold_cells scan_hold_cells
lappend metrics hold_cells $hold_cells scan_hold_cells $scan_hold_cells
set metrics_file [open $out_dir/metrics.txt w]
foreach {name value} $metrics { puts $metrics_file "$name $value" }
close $metrics_file
puts "metrics: $metrics"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
