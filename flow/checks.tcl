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
