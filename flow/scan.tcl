# SCAN TWINS
# The router has no scan commands, so scan goes in by database edits. SDFH
# flops have only QN, so every chain inverts at each stage.
proc scan_master_of {master_name} {
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  return ""
}

proc port_net {block port_name} {
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} { stop_flow "port $port_name is missing" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port_name]
    $bterm connect $net
  }
  return $net
}

# SWAP
# Each listed flop is rebuilt as its scan twin under the same name, in the
# same place, with SE on the scan enable. Flops with asynchronous set or
# reset have no twin and stay off the chains.
proc plain_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[scan_master_of [[$inst getMaster] getName]] ne ""} { lappend flops $inst }
  }
  return $flops
}

proc scan_swap {enable_port flops} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [port_net $block $enable_port]
  foreach inst $flops {
    set scan_master [$db findMaster [scan_master_of [[$inst getMaster] getName]]]
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} { dict set nets [[$iterm getMTerm] getName] $net }
    }
    set status [$inst getPlacementStatus]
    set origin [$inst getOrigin]
    set orientation [$inst getOrient]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable_net
    if {$status ne "NONE"} {
      $scan_inst setOrient $orientation
      $scan_inst setOrigin {*}$origin
      $scan_inst setPlacementStatus $status
    }
  }
  puts "scan swap: [llength $flops] flops replaced by scan flops"
}

# CLOCK GATE TEST ENABLES
# Synthesis ties SE low on the clock gates that it infers; in shift mode
# those gates must open, so SE moves to the scan enable.
proc scan_enable_gates {enable_port} {
  set block [ord::get_db_block]
  set enable_net [port_net $block $enable_port]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} { continue }
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    set tied [expr {$net eq "NULL"}]
    if {!$tied} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} { set tied 1 }
      }
    }
    if {$tied} {
      $test_enable disconnect
      $test_enable connect $enable_net
      incr moved
    }
  }
  puts "scan enable: $moved clock gates taken off a constant"
}

# CLOCK ROOTS
# The ports that reach a flop's clock pin, traced back through buffers,
# clock gates and the clock multiplexers.
proc clock_roots {inst} {
  set roots {}
  set nets [list [[$inst findITerm CLK] getNet]]
  for {set depth 0} {$depth < 24 && [llength $nets] > 0} {incr depth} {
    set further {}
    foreach net $nets {
      if {$net eq "NULL"} { continue }
      foreach bterm [$net getBTerms] { lappend roots [$bterm getName] }
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { continue }
        foreach input [[$iterm getInst] getITerms] {
          set pin [[$input getMTerm] getName]
          if {[$input isInputSignal] && [lsearch {ENA SE} $pin] < 0} { lappend further [$input getNet] }
        }
      }
    }
    set nets [lsort -unique $further]
  }
  return [lsort -unique $roots]
}

