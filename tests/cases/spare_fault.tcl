# One spare group of a stage database made faulty in memory, for the spare check.
set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
source $root/flow/platform.tcl
source $root/flow/checks.tcl
read_db $::env(DATABASE)
set block [ord::get_db_block]
set victim [$block findInst spare_0_nand2]
if {$victim eq "NULL"} { puts "NO SPARE: spare_0_nand2 is missing"; exit 2 }
set tie_net [[$victim findITerm A] getNet]
$victim setDoNotTouch 0
$tie_net setDoNotTouch 0

switch $::env(FAULT) {
  output {
    # A metal change that took the spare into use and was left in place.
    set load [lindex [lsearch -all -inline -glob [lmap inst [$block getInsts] { $inst getName }] hold*] 0]
    set input [[$block findInst $load] findITerm A]
    $input disconnect
    set net [odb::dbNet_create $block spare_fault_net]
    [$victim findITerm Y] connect $net
    $input connect $net
  }
  input {
    [$victim findITerm A] disconnect
  }
  placement {
    $victim setPlacementStatus NONE
  }
  default {
    puts "NO FAULT: $::env(FAULT) is unknown"
    exit 2
  }
}
$victim setDoNotTouch 1
$tie_net setDoNotTouch 1
check_spares
