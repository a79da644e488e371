# Hold cells of a stage database, in all and between scan neighbours.
set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/platform.tcl
source $root/flow/checks.tcl
source $root/flow/scan.tcl
if {[info exists ::env(PART_VIEWS)]} { read_lef $::env(PART_VIEWS)/hpu_part.lef }
read_db $::env(DATABASE)
lassign [hold_cell_figures] total on_scan
puts "hold cells $total, $on_scan of them between scan neighbours ($::env(DATABASE))"