# STITCH
# Flops are ordered in a serpentine over horizontal bands of the placement
# and cut into chains of equal length. Each chain runs from its scan_in port
# to its scan_out port, which is taken off the constant that the netlist
# gives it.
proc scan_stitch {flops in_ports out_ports {last_avoid ""} {band_height 10.0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set chain_count [llength $in_ports]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {int($y / ($band_height * $dbu))}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  set total [llength $ordered]
  set lengths {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last  [expr {($chain + 1) * $total / $chain_count - 1}]
    set previous_net [port_net $block [lindex $in_ports $chain]]
    set members [lrange $ordered $first $last]
    if {$last_avoid ne ""} { set members [move_off_end $members $last_avoid] }
    foreach inst $members {
      [$inst findITerm SI] disconnect
      [$inst findITerm SI] connect $previous_net
      set output [$inst findITerm QN]
      set previous_net [$output getNet]
      if {$previous_net eq "NULL"} {
        set previous_net [odb::dbNet_create $block "scan_[$inst getName]"]
        $output connect $previous_net
      }
    }
    if {[llength $members] % 2} { set previous_net [invert_chain_end $block $previous_net $chain] }
    set out_bterm [$block findBTerm [lindex $out_ports $chain]]
    set constant_net [$out_bterm getNet]
    $out_bterm disconnect
    $out_bterm connect $previous_net
    if {$constant_net ne "NULL"} { remove_constant_net $constant_net }
    lappend lengths [expr {$last - $first + 1}]
  }
  puts "scan stitch: $chain_count chains of [join $lengths {, }] flops"
  return $lengths
}

# Every stage of a chain inverts, because SI is fed from QN. A chain of odd
# length gets an inverter ahead of its scan_out port, so that each chain
# shifts its pattern out unchanged.
proc invert_chain_end {block net chain} {
  set master [[ord::get_db] findMaster INVx2_ASAP7_75t_R]
  set inverter [odb::dbInst_create $block $master "scan_out_inverter_$chain"]
  [$inverter findITerm A] connect $net
  set output [odb::dbNet_create $block "scan_out_inverted_$chain"]
  [$inverter findITerm Y] connect $output
  return $output
}

# A chain must not end on a synchronizer's first stage, so such a flop at
# the end trades places with the nearest ordinary one before it.
proc move_off_end {members pattern} {
  set last [expr {[llength $members] - 1}]
  if {![regexp $pattern [[lindex $members $last] getName]]} { return $members }
  for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
    if {![regexp $pattern [[lindex $members $index] getName]]} {
      set ending [lindex $members $index]
      set members [lreplace $members $index $index [lindex $members $last]]
      return [lreplace $members $last $last $ending]
    }
  }
  return $members
}

# A tie cell left without loads goes with its net.
proc remove_constant_net {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers $iterm }
  }
  if {[llength [$net getITerms]] > [llength $drivers] || [llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm $drivers {
    set inst [$iterm getInst]
    $iterm disconnect
    if {[string match TIE* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
  }
  odb::dbNet_destroy $net
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
  }
  return $flops
}

proc is_spare {inst} { string match spare_* [$inst getName] }

# CHAIN TRACE
# A chain as stitched, from its scan_in port through SI and QN to its
# scan_out port, past the buffers and inverters that repair put between.
proc scan_next_stage {net} {
  set nets [list $net]
  set seen {}
  for {set depth 0} {$depth < 32 && [llength $nets] > 0} {incr depth} {
    set further {}
    foreach current $nets {
      if {[dict exists $seen [$current getName]]} { continue }
      dict set seen [$current getName] 1
      foreach bterm [$current getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { return [list port $bterm] }
      }
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} { return [list flop $iterm] }
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend further [$output getNet] }
          }
        }
      }
    }
    set nets $further
  }
  return {none {}}
}

# The load at the chain's end that takes the last flop's QN: the scan_out
# port, its port buffer or the chain end inverter. Repair buffers between
# that load and the flop are passed over.
proc chain_tail {bterm} {
  set load $bterm
  set net [$bterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} { break }
    set master [[$driver getMaster] getName]
    if {[string match SDFH* $master]} { return $load }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} { break }
    if {[string match scan_out_inverter_* [$driver getName]] || [$driver isDoNotTouch]} {
      set load [$driver findITerm A]
    }
    set net [[$driver findITerm A] getNet]
  }
  stop_flow "no scan flop drives [$bterm getName] through buffers"
}

# {members head_net tail_load}
proc scan_chain {block in_port} {
  set net [[$block findBTerm $in_port] getNet]
  set members {}
  set head ""
  set limit [llength [$block getInsts]]
  while {[llength $members] <= $limit} {
    lassign [scan_next_stage $net] kind object
    if {$kind eq "port"} {
      return [list $members $head [chain_tail $object]]
    }
    if {$kind ne "flop"} { stop_flow "chain from $in_port is broken after [llength $members] flops" }
    if {$head eq ""} { set head [$object getNet] }
    set inst [$object getInst]
    lappend members $inst
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} { stop_flow "scan flop [$inst getName] has no QN net" }
  }
  stop_flow "chain from $in_port loops"
}

