# SPARES IN USE
# A spare goes into use with its name unchanged, since a renamed cell would
# count as removed. The ECO's list of used spares takes them out of their
# groups, and every other cell of each group is checked as before.
set spare_kinds {INV INVx2 BUF BUFx2 NAND2 NAND2xp5 NOR2 NOR2xp33 AOI22 AOI22xp5 OAI22 OAI22xp5 XOR2 XOR2xp5}
set spares_taken {}
set group_use {}

proc take_spare {kind point} {
  lassign $point x y
  set master [dict get $::spare_kinds $kind]
  if {![info exists ::spare_cells]} {
    set ::spare_cells [lsearch -all -inline -regexp [lmap inst [$::block getInsts] {
      if {[regexp {^spare_[0-9]+_} [$inst getName]]} { set inst } else { continue }
    }] .]
  }
  set best ""
  set best_distance 0
  foreach inst $::spare_cells {
    set name [$inst getName]
    if {[dict exists $::spares_taken $name]} { continue }
    if {[regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] ""] ne $master} { continue }
    set box [$inst getBBox]
    regexp {^spare_([0-9]+)_} $name -> group
    if {[dict exists $::group_use $group] && [dict get $::group_use $group] >= $::group_use_limit} { continue }
    if {[lsearch -exact $::eco_avoid_groups $group] >= 0 || [lsearch -exact $::eco_avoid_spares $name] >= 0} { continue }
    set distance [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} { stop_flow "no free spare $master" }
  dict set ::spares_taken [$best getName] 1
  regexp {^spare_([0-9]+)_} [$best getName] -> group
  dict incr ::group_use $group
  $best setDoNotTouch 0
  return $best
}

# A group with a free spare of each kind, nearest to a point, for gates
# that drive each other.
proc take_spare_group {kinds point} {
  lassign $point x y
  set best ""
  foreach inst $::spare_cells {
    set name [$inst getName]
    if {![regexp {^spare_([0-9]+)_tie$} $name -> group]} { continue }
    if {[lsearch -exact $::eco_avoid_groups $group] >= 0} { continue }
    set used [expr {[dict exists $::group_use $group] ? [dict get $::group_use $group] : 0}]
    if {$used + [llength $kinds] > $::group_use_limit} { continue }
    set free 1
    foreach kind $kinds {
      set spare "spare_${group}_[string tolower $kind]"
      if {[dict exists $::spares_taken $spare] || [lsearch -exact $::eco_avoid_spares $spare] >= 0} { set free 0 }
    }
    if {!$free} { continue }
    set box [$inst getBBox]
    set distance [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $group
      set best_distance $distance
    }
  }
  if {$best eq ""} { stop_flow "no spare group with a free [join $kinds {, }]" }
  set cells {}
  foreach kind $kinds {
    set inst [$::block findInst "spare_${best}_[string tolower $kind]"]
    dict set ::spares_taken [$inst getName] 1
    dict incr ::group_use $best
    $inst setDoNotTouch 0
    lappend cells $inst
  }
  return $cells
}

proc spare_inputs {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { lappend pins [[$iterm getMTerm] getName] }
  }
  return [lsort $pins]
}

proc spare_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  stop_flow "[$inst getName] has no output"
}

# Used spares: inputs on nets with drivers other than the tie cells, output
# driving a load. Every group keeps all its other cells, tied and open.
proc check_eco_spares {used} {
  set block [ord::get_db_block]
  set used_names {}
  foreach name $used { dict set used_names $name 1 }
  set expected [lsort [concat $::spare_group_masters $::spare_tie_master]]
  set faults {}
  set groups {}
  set in_use 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_([0-9]+)_} $name -> group]} { continue }
    set master [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] ""]
    dict lappend groups $group $master
    set used [dict exists $used_names $name]
    if {[lsearch {PLACED FIRM LOCKED} [$inst getPlacementStatus]] < 0} { lappend faults "$name is not placed" }
    set tie [string match TIE* $master]
    if {!$used && $master ne "SDFHx1" && ![$inst isDoNotTouch]} { lappend faults "$name is not held with dont_touch" }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {$tie && [$iterm isOutputSignal]} {
        if {$net eq "NULL"} { continue }
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && ![string match spare_${group}_* [[$load getInst] getName]]} {
            lappend faults "$name/$pin ties [[$load getInst] getName]/[[$load getMTerm] getName], which is no spare of its group"
          }
          if {[$load isInputSignal] && [dict exists $used_names [[$load getInst] getName]]} {
            lappend faults "$name/$pin still ties [[$load getInst] getName]/[[$load getMTerm] getName], which is in use"
          }
        }
      } elseif {[$iterm isInputSignal]} {
        set driver ""
        if {$net ne "NULL"} {
          foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
          }
        }
        set tied [expr {$driver ne "" && [string match TIE* [[$driver getMaster] getName]] && [string match spare_* [$driver getName]]}]
        if {$used && ($driver eq "" || $tied)} { lappend faults "$name/$pin is in use but not driven" }
        if {!$used && !$tied} { lappend faults "$name/$pin is not tied" }
      } elseif {[$iterm isOutputSignal]} {
        set loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        if {$used && $loads == 0} { lappend faults "$name/$pin is in use but drives nothing" }
        if {!$used && $loads > 0} { lappend faults "$name/$pin drives a load" }
      }
    }
    if {$used} { incr in_use }
  }
  dict for {group masters} $groups {
    if {[lsort $masters] ne $expected} { lappend faults "spare group $group holds [lsort $masters]" }
  }
  if {[dict size $used_names] != $in_use} { lappend faults "[expr {[dict size $used_names] - $in_use}] used spares are missing" }
  if {[llength $faults] > 0} {
    stop_flow "[llength $faults] spare cell faults, first: [join [lrange $faults 0 9] {; }]"
  }
  puts "spare check: $in_use spares in use, every group whole, the others tied with outputs open"
}
