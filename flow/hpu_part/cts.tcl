set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/hpu_part/settings.tcl
set analysis_corners $repair_corners
source $flow_dir/platform.tcl
source $flow_dir/checks.tcl
source $flow_dir/scan.tcl
source $flow_dir/clock_figures.tcl
source $flow_dir/port_buffers.tcl
set out_dir $::env(BUILD_DIR)/cts
file mkdir $out_dir

read_db $::env(BUILD_DIR)/place/hpu_part.odb
read_constraints $::env(SDC)
set_routing_layers -signal $signal_layers -clock $clock_layers

# CLOCK WIRE MODEL
# The platform prices clock wires at the M2 and M3 resistance. The tree runs
# on M4 to M6, so it is estimated on M5.
set_wire_rc -clock -layer $clock_wire_layer

# BANK CLOCK PINS
# The tree builder would give the banks a tree of their own, clocked well
# before the registers. Their clock pins leave the clock net while the tree is
# built and join the register tree afterwards.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master} {
    [$inst findITerm clk] disconnect
    lappend banks $inst
  }
}

# CLOCK GATES
# Sized before the tree is built, so that the tree can hang their registers
# on them directly (settings: clock_gate_cell).
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
if {$gate_master eq "NULL"} { stop_flow "no cell $clock_gate_cell" }
set sized_gates 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match ICG* $master_name] && $master_name ne $clock_gate_cell} {
    $inst swapMaster $gate_master
    incr sized_gates
  }
}
if {$sized_gates == 0} { stop_flow "no clock gate found to size" }
puts "clock gates: $sized_gates sized to $clock_gate_cell"
detailed_placement

# TREE
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -balance_levels -apply_ndr $clock_ndr \
  -max_skew $clock_max_skew

# BANKS ON THE REGISTER TREE
proc gated_net {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} { return 0 }
    if {[string match ICG* [[$driver getMaster] getName]]} { return 1 }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc leaf_net_near {block x y} {
  set best ""
  set best_distance 1e12
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [is_spare $inst]} { continue }
    set net [[$inst findITerm CLK] getNet]
    if {[gated_net $net]} { continue }
    lassign [$inst getLocation] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  return $best
}

# A bank clock pin loads 25 fF, as much as a whole leaf of flops, so each
# bank gets a buffer of its own. The buffer hangs a few levels above the leaf
# of the nearest flop that no clock gate drives, which clocks the bank ahead
# of the flops that feed it and covers its 50 ps hold.
proc driver_input_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [[[$iterm getInst] findITerm A] getNet] }
  }
  return $net
}

set buffer_master [[ord::get_db] findMaster $bank_clock_buffer]
foreach inst $banks {
  set pin [$inst findITerm clk]
  set box [$pin getBBox]
  set net [leaf_net_near $block [$box xCenter] [$box yCenter]]
  for {set level 0} {$level < $bank_clock_levels_up} {incr level} { set net [driver_input_net $net] }
  set index [lsearch $banks $inst]
  set buffer [odb::dbInst_create $block $buffer_master bank_clock_buffer_$index]
  set bank_net [odb::dbNet_create $block bank_clock_$index]
  $bank_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $bank_net
  $pin connect $bank_net
  set side [expr {[$inst getOrient] eq "MX" ? -1 : 1}]
  $buffer setLocation [expr {[$box xCenter] + $side * 3 * $dbu}] [$box yCenter]
  $buffer setPlacementStatus PLACED
  puts "bank [$inst getName]: clock buffer on [$net getName]"
}
detailed_placement

# CONSTRAINTS ON THE BUILT TREE
# Port budgets now count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_constraints $::env(SDC)
estimate_parasitics -placement