# LEAF GROUPS
# Flops that share a clock net form a group, timed at one flop's clock pin.
proc leaf_groups {flops clock corner} {
  set groups {}
  foreach inst $flops {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set result {}
  dict for {net members} $groups {
    set x 0.0
    set y 0.0
    foreach inst $members {
      lassign [$inst getLocation] inst_x inst_y
      set x [expr {$x + double($inst_x) / [llength $members]}]
      set y [expr {$y + double($inst_y) / [llength $members]}]
    }
    set arrival [pin_clock_arrival "[[lindex $members 0] getName]/CLK" $clock $corner]
    dict set result $net [list $arrival $x $y $members]
  }
  return $result
}

# GROUP ORDER
# Groups are taken from the latest clock arrival to the earliest, in tiers
# of tier_width ps. Within a tier they follow a serpentine over bands of
# their centres, which turns back on every other tier, and within a group
# each flop goes to its nearest free neighbour. A step between groups thus
# captures at most tier_width later than it launches.
proc scan_order {groups tier_width band_height} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set by_arrival {}
  dict for {net group} $groups { lappend by_arrival [list $net {*}$group] }
  set by_arrival [lsort -real -decreasing -index 1 $by_arrival]

  set tiers {}
  set tier {}
  set tier_top ""
  foreach group $by_arrival {
    set arrival [lindex $group 1]
    if {$tier_top ne "" && $arrival < $tier_top - $tier_width} {
      lappend tiers $tier
      set tier {}
      set tier_top ""
    }
    if {$tier_top eq ""} { set tier_top $arrival }
    lappend tier $group
  }
  if {[llength $tier] > 0} { lappend tiers $tier }

  set ordered {}
  set here ""
  set index 0
  foreach tier $tiers {
    set keyed {}
    foreach group $tier {
      lassign $group net arrival x y members
      set band [expr {int($y / ($band_height * $dbu))}]
      set key [expr {$band % 2 ? -$x : $x}]
      lappend keyed [list $band $key $members]
    }
    set keyed [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
    if {$index % 2} { set keyed [lreverse $keyed] }
    incr index
    foreach item $keyed {
      set free [lindex $item 2]
      if {$here eq ""} { set here [[lindex $free 0] getLocation] }
      while {[llength $free] > 0} {
        set best 0
        set best_distance ""
        for {set at 0} {$at < [llength $free]} {incr at} {
          lassign [[lindex $free $at] getLocation] x y
          set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
          if {$best_distance eq "" || $distance < $best_distance} {
            set best $at
            set best_distance $distance
          }
        }
        set inst [lindex $free $best]
        lappend ordered $inst
        set here [$inst getLocation]
        set free [lreplace $free $best $best]
      }
    }
  }
  return [list $ordered [llength $tiers]]
}

# LINK FIGURES
# Steps between leaf groups, steps that capture later than they launch,
# the SI pins under the hold margin and the scan wire as flop-to-flop
# distance.
proc scan_link_figures {label chains groups hold_margin} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set arrival {}
  dict for {net group} $groups { dict set arrival $net [lindex $group 0] }
  set links 0
  set crossings 0
  set later 0
  set worst_later 0.0
  set short 0
  set worst ""
  set wire 0.0
  foreach members $chains {
    set previous ""
    foreach inst $members {
      set net [[[$inst findITerm CLK] getNet] getName]
      if {$previous ne ""} {
        incr links
        set previous_net [[[$previous findITerm CLK] getNet] getName]
        if {$net ne $previous_net} {
          incr crossings
          set step [expr {[dict get $arrival $net] - [dict get $arrival $previous_net]}]
          if {$step > 0} {
            incr later
            set worst_later [expr {max($worst_later, $step)}]
          }
        }
        lassign [$inst getLocation] x y
        lassign [$previous getLocation] previous_x previous_y
        set wire [expr {$wire + double(abs($x - $previous_x) + abs($y - $previous_y)) / $dbu}]
      }
      set slack [get_property [get_pins "[$inst getName]/SI"] slack_min]
      if {$slack ne "INF" && $slack ne ""} {
        if {$slack < $hold_margin} { incr short }
        if {$worst eq "" || $slack < $worst} { set worst $slack }
      }
      set previous $inst
    }
  }
  puts [format "scan order %s: %d links, %d between leaf nets, %d of them capture later (up to %.1f ps),\
    %d SI pins under %.0f ps hold (worst %.1f ps), %.0f um flop to flop" \
    $label $links $crossings $later $worst_later $short $hold_margin $worst $wire]
  return [list $crossings $later $short $wire]
}

