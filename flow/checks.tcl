# STOP
# A failed check ends the run with exit status 1, so that make and CI stop.
proc stop_flow {message} {
  puts "FLOW CHECK FAILED: $message"
  exit 1
}

# CONSTRAINTS
# The timer only warns about names that match nothing, so its messages are
# caught and turned into a failure.
proc read_constraints {sdc_file} {
  with_output_to_variable log { read_sdc $sdc_file }
  puts -nonewline $log
  set misses {}
  foreach line [split $log "\n"] {
    if {[regexp {not found|does nothing|matches nothing|no (ports|pins|cells|nets|clocks) match} $line]} {
      lappend misses $line
    }
  }
  if {[llength $misses] > 0} {
    stop_flow "[llength $misses] constraints in $sdc_file match nothing:\n[join $misses \n]"
  }
}

# Inputs without an input delay are left to the timer's own report, since
# asynchronous resets are bounded by set_max_delay instead.
proc check_constraints {} {
  with_output_to_variable log {
    set clean [check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks]
  }
  puts -nonewline $log
  if {!$clean} {
    stop_flow "check_setup found unconstrained endpoints, unclocked registers or loops"
  }
}

# MACROS
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  if {$grid <= 0} { set grid 1 }
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set name [$inst getName]
    if {[lsearch {FIRM LOCKED COVER} [$inst getPlacementStatus]] < 0} {
      stop_flow "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      stop_flow "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      stop_flow "macro $name is off the manufacturing grid at $x $y"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        stop_flow "macros $name and [$other getName] overlap"
      }
    }
    lappend macros $inst
  }
  puts "macro check: [llength $macros] macros inside the core, on grid, apart"
}

# SUPPLY
proc check_supply {{stage placed}} {
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} { continue }
      if {[$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open] > 0} {
    stop_flow "[llength $open] supply pins are unconnected, first: [lrange $open 0 9]"
  }
  foreach net {VDD VSS} {
    if {$stage eq "floorplan"} {
      set failed [catch { check_power_grid -net $net -floorplanning } message]
    } else {
      set failed [catch { check_power_grid -net $net } message]
    }
    if {$failed} {
      stop_flow "power grid of $net is broken: $message"
    }
  }
  puts "supply check: every supply pin connected, VDD and VSS grids whole"
}

# SPARES
# Every spare group holds one cell of each of these and its tie cell, all
# named spare_GROUP_KIND. Their inputs stay on the tie cell and their
# outputs drive nothing until a metal change takes them into use.
set spare_group_masters {INVx2 BUFx2 NAND2xp5 NOR2xp33 AOI22xp5 OAI22xp5 XOR2xp5 SDFHx1}
set spare_tie_master TIELOx1

proc check_spares {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set expected [lsort [concat $::spare_group_masters $::spare_tie_master]]
  set faults {}
  set groups {}
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_([0-9]+)_} $name -> group]} { continue }
    incr count
    set master [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] ""]
    dict lappend groups $group $master
    set box [$inst getBBox]
    if {[lsearch {PLACED FIRM LOCKED} [$inst getPlacementStatus]] < 0 ||
        [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name is not placed in the core"
    }
    set tie [string match TIE* $master]
    if {$master ne "SDFHx1" && ![$inst isDoNotTouch]} { lappend faults "$name is not held with dont_touch" }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {$tie && [$iterm isOutputSignal]} {
        if {$net eq "NULL"} { lappend faults "$name/$pin drives no tie net"; continue }
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && ![string match spare_${group}_* [[$load getInst] getName]]} {
            lappend faults "$name/$pin ties [[$load getInst] getName]/[[$load getMTerm] getName], which is no spare of its group"
          }
        }
        if {[llength [$net getBTerms]] > 0} { lappend faults "$name/$pin reaches a port" }
      } elseif {[$iterm isInputSignal]} {
        set driver ""
        if {$net ne "NULL"} {
          foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
          }
        }
        if {$driver eq "" || ![string match TIE* [[$driver getMaster] getName]] || ![string match spare_* [$driver getName]]} {
          lappend faults "$name/$pin is not tied"
        }
      } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} { lappend faults "$name/$pin drives a load" }
      }
    }
  }
  dict for {group masters} $groups {
    if {[lsort $masters] ne $expected} { lappend faults "spare group $group holds [lsort $masters]" }
  }
  if {$count == 0} { lappend faults "no spare cells" }
  if {[llength $faults] > 0} {
    stop_flow "[llength $faults] spare cell faults, first: [join [lrange $faults 0 9] {; }]"
  }
  puts "spare check: $count spare cells in [dict size $groups] groups, placed, inputs tied, outputs open"
}
