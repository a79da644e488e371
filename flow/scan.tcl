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