# RESTITCH
# Once the tree is built, the flops of the chains that share a clock root
# are stitched again in the order above. The chains keep their ports, their
# lengths and so their end inverters, and the rule for the last flop.
# Repair buffers left without loads go with their nets.
proc scan_restitch {in_ports clock corner tier_width hold_margin {last_avoid ""} {band_height 10.0}} {
  set block [ord::get_db_block]
  set chains {}
  set flops {}
  foreach port $in_ports {
    set chain [scan_chain $block $port]
    lappend chains $chain
    lappend flops {*}[lindex $chain 0]
  }
  set groups [leaf_groups $flops $clock $corner]
  lassign [scan_order $groups $tier_width $band_height] ordered tier_count
  puts "scan order: [llength $flops] flops in [dict size $groups] leaf groups and $tier_count tiers of $tier_width ps ($corner)"
  scan_link_figures before [lmap chain $chains { lindex $chain 0 }] $groups $hold_margin

  set total [llength $ordered]
  set count [llength $in_ports]
  set dropped {}
  set new_chains {}
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $chains $index] old_members head tail
    set members [lrange $ordered [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
    if {[llength $members] != [llength $old_members]} {
      stop_flow "chain [lindex $in_ports $index] would change from [llength $old_members] to [llength $members] flops"
    }
    if {$last_avoid ne ""} { set members [move_off_end $members $last_avoid] }
    set previous_net $head
    foreach inst $members {
      set input [$inst findITerm SI]
      if {[$input getNet] ne "NULL"} { lappend dropped [[$input getNet] getName] }
      $input disconnect
      $input connect $previous_net
      set previous_net [[$inst findITerm QN] getNet]
    }
    if {[$tail getNet] ne "NULL"} { lappend dropped [[$tail getNet] getName] }
    # The output port buffers are held with dont_touch, which is lifted
    # for the move.
    set held 0
    if {![catch {$tail getInst} tail_inst]} {
      set held [$tail_inst isDoNotTouch]
      $tail_inst setDoNotTouch 0
    }
    $tail disconnect
    $tail connect $previous_net
    if {$held} { $tail_inst setDoNotTouch 1 }
    lappend new_chains $members
  }
  set removed [remove_unloaded_buffers $block $dropped]
  puts "scan order: $count chains stitched again, $removed unloaded repair buffers removed"
  return [scan_link_figures after $new_chains $groups $hold_margin]
}

proc remove_unloaded_buffers {block net_names} {
  set removed 0
  while {[llength $net_names] > 0} {
    set further {}
    foreach name [lsort -unique $net_names] {
      set net [$block findNet $name]
      if {$net eq "NULL" || [llength [$net getBTerms]] > 0} { continue }
      set driver "NULL"
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
      }
      if {$loads > 0 || $driver eq "NULL" || [$driver isDoNotTouch]} { continue }
      if {![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} { continue }
      set input [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      if {$input ne "NULL"} { lappend further [$input getName] }
      incr removed
    }
    set net_names $further
  }
  return $removed
}

# HOLD CELLS
# Hold cells in all, and those on the wire from a scan flop's QN, or a
# scan input, to an SI pin.
proc hold_cell_figures {} {
  set block [ord::get_db_block]
  set total 0
  foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} { incr total }
  }
  set on_scan {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [is_spare $inst]} { continue }
    set net [[$inst findITerm SI] getNet]
    set path {}
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
      set driver "NULL"
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq "NULL"} {
        if {[llength [$net getBTerms]] > 0} { lappend on_scan {*}$path }
        break
      }
      set master [[$driver getMaster] getName]
      if {[string match SDFH* $master]} {
        lappend on_scan {*}$path
        break
      }
      if {![regexp {^(BUF|INV|CKINV|HB)} $master]} { break }
      if {[string match hold* [$driver getName]]} { lappend path [$driver getName] }
      set net [[$driver findITerm A] getNet]
    }
  }
  return [list $total [llength [lsort -unique $on_scan]]]
}
