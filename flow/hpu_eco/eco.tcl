set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/hpu/settings.tcl
source $flow_dir/hpu_eco/settings.tcl
set analysis_corners $repair_corners
source $flow_dir/platform.tcl
source $flow_dir/checks.tcl
source $flow_dir/hpu_eco/spares.tcl
set out_dir $::env(BUILD_DIR)/eco
file mkdir $out_dir

read_lef $::env(PART_VIEWS)/hpu_part.lef
foreach analysis_corner $analysis_corners {
  read_liberty -corner $analysis_corner $::env(PART_VIEWS)/hpu_part_$analysis_corner.lib
}
read_db $::env(START_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# NETLIST QUERIES
# Registers are found by their RTL names, without the suffix that synthesis
# gives each flop.
set register_names {}
foreach inst [$block getInsts] {
  dict set register_names [regsub {\$.*$} [$inst getName] ""] $inst
}

proc inst_named {name} {
  if {![dict exists $::register_names $name]} { stop_flow "no instance $name" }
  return [dict get $::register_names $name]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { stop_flow "[$inst getName]/$pin has no net" }
  return [$iterm getNet]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  stop_flow "[$net getName] has no driver"
}

proc cell_kind {inst} { regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] "" }

proc is_register {inst} {
  set master [[$inst getMaster] getName]
  expr {[$inst isBlock] || [string match *DFF* $master] || [string match SDF* $master] || [string match ICG* $master]}
}

# Registers that a pin reaches through logic alone.
proc reached_registers {iterm} {
  set found {}
  set seen {}
  set queue [list [$iterm getInst]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue inst]
    if {[dict exists $seen [$inst getName]]} { continue }
    dict set seen [$inst getName] 1
    if {[is_register $inst]} {
      lappend found [$inst getName]
      continue
    }
    foreach out [$inst getITerms] {
      if {![$out isOutputSignal] || [$out getNet] eq "NULL"} { continue }
      foreach load [[$out getNet] getITerms] {
        if {[$load isInputSignal]} { lappend queue [$load getInst] }
      }
    }
  }
  return $found
}

set touched {}
proc touch {net} { dict set ::touched [$net getName] $net }

# Held nets (the spare tie nets) are released for the change and held again.
proc reconnect {iterm net} {
  set old [$iterm getNet]
  set held {}
  foreach other [list $old $net] {
    if {$other ne "NULL" && [$other isDoNotTouch]} {
      $other setDoNotTouch 0
      lappend held $other
    }
  }
  if {$old ne "NULL"} { touch $old }
  $iterm disconnect
  $iterm connect $net
  touch $net
  foreach other $held { $other setDoNotTouch 1 }
}

# SPARE GATES
# Each gate takes the nearest free spare of its kind to a point, and its
# output net is named after the lane and the signal.
proc net_point {net} {
  set driver [net_driver $net]
  lassign [$driver getAvgXY] found x y
  if {!$found} {
    set box [[$driver getInst] getBBox]
    return [list [$box xCenter] [$box yCenter]]
  }
  return [list $x $y]
}

proc middle {points} {
  set sx 0.0
  set sy 0.0
  foreach point $points {
    lassign $point x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  return [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
}

proc gate_point {inst} {
  set box [$inst getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

proc place_gate {inst name inputs} {
  set pins [spare_inputs $inst]
  if {[llength $pins] != [llength $inputs]} { stop_flow "[$inst getName] takes [llength $pins] inputs, not [llength $inputs]" }
  foreach pin $pins net $inputs {
    reconnect [$inst findITerm $pin] $net
  }
  set output [odb::dbNet_create $::block $name]
  reconnect [spare_output $inst] $output
  lappend ::eco_gates [list $name [$inst getName] [cell_kind $inst]]
  return $output
}

set eco_gates {}

# WRITE SIDE
# Bit 57 takes the written entry's failure flag. The flag's register takes
# (failed & written & out of reset) from an AOI21, whose AND pair is the
# selected entry's !fail. The flag passes an AOI22 with the queue test
# enable, so that it is 0 during the memory test, and an XOR2 beside the
# memory adds the test pattern, which is 0 outside the test.
proc in_fanin {net target depth} {
  if {$depth == 0} { return 0 }
  set driver [net_driver $net]
  set inst [$driver getInst]
  if {[$inst getName] eq [$target getName]} { return 1 }
  if {[is_register $inst]} { return 0 }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [in_fanin [$iterm getNet] $target [expr {$depth - 1}]]} { return 1 }
  }
  return 0
}

# True copies of the queue test enable: the flop's QN through an odd number
# of inverters, buffers aside. Each lane takes the copy whose driver is
# nearest its failure logic.
set test_enable_copies {}
set queue [list [list [pin_net [inst_named {u_mbist.rf_bist_en\[1\]}] QN] 0]]
while {[llength $queue] > 0} {
  set queue [lassign $queue item]
  lassign $item net inverted
  if {$inverted} { lappend test_enable_copies $net }
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} { continue }
    set inst [$load getInst]
    set kind [cell_kind $inst]
    if {![regexp {^(BUF|HB|INV)} $kind]} { continue }
    set output [[spare_output $inst] getNet]
    if {$output eq "NULL"} { continue }
    lappend queue [list $output [expr {[string match INV* $kind] ? !$inverted : $inverted}]]
  }
}
if {[llength $test_enable_copies] == 0} { stop_flow "no true copy of the queue test enable" }

