# FLOORPLAN
set spine_utilization 0.55          ;# standard cells over the rows outside the partitions
set spine_min_height  45.0
set edge_margin       2.0
set trunk_strip       8.0           ;# clock trunk under the SW partition, and the south ports' buffers
set central_channel   11.664        ;# 27 partition steps, the widest within 12 um
set macro_halo        1.0           ;# partitions and register files
set queue_master      fakeregfile_64x64
set queue_columns     4
set queue_channel     5.0           ;# pin channel beside each register file column
set queue_edge_gap    0.0           ;# rows between the die edge and the register files, for the port flops
set row_height        0.27
set site_width        0.054
set partition_step    0.432         ;# keeps the unmirrored partitions on the M3 and M5 tracks
set m3_half_offset    0.027         ;# second M3 and M5 track patterns, through the pins
set m5_half_offset    0.036         ;# of the partitions mirrored in x
set port_layers_horizontal {M4 M6}
set port_layers_vertical   {M3 M5}
set south_pin_reach   5.0           ;# south pins stay within the SW-SE channel, since the router jogs pins outside it along the die edge
set clock_pin_x       3.0
set test_clock_pin_x  4.0           ;# beside core_clk

# PDN
set rail_width        0.018
set m5_strap_width    0.12
set m5_strap_pitch    5.4
set m6_strap_width    0.288
set m6_strap_pitch    5.4
set m7_strap_width    0.544
set m7_strap_pitch    5.4           ;# twice the first grid, for the drop at the spine ends
set m8_strap_width    2.0           ;# the layer's widest
set m8_pair_pitch     6.0
set m9_strap_width    4.0
set m9_pair_pitch     10.0          ;# five pairs for each bump pitch
set bump_pitch        50.0
set bump_footprint    16.0
set m7_cut_pitch      {0.34 0.08}
set m9_cut_pitch      {0.114 0.114}

# PLACE
set signal_layers     M2-M7
set clock_layers      M4-M7
set tap_distance      25
# With the noise cures off, the placement holds some 11,800 cells fewer.
# At a density of 0.62 these packed the east spine so tight that detailed
# routing stalled at about 220 violations, and at 0.55 it routed clean.
# Without the buffers that the cures put at block pins, routed slews ran
# up to 383 ps against 320 ps, so design repair keeps a margin.
set place_density     0.55
set place_slew_margin 20            ;# percent, placement and clock tree stages
set port_buffer       BUFx4_ASAP7_75t_R
# The loads of the tie cells are nearly all register file pins (wmask_in, 64
# on each 28 um pin edge). A 10 um square takes about a third of an edge, so
# a shared tie net stays inside the 5 um pin channel beside its column.
set tie_distance      10.0          ;# um
set broadcast_pins    bc_*
set spare_share       0.01          ;# of the placed cells
set spare_area        spine

# CLOCK TREE
# SLVT clock buffers, as in the partition: with RVT ones the final layout of
# top-20 had 606 ps of insertion at the slow corner, against 600 ps.
set clock_mux           u_clock_mux_core.u_mux
set trunk_buffer        BUFx16f_ASAP7_75t_SL
set trunk_step          140.0          ;# um between trunk buffers
set trunk_rule_width    0.16          ;# M6 and M7, a width of the layers' width table
set trunk_rule_spacing  0.064
set trunk_layers        M6-M7
set tap_buffer          BUFx12f_ASAP7_75t_SL
set tap_count           8
set delay_buffer        BUFx4_ASAP7_75t_R
set queue_clock_buffer  BUFx8_ASAP7_75t_SL
set delay_stage         34            ;# ps, a delay buffer with its wire at the slow corner
set delay_stages_max    12            ;# in one round
set tap_samples         400           ;# registers timed in each tap tree
set clock_buffers       {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
# Leaves of 40 registers within 50 um, as in the partition: against 24 within
# 30 um they took 0.46 mW and 900 cells off the top and kept the skew.
set clock_cluster_size  40
set clock_cluster_diameter 50         ;# um
set clock_max_skew      30            ;# ps, within each leaf tree
set clock_wire_layer    M5
set partition_clock_pin core_clk
set partition_balance   10            ;# ps, partition registers against the mean of the top's

# SCAN ORDER
set scan_order_corner   fast          ;# hold binds there
set scan_tier_width     5             ;# ps, as in the partition

# REPAIR
set repair_corners      {slow fast}
set setup_margin        10            ;# ps, for the routed wires to come
set hold_margin         10            ;# ps
set hold_cells          {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set test_hold_margin    5             ;# ps, for the routed wires to come on paths between the test clock's trees

# ROUTE
set route_iterations    100           ;# global route rounds against overflow
set route_slew_margin   10            ;# percent, design repair on global routes
# Gcells on a partition's edge have no capacity of their own, so each net
# into a channel-side pin counts one track of overflow there; the detailed
# router reaches those pins from the channel.
set route_overflow_limit 10           ;# gcell edges
set route_time_limit    3600          ;# s, detailed route
set eco_repair          1
set eco_rounds          4             ;# extraction, repair and detailed route
set detour_ratio        3             ;# routed length over the net's span
set detour_allowance    30.0          ;# um
set detour_min_length   60.0          ;# um
# Without the cures' buffers at the block pins, extraction read setup 23 ps
# worse than the global routes, and the ECO's repair to 0 ps left sign-off
# 9 ps short (top-t4). The ECO keeps a margin instead.
set eco_setup_margin    12            ;# ps
set eco_hold_margin     5             ;# ps, on the flow's extraction, which reads hold a few ps better than sign-off's
set test_eco_hold_margin 20           ;# ps, between the test clock's trees on the routed wires, where sign-off read 15 ps less
set eco_time_limit      600           ;# s, each detailed route of the ECO
set fill_cells          {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5}
