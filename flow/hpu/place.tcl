set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/platform.tcl
source $flow_dir/checks.tcl
source $flow_dir/scan.tcl
source $flow_dir/port_buffers.tcl
source $flow_dir/hpu/settings.tcl
set out_dir $::env(BUILD_DIR)/place
file mkdir $out_dir

read_lef $::env(PART_VIEWS)/hpu_part.lef
read_liberty $::env(PART_VIEWS)/hpu_part_$corner.lib
read_db $::env(BUILD_DIR)/pdn/hpu.odb
read_constraints $::env(SDC)
if {[info exists ::env(LAYOUT_HOOKS)]} { source $::env(LAYOUT_HOOKS)/repair.tcl }
set_routing_layers -signal $signal_layers -clock $clock_layers

# TAPS
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# SCAN FLOPS
# Chains stay within one clock tree: 15 on the core clock root (chains 16
# to 30) and one on the register clock root (chain 31). The partitions own
# chains 0 to 15. The TAP's flops on tck stay off the chains.
set core_flops {}
set register_flops {}
foreach inst [plain_flops] {
  set roots [clock_roots $inst]
  if {[lsearch $roots core_clk] >= 0} {
    lappend core_flops $inst
  } elseif {[lsearch $roots reg_clk] >= 0} {
    lappend register_flops $inst
  }
}
set core_names {}
foreach inst $core_flops { lappend core_names [$inst getName] }
set register_names {}
foreach inst $register_flops { lappend register_names [$inst getName] }
scan_swap scan_en [concat $core_flops $register_flops]
scan_enable_gates scan_en
global_connect
check_supply

proc insts_named {names} {
  set block [ord::get_db_block]
  set insts {}
  foreach name $names { lappend insts [$block findInst $name] }
  return $insts
}

# CHANNEL BLOCKAGES
# The central channels carry the partitions' slow pins, the register and
# test wires and the clock trunk. Left open, the placer fills them with
# logic and global routing overflows at their mouths into the spine, so
# they get soft blockages that keep the placer out and let buffers in. The
# trunk strip under the south partitions gets one too: left open, it drew the
# register port, the TAP and MBIST down to the south pins, and their wires
# filled the strip (about 600 router violations at the channel mouth).
set block [ord::get_db_block]
set part_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "hpu_part"} { lappend part_boxes [$inst getBBox] }
}
set channel_west [tcl::mathfunc::min {*}[lmap box $part_boxes { if {[$box xMin] > [[$block getDieArea] dx] / 2} continue; $box xMax }]]
set channel_east [tcl::mathfunc::max {*}[lmap box $part_boxes { if {[$box xMin] < [[$block getDieArea] dx] / 2} continue; $box xMin }]]
foreach box $part_boxes {
  if {[$box xMin] > [[$block getDieArea] dx] / 2} { continue }
  set blockage [odb::dbBlockage_create $block $channel_west [$box yMin] $channel_east [$box yMax]]
  $blockage setSoft
}
set south_bottom [tcl::mathfunc::min {*}[lmap box $part_boxes { $box yMin }]]
set core [$block getCoreArea]
set blockage [odb::dbBlockage_create $block [$core xMin] [$core yMin] [$core xMax] $south_bottom]
$blockage setSoft

# GLOBAL PLACEMENT
global_placement -skip_io -density $place_density
source $flow_dir/hpu/pins.tcl
set core_in {}
set core_out {}
for {set chain 16} {$chain <= 30} {incr chain} {
  lappend core_in "scan_in\[$chain\]"
  lappend core_out "scan_out\[$chain\]"
}
scan_stitch [insts_named $core_names] $core_in $core_out {_sync\.meta}
scan_stitch [insts_named $register_names] {scan_in[31]} {scan_out[31]} {_sync\.meta}

# PORT BUFFERS
# The clock ports reach the clock multiplexers, which the tree stage moves
# next to them.
set port_buffers [buffer_logic_ports [ord::get_db_block] $port_buffer {core_clk reg_clk tck}]
lappend port_buffers {*}[buffer_output_ports [ord::get_db_block] $port_buffer]
set_dont_touch [get_cells $port_buffers]
check_constraints
# The placer keeps the buffers of its own repair here. Told to keep none, it
# saved 1,300 to 8,000 cells at placement but left 7.4% of the die above
# what detailed routing can fill, against 4.4% (top-24), and the router
# ended with 88,662 violations.
global_placement -timing_driven -density $place_density
detailed_placement

