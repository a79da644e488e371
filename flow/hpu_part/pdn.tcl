set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/platform.tcl
source $flow_dir/checks.tcl
source $flow_dir/hpu_part/settings.tcl
set out_dir $::env(BUILD_DIR)/pdn
file mkdir $out_dir

read_db $::env(BUILD_DIR)/floorplan/hpu_part.odb

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The M6 straps are the partition's supply pins, so the top reaches them
# from M7 anywhere over the block.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing 0.072 -pitch $m5_strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing 0.096 -pitch $m6_strap_pitch -offset 0.5 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# BANK GRIDS
# The banks' supply pins are M4 rails across their width. M5 straps over
# each bank pick them up and meet the core M6 straps.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells $bank_master -halo $macro_halo
add_pdn_stripe -grid banks -layer M5 -width $m5_strap_width -spacing 0.072 -pitch $m5_strap_pitch -offset 0.5
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

pdngen
check_supply floorplan

# OUTPUT
write_db  $out_dir/hpu_part.odb
write_def $out_dir/hpu_part.def
