# FLOORPLAN
set core_utilization 0.54           ;# standard cells over the rows left by the banks
set die_height       90.18          ;# 334 rows
set core_margin      0.54
set width_step       0.432          ;# common multiple of the site and the M3 and M5 pitches
set bank_master      fakeram_256x128
set macro_halo        2.0
set bank_gap         4.0            ;# back to back between the two pairs
set channel_share    0.28           ;# of the free area, for each pair's pin channel
set bus_pin_share    0.40           ;# inner share of the spine edge that holds the bus pins
set bus_pin_layers   {M3 M5}
set slow_pin_layers  {M4}
set clock_pin_layer  M5
set pin_corner_gap   1.0

# PDN
set rail_width       0.018
set m5_strap_width   0.12
set m5_strap_pitch   2.16
set m6_strap_width   0.288
set m6_strap_pitch   4.32

# PLACE
set signal_layers    M2-M6
set clock_layers     M4-M6
set tap_distance     25
set place_density    0.68