proc nearest_test_enable {point} {
  lassign $point x y
  set best ""
  foreach net $::test_enable_copies {
    lassign [net_point $net] net_x net_y
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# The XOR2 of each lane goes next to its memory before any other gate is
# placed, since it drives the memory pin. The read side comes next, and the
# flags' gates and repeaters last.
set merge_gates {}
for {set lane 0} {$lane < 8} {incr lane} {
  set memory [inst_named "u_reorder_queue\\\[$lane\\\].u_macro"]
  lassign [[$memory findITerm {wdata_in[57]}] getAvgXY] found target_x target_y
  dict set merge_gates $lane [take_spare XOR2 [list $target_x $target_y]]
}

# READ SIDE
# A merged lane takes its hit from bit 56 of its source's word. Each source
# lane gets a duplicate hit, bit 56 or (a build vector and bit 57 clear),
# since bit 57 now holds the failure flag. Every pin of bit 56 whose logic
# ends at another lane's hit register moves to it. Pins that end at the
# lane's own hit or at the memory test compare stay. The inverter is a NOR2
# with both inputs on bit 56, since the spare inverter sits beside the tie
# cell, whose net still serves the rest of the group.
set build_n [pin_net [inst_named u_output.read_build] QN]
set moved_pins 0
# The read build flag reaches the seven OAI22 through a spare buffer, since
# its register drove 45 fF and 711 ps of slew with them on its own output.
set build_n [place_gate [take_spare BUF [net_point $build_n]] eco_read_build_n [list $build_n]]
for {set lane 0} {$lane < 7} {incr lane} {
  set memory [inst_named "u_reorder_queue\\\[$lane\\\].u_macro"]
  set bit56 [pin_net $memory {rdata_out[56]}]
  set bit57 [pin_net $memory {rdata_out[57]}]
  set moving {}
  foreach iterm [$bit56 getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set lanes {}
    set others 0
    foreach register [reached_registers $iterm] {
      if {[regexp {^u_output\.(output|skid)_result\\\[(\d+)\\\]} $register -> kind bit] && $bit >= 448 && $bit < 456} {
        lappend lanes [expr {$bit - 448}]
      } else {
        incr others
      }
    }
    set lanes [lsort -unique $lanes]
    if {[llength $lanes] == 0} { continue }
    if {[llength $lanes] > 1 || $others > 0} {
      stop_flow "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$bit56 getName] reaches lanes $lanes and $others other registers"
    }
    if {[lindex $lanes 0] != $lane} { lappend moving $iterm }
  }
  if {[llength $moving] == 0} { stop_flow "lane $lane: no pin of bit 56 serves another lane" }
  # The three gates come from one group between the memory pin and the
  # moved pins, so that the low-drive NOR2 and OAI22 drive short wires and
  # the spare buffer drives the pins.
  set pins [middle [lmap iterm $moving { gate_point [$iterm getInst] }]]
  lassign [take_spare_group {NOR2 OAI22 BUF} [middle [list [net_point $bit56] $pins]]] inverter gate buffer
  set hit_n [place_gate $inverter eco_lane${lane}_hit_n [list $bit56 $bit56]]
  set duplicate [place_gate $gate eco_lane${lane}_duplicate_hit_0 [list $hit_n $hit_n $build_n $bit57]]
  set duplicate [place_gate $buffer eco_lane${lane}_duplicate_hit [list $duplicate]]
  foreach iterm $moving {
    reconnect $iterm $duplicate
    incr moved_pins
  }
}
puts "read side: $moved_pins pins moved from bit 56 to the duplicate hit of their source lane"

for {set lane 0} {$lane < 8} {incr lane} {
  set memory [inst_named "u_reorder_queue\\\[$lane\\\].u_macro"]
  set test_data [pin_net $memory {wdata_in[57]}]
  set event [inst_named "g_lane\\\[$lane\\\].u_lane.event_insert_fail"]
  set gate [[net_driver [pin_net $event D]] getInst]
  if {![string match AOI21* [cell_kind $gate]]} { stop_flow "lane $lane failure flag is driven by [cell_kind $gate]" }
  set fail_terms [list [pin_net $gate A1] [pin_net $gate A2]]
  foreach net $fail_terms {
    set fed 0
    for {set entry 0} {$entry < 8} {incr entry} {
      if {[in_fanin $net [inst_named "g_lane\\\[$lane\\\].u_lane.g_entry\\\[$entry\\\].u_entry.fail"] 2]} { incr fed }
    }
    if {$fed == 0} { stop_flow "lane $lane: [$net getName] holds no failure flag" }
  }
  set test_enable [nearest_test_enable [middle [lmap net $fail_terms {net_point $net}]]]

  # The XOR2 goes next to the memory, and the flag's gate next to the later
  # of the two failure terms, which gains no more than a short wire.
  set target [$memory findITerm {wdata_in[57]}]
  set merge_gate [dict get $merge_gates $lane]
  set flag [place_gate [take_spare AOI22 [net_point [lindex $fail_terms 1]]] eco_lane${lane}_fail \
    [list {*}$fail_terms $test_enable $test_enable]]

  # The flag crosses to the XOR2 through spare buffers spread evenly along
  # the way, no more than buffer_reach apart. The spare inverters are not
  # used, since each sits beside its group's tie cell, and routes to them
  # did not close.
  lassign [gate_point $merge_gate] merge_x merge_y
  lassign [gate_point [[net_driver $flag] getInst]] x y
  set distance [expr {(abs($merge_x - $x) + abs($merge_y - $y)) / double($dbu)}]
  set stages [expr {max(0, int(ceil($distance / $buffer_reach)) - 1)}]
  if {$stages > 8} { stop_flow "lane $lane: the failure flag needs $stages buffers" }
  set net $flag
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set share [expr {double($stage) / ($stages + 1)}]
    set point [list [expr {$x + ($merge_x - $x) * $share}] [expr {$y + ($merge_y - $y) * $share}]]
    set net [place_gate [take_spare BUF $point] eco_lane${lane}_fail_$stage [list $net]]
  }
  set bit57 [place_gate $merge_gate eco_lane${lane}_bit57 [list $test_data $net]]
  reconnect $target $bit57
}
puts "spare gates in use: [llength $eco_gates]"

# USED SPARES
set channel [open $out_dir/spares_used.tsv w]
puts $channel "net\tspare\tkind"
foreach gate $eco_gates { puts $channel [join $gate \t] }
close $channel
set ::spares_used [lmap gate $eco_gates {lindex $gate 1}]
check_eco_spares $::spares_used

# CHANGED NETS
# The tie nets of the spares in use lose their wires, which run between the
# spares alone. Every other changed net keeps its wires for the router.
set channel [open $out_dir/changed_nets.txt w]
set cleared 0
dict for {name net} $touched {
  if {[$net getSigType] in {POWER GROUND}} { stop_flow "the ECO touches supply net $name" }
  puts $channel $name
  set wire [$net getWire]
  if {$wire ne "NULL" && [regexp {^spare_[0-9]+_low$} $name]} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
close $channel
puts "changed nets: [dict size $touched], $cleared tie nets without their wires"

# OUTPUT
write_db      $out_dir/hpu.odb
write_def     $out_dir/hpu.def
write_verilog $out_dir/hpu.v
