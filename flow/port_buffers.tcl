# An input port must reach logic gates through a buffer. Ports whose loads
# include more than flops and buffers get one next to their pin, kept from
# the repairs by dont_touch. With registers set, a port that reaches a flop
# directly gets one too. Clock ports, and those named in skip, are left to
# the tree.
proc buffer_logic_ports {block master_name {skip {}} {registers 0}} {
  set master [[ord::get_db] findMaster $master_name]
  set passing [expr {$registers ? {^(BUF|HB)} : {^(BUF|HB|SDFH|DFF)}}]
  set buffers {}
  set index 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $skip} { continue }
    set loads {}
    set logic 0
    set clock 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      if {[[$iterm getMTerm] getName] eq "CLK"} { set clock 1 }
      if {![regexp $passing [[[$iterm getInst] getMaster] getName]]} { set logic 1 }
      lappend loads $iterm
    }
    if {$clock || !$logic} { continue }
    while {[$block findInst port_buffer_$index] ne "NULL"} { incr index }
    set buffer [odb::dbInst_create $block $master port_buffer_$index]
    set buffered [odb::dbNet_create $block port_buffered_$index]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $buffered
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    set box [$bterm getBBox]
    $buffer setLocation [$box xCenter] [$box yCenter]
    $buffer setPlacementStatus PLACED
    lappend buffers port_buffer_$index
    puts "port buffer: [$bterm getName]"
  }
  return $buffers
}

# Every output port leaves through a buffer next to its pin. The port keeps
# its net, which carries the port's name in the netlist, and the driver and
# any loads inside the level move to a new net behind the buffer.
proc buffer_output_ports {block master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set buffers {}
  set inner_nets {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} { continue }
    if {[$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND"} { continue }
    set index [llength $buffers]
    set buffer [odb::dbInst_create $block $master output_buffer_$index]
    if {[dict exists $inner_nets [$net getName]]} {
      # A second port on the same net gets a net of its own behind its buffer.
      set inner [dict get $inner_nets [$net getName]]
      set port_net [odb::dbNet_create $block output_port_$index]
      $bterm disconnect
      $bterm connect $port_net
      set net $port_net
    } else {
      set inner [odb::dbNet_create $block output_driven_$index]
      foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner
      }
      dict set inner_nets [$net getName] $inner
    }
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
    set box [$bterm getBBox]
    $buffer setLocation [$box xCenter] [$box yCenter]
    $buffer setPlacementStatus PLACED
    lappend buffers output_buffer_$index
  }
  puts "output buffers: [llength $buffers]"
  return $buffers
}

# An output port whose net also feeds cells inside the level, such as the
# scan_out of an even chain, whose last flop's QN drives its own logic too,
# leaves through a buffer next to its pin, as sign-off wants a buffer
# between a port and logic. The port keeps its name on a net of its own.
proc buffer_shared_outputs {block master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set buffers {}
  set index 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} { continue }
    if {[$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND"} { continue }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads == 0} { continue }
    while {[$block findInst shared_output_buffer_$index] ne "NULL"} { incr index }
    set buffer [odb::dbInst_create $block $master shared_output_buffer_$index]
    set port_net [odb::dbNet_create $block shared_output_$index]
    $bterm disconnect
    $bterm connect $port_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    set box [$bterm getBBox]
    $buffer setLocation [$box xCenter] [$box yCenter]
    $buffer setPlacementStatus PLACED
    lappend buffers shared_output_buffer_$index
    puts "output buffer: [$bterm getName]"
  }
  return $buffers
}
