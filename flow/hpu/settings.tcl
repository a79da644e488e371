# FLOORPLAN
set spine_utilization 0.55          ;# standard cells over the rows outside the partitions
set spine_min_height  45.0
set edge_margin       2.0
set trunk_strip       5.0           ;# clock trunk under the SW partition
set central_channel   10.0
set macro_halo        1.0           ;# partitions and register files
set queue_master      fakeregfile_64x64
set queue_columns     4
set queue_channel     5.0           ;# pin channel beside each register file column
set row_height        0.27
set site_width        0.054
set partition_step    0.432         ;# keeps the unmirrored partitions on the M3 and M5 tracks
set port_layers_horizontal {M4 M6}
set port_layers_vertical   {M3 M5}
set south_pin_reach   12.0          ;# south pins extend this far either side of the SW-SE channel
set clock_pin_x       3.0

# PDN
set rail_width        0.018
set m5_strap_width    0.12
set m5_strap_pitch    5.4
set m6_strap_width    0.288
set m6_strap_pitch    5.4
set m7_strap_width    0.544
set m7_strap_pitch    10.8
set upper_strap_width 1.6           ;# M8 and M9, one pair of straps under each bump row and column
set bump_pitch        50.0
set bump_offset       25.0

# PLACE
set signal_layers     M2-M7
set clock_layers      M4-M7
set tap_distance      25
set place_density     0.62
