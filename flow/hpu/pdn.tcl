set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/platform.tcl
source $flow_dir/checks.tcl
source $flow_dir/hpu/settings.tcl
set out_dir $::env(BUILD_DIR)/pdn
file mkdir $out_dir

read_lef $::env(PART_VIEWS)/hpu_part.lef
read_db $::env(BUILD_DIR)/floorplan/hpu.odb

# UPPER LAYER RESISTANCE
# The platform leaves M8 and M9 without resistance, which stops the grid
# analysis, so they get the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-1

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M7 runs over the whole die and meets the partitions' M6 supply pins. M8
# and M9 carry supply only, as a dense mesh of alternating VDD and VSS
# straps, so that every 16 um bump footprint covers straps of both nets and
# current spreads from a bump in wide metal. M8 straps take the layer's
# 2 um maximum width; M9 has none.
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing 0.072 -pitch $m5_strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing 0.096 -pitch $m6_strap_pitch -offset 0.5
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing 0.544 -pitch $m7_strap_pitch -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -spacing [expr {$m8_pair_pitch / 2 - $m8_strap_width}] \
  -pitch $m8_pair_pitch -offset 1.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -spacing [expr {$m9_pair_pitch / 2 - $m9_strap_width}] \
  -pitch $m9_pair_pitch -offset 1.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays between M6 and M7 and between M8 and M9 break the
# cut spacing rules, so these connections take a wider cut pitch. V6 cuts
# must stand 45 nm apart, which the default array misses by 11 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m9_cut_pitch

# PARTITION GRIDS
# The core M7 straps pass over each partition and drop onto its M6 pins.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells hpu_part -halo $macro_halo
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $m7_cut_pitch

# REGISTER FILE GRIDS
define_pdn_grid -name queues -voltage_domains CORE -macro -cells $queue_master -halo $macro_halo
add_pdn_stripe -grid queues -layer M5 -width $m5_strap_width -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid queues -layers {M4 M5}
add_pdn_connect -grid queues -layers {M5 M6}

pdngen
check_supply floorplan

# OUTPUT
write_db  $out_dir/hpu.odb
write_def $out_dir/hpu.def