# BANK CLOCK LEAD
# The bank's write data leave registers behind its write clock gate, whose
# branch can come out earlier than the level that the bank buffer hangs on.
# With the bank clocked after them, hold repair padded 360 bank pins
# (part-14's first tree). Each bank buffer moves up the tree, one level at a
# time, until the bank is clocked at least the lead before the earliest of
# its write data registers at the fast corner.
foreach inst $banks {
  set index [lsearch $banks $inst]
  set bank_name [$inst getName]
  set prefix [string range $bank_name 0 [expr {[string first .u_ram $bank_name] - 1}]]
  set buffer [$block findInst bank_clock_buffer_$index]
  set data_clock 1e9
  foreach register [$block getInsts] {
    if {[string first $prefix.write_word [$register getName]] != 0} { continue }
    set data_clock [expr {min($data_clock, [pin_clock_arrival [$register getName]/CLK core_clk $scan_order_corner])}]
  }
  if {$data_clock == 1e9} { stop_flow "no write data registers found for $bank_name" }
  for {set level 0} {$level < 4} {incr level} {
    set bank_clock [pin_clock_arrival $bank_name/clk core_clk $scan_order_corner]
    set input_net [[$buffer findITerm A] getNet]
    set upper_net [driver_input_net $input_net]
    if {$data_clock - $bank_clock >= $bank_clock_lead || $upper_net eq $input_net} { break }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $upper_net
    estimate_parasitics -placement
  }
  puts [format "bank %s: clock %.1f ps, write data registers from %.1f ps, buffer on %s" \
    $bank_name $bank_clock $data_clock [[[$buffer findITerm A] getNet] getName]]
}
report_clock_latency -digits 1
report_clock_skew -digits 1

# SCAN ORDER
# The chains were stitched by location before the tree existed, and four
# neighbours in five sat on different leaf nets (part-10). They are
# stitched again in the order of the leaf nets, so that hold repair has
# fewer skewed scan paths to pad.
scan_restitch {scan_in[0] scan_in[1] scan_in[2] scan_in[3]} core_clk $scan_order_corner $scan_tier_width $hold_margin
estimate_parasitics -placement
report_checks -path_delay min -group_path_count 200 -format end > $out_dir/hold_before_repair.rpt

# REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin
# Hold repair may use the delay cells, which the ban on fractional drives
# would otherwise keep out. Every bus input needs about 40 ps of hold delay,
# because the outside launches at the mean clock arrival with no delay.
# The capture mode times scan_en from its pin with no minimum delay, and the
# shift and capture modes time the scan paths into SI. Hold repair sees both
# with the case on scan_en lifted, on the same tree as the test clock's.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports scan_en]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
set_case_analysis 0 [get_ports scan_en]

# PORT BUFFERS
# Sign-off wants a buffer at every input that switches. The bus inputs reach
# their capture flops directly and are left to hold repair, whose cells
# stand in for that buffer on nearly all of them. The few that it leaves
# bare get a port buffer now.
set bare_buffers [buffer_logic_ports [ord::get_db_block] $port_buffer {} 1]
if {[llength $bare_buffers] > 0} { set_dont_touch [get_cells $bare_buffers] }
# The scan chains were stitched again above, and the last flop of a chain
# of even length drives its scan_out port with no end inverter between.
set shared_buffers [buffer_shared_outputs [ord::get_db_block] $port_buffer]
if {[llength $shared_buffers] > 0} { set_dont_touch [get_cells $shared_buffers] }
detailed_placement
check_placement -verbose
global_connect
check_supply
check_spares

# OUTPUT
write_db  $out_dir/hpu_part.odb
write_def $out_dir/hpu_part.def

# REPORTS
estimate_parasitics -placement
source $flow_dir/report_stage.tcl
lassign [hold_cell_figures] hold_cells scan_hold_cells
set metrics_file [open $out_dir/metrics.txt a]
puts $metrics_file "hold_cells $hold_cells"
puts $metrics_file "scan_hold_cells $scan_hold_cells"
close $metrics_file
puts "hold cells $hold_cells, $scan_hold_cells of them between scan neighbours"
