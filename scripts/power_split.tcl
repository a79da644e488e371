# INPUTS
# A whole sign-off run's power inputs: the layout, its typical extraction,
# the port loads and the power virus's activity.
set run_dir $::env(SIGNOFF_RUN)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

proc give_up {message} {
  puts "POWER SPLIT CANNOT RUN: $message"
  exit 1
}

foreach file {power/power.tcl power/ports.sdc activity/activity.tcl layout/final.odb parasitics/TT.spef} {
  if {![file exists $run_dir/$file]} { give_up "$run_dir/$file is missing" }
}

# The library list is the one that the power check read.
set script [open $run_dir/power/power.tcl]
set text [read $script]
close $script
if {![regexp {set ::so::libs \[list ([^\]]*)\]} $text -> libraries]} { give_up "no library list in power.tcl" }
foreach library $libraries {
  set library [string trim $library \"]
  if {![file exists $library]} { give_up "$library is missing" }
  read_liberty $library
}
read_db $run_dir/layout/final.odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $run_dir/parasitics/TT.spef] 1]
read_spef $run_dir/parasitics/TT.spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $run_dir/power/ports.sdc
namespace eval ::so {}
source $run_dir/activity/activity.tcl

# CONNECTIVITY
# One line a cell: name, master and each signal pin with its direction and net.
set block [ord::get_db_block]
set connections [open $out_dir/connections.txt w]
foreach inst [$block getInsts] {
  set line [list [$inst getName] [[$inst getMaster] getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
    lappend line [[$iterm getMTerm] getName] [$iterm getIoType] [$net getName]
  }
  puts $connections $line
}
foreach bterm [$block getBTerms] {
  puts $connections [list [$bterm getName] PORT [$bterm getName] [$bterm getIoType] [[$bterm getNet] getName]]
}
close $connections

# POWER AS SIGNED OFF
set instances [sta::network_leaf_instances]
set flops {}
foreach inst $instances {
  set cell [get_property $inst ref_name]
  set name [string map {\\ {}} [get_full_name $inst]]
  set power($name) [sta::instance_power $inst [sta::cmd_scene]]
  if {[regexp {^S?DFF|^SDF|^DHL|^DLL} $cell]} {
    lappend flops $inst
    set is_flop($name) 1
  }
}

# CLOCK PIN SHARE OF THE FLOPS
# With every data, scan and output pin of the flops held still, what a flop
# still draws is the power of its clock pin.
foreach inst $flops {
  foreach pin [get_pins -of_objects $inst] {
    if {[$pin is_pwr_gnd]} { continue }
    if {[get_property $pin lib_pin_name] ne "CLK"} {
      sta::set_power_pin_activity $pin 0 0
    }
  }
}
set table [open $out_dir/power.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\tclock_pin_w"
foreach inst $instances {
  set name [string map {\\ {}} [get_full_name $inst]]
  set clock_pin 0.0
  if {[info exists is_flop($name)]} {
    set clock_pin [lindex [sta::instance_power $inst [sta::cmd_scene]] 0]
  }
  puts $table [join [list $name [get_property $inst ref_name] {*}$power($name) $clock_pin] \t]
}
close $table
puts "POWER SPLIT DONE [llength $instances] cells, [llength $flops] flops"