# TIE CELLS
# Synthesis leaves one tie cell of each kind for the whole top, and design
# repair would give each of its 1,145 loads a tie of its own. The loads in
# each square of $tie_distance share one tie instead, placed at their middle.
# The shared nets are held, since design repair splits any tie net that it
# may touch.
set tie_step [expr {round($tie_distance * [$block getDbUnitsPerMicron])}]
set tie_squares {}
set tie_loads 0
foreach inst [$block getInsts] {
  set tie_master [[$inst getMaster] getName]
  if {![string match TIE* $tie_master]} { continue }
  set tie_net [[$inst getFirstOutput] getNet]
  foreach load [$tie_net getITerms] {
    if {[$load getInst] eq $inst} { continue }
    lassign [$load getAvgXY] found x y
    if {!$found} {
      set box [[$load getInst] getBBox]
      set x [$box xCenter]
      set y [$box yCenter]
    }
    dict lappend tie_squares [list $tie_master [expr {$x / $tie_step}] [expr {$y / $tie_step}]] [list $inst $load $x $y]
    incr tie_loads
  }
}
set old_ties {}
set new_ties {}
dict for {square members} $tie_squares {
  set tie_master [lindex $square 0]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster $tie_master] tie_[llength $new_ties]]
  set tie_net [odb::dbNet_create $block tie_net_[llength $new_ties]]
  [$tie getFirstOutput] connect $tie_net
  set x_sum 0
  set y_sum 0
  foreach member $members {
    lassign $member inst load x y
    $load disconnect
    $load connect $tie_net
    dict set old_ties [$inst getName] $inst
    incr x_sum $x
    incr y_sum $y
  }
  $tie setLocation [expr {$x_sum / [llength $members]}] [expr {$y_sum / [llength $members]}]
  $tie setPlacementStatus PLACED
  $tie_net setDoNotTouch 1
  lappend new_ties $tie
}
foreach inst [dict values $old_ties] {
  set tie_net [[$inst getFirstOutput] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $tie_net
}
puts [format "tie cells: %d loads share %d ties in squares of %.1f um" $tie_loads [llength $new_ties] $tie_distance]
global_connect
detailed_placement
source $flow_dir/spares.tcl

# REPAIR AND LEGALIZATION
# Setup repair runs here already, on ideal clocks, so that the placed
# figures show what the logic and the wires leave rather than weak drivers.
# The design repair leaves alone the nets of held cells, and test_mode is a
# constant in the functional constraints, so the port buffers are released
# and the case lifted for the design repair alone. Each port buffer then
# drives a tree of its own, test_mode's to every partition too.
estimate_parasitics -placement
unset_dont_touch [get_cells $port_buffers]
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $place_slew_margin
set_case_analysis 0 [get_ports test_mode]
set_dont_touch [get_cells $port_buffers]
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose
global_connect
check_supply

# OUTPUT
write_db  $out_dir/hpu.odb
write_def $out_dir/hpu.def
file delete $out_dir/placed.def
file link -symbolic $out_dir/placed.def hpu.def
write_verilog $out_dir/hpu.v

# REPORTS
estimate_parasitics -placement
source $flow_dir/report_place.tcl

# BROADCAST NETS
# The registers that drive the partitions' broadcast pins are found back
# through buffers and inverters, and through the isolation gate that joins a
# field register with the partition's valid register. The buffers on their
# trees and the paths from the lanes into them are reported.
proc driver_through_buffers {net} {
  set driver [$net getFirstOutput]
  while {$driver ne "NULL" && [regexp {^(BUF|INV|CKINV|HB)} [[[$driver getInst] getMaster] getName]]} {
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  return $driver
}

proc is_register {driver} {
  expr {$driver ne "NULL" && [[[$driver getInst] getMaster] findMTerm CLK] ne "NULL"}
}

set broadcast_registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "hpu_part"} { continue }
  foreach iterm [$inst getITerms] {
    if {![string match $broadcast_pins [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} { continue }
    set driver [driver_through_buffers [$iterm getNet]]
    if {$driver ne "NULL" && ![is_register $driver]} {
      set sources {}
      foreach input [[$driver getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend sources [driver_through_buffers [$input getNet]]
        }
      }
      set field "NULL"
      set valid 0
      foreach source $sources {
        if {![is_register $source]} { set field "NULL"; set valid 0; break }
        if {[string match *bc_valid* [[$source getInst] getName]]} { incr valid } else { set field $source }
      }
      if {[llength $sources] == 2 && $valid == 1} { set driver $field } else { set driver "NULL" }
    }
    if {![is_register $driver]} {
      stop_flow "[$inst getName]/[[$iterm getMTerm] getName] is not driven by a register or an isolation gate of two"
    }
    dict set broadcast_registers [[$driver getInst] getName] [$driver getInst]
  }
}
if {[dict size $broadcast_registers] == 0} { stop_flow "no register drives a partition pin named $broadcast_pins" }
set broadcast_buffers 0
foreach inst [dict values $broadcast_registers] {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
  }
  while {[llength $nets] > 0} {
    set further {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|CKINV|HB)} [[$load getMaster] getName]]} { continue }
        incr broadcast_buffers
        lappend further [[$load findITerm Y] getNet]
      }
    }
    set nets $further
  }
}
set broadcast_d_pins [get_pins -of_objects [get_cells [lmap inst [dict values $broadcast_registers] { $inst getName }]] -filter "direction == input && name == D"]
report_checks -path_delay max -to $broadcast_d_pins -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $out_dir/broadcast_paths.rpt
set broadcast_slack 1e9
foreach pin $broadcast_d_pins {
  set slack [get_property $pin slack_max]
  if {$slack ne "" && $slack ne "INF" && $slack < $broadcast_slack} { set broadcast_slack $slack }
}
puts [format "broadcast registers %d, buffers on their trees %d, worst slack into them %.1f ps" \
  [dict size $broadcast_registers] $broadcast_buffers $broadcast_slack]
set metrics_file [open $out_dir/metrics.txt a]
puts $metrics_file "broadcast_buffers $broadcast_buffers"
puts $metrics_file [format "broadcast_slack_ps %.1f" $broadcast_slack]
close $metrics_file
