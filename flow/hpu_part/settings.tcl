# FLOORPLAN
# The width is set by the four banks, their pin channels and the bus pins
# along the spine edge. The height gives 54% utilization on the final
# layout's cell area (doc/plan.rst, RTL freeze), close to 1.6:1.
set die_width        153.360
set die_height       95.85          ;# 355 rows
set core_margin      0.54
set width_step       0.432          ;# common multiple of the site and the M3 and M5 pitches
set bank_master      fakeram_256x128
set macro_halo        2.0
set bank_gap         4.0            ;# back to back between the two pairs
set m4_track_offset  0.012          ;# as the platform's make_tracks
set m4_track_pitch   0.048
set channel_share    0.28           ;# of the free area, for each pair's pin channel
set bus_pin_share    0.45           ;# inner share of the spine edge that holds the bus pins
set bus_pin_layers   {M3 M5}
set slow_pin_layers  {M4}
set clock_pin_layer  M5
set pin_corner_gap   1.0
set mouth_gap        4.0            ;# pin-free corner at the channel mouth, where channel nets turn into the spine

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
set place_density    0.55
set port_buffer      BUFx4_ASAP7_75t_R
set spare_share      0.01           ;# of the placed cells
set spare_area       core

# CLOCK TREE
# SLVT buffers keep the insertion delay near 200 ps at the slow corner, where
# RVT ones gave 290 to 320 ps.
set clock_root_buffer      BUFx12f_ASAP7_75t_SL
set clock_buffers          {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_cluster_size     40
set clock_cluster_diameter 50           ;# um
set clock_max_skew         30           ;# ps, since the die's skew adds the top's spread to this tree's own
set clock_wire_layer       M5
set clock_ndr              root_only    ;# double spacing on the root nets alone, which frees tracks by the clock pin
set bank_clock_buffer      BUFx12f_ASAP7_75t_SL
set bank_clock_levels_up   3
set bank_clock_lead        10           ;# ps before the write data registers, at the fast corner
# Synthesis gives every clock gate the smallest cell, ICGx1 in RVT. In
# part-14 the tree then hung a buffer behind 151 of the 182 gates, whose
# five or six registers it did not drive alone. Each gate is sized to this
# cell before the tree is built, as the tree's own buffers are SLVT.
set clock_gate_cell        ICGx2_ASAP7_75t_SL

# SCAN ORDER
# A chain may step to a leaf net clocked up to one tier later. Tiers of
# 5 ps left 41 hold cells on scan paths at 21 mm of flop-to-flop wire,
# 2 ps left 26 at 25 mm and a strict order 6 at 43 mm (part-10's place).
set scan_order_corner      fast         ;# hold binds there
set scan_tier_width        5            ;# ps

# REPAIR
set repair_corners         {slow fast}
set setup_margin           10           ;# ps, for the routed wires to come
set hold_margin            10           ;# ps, flat timing at the top reads a few ps worse
# On global routes the tree stage's 10 ps took 701 more buffers at 176
# endpoints that all met hold (part-11). The ECO keeps 5 ps on extracted
# wires, and sign-off read part-10's hold 2 ps better than the flow, which
# leaves the 4 to 6 ps that flat timing takes off.
set route_hold_margin      6            ;# ps
# Extraction reads setup better than the global routes (part-12: +33.3 ps on
# global routes, +37.3 ps after the ECO, +48.8 ps at sign-off), and the ECO
# keeps 5 ps on extracted wires. Aiming 10 ps on global routes took 163 to 308
# buffers for two or three endpoints a few ps short, and aiming 0 ps took 204
# to 418 for four clock gate enables a few ps short (part-14's trials), where
# sizing alone reached -5 ps. With the sized clock gates, sizing left five
# ends 3.7 ps short of -5 ps in all, and buffering them took 306 buffers
# (part-15's trial). The repair on global routes therefore only sizes and
# swaps cells and pins; the ECO stage repairs on extracted wires with every
# move.
set route_setup_margin     -5           ;# ps
set route_setup_moves      sizeup,sizedown,swap,vt_swap
set hold_cells             {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# ROUTE
# The global route counts every track. With 5 to 25% held back it kept 1 to
# 1,184 overflowed edges, mostly on M6, the only horizontal layer over the
# banks, and the detailed router closes the full-capacity route.
set route_layer_adjustment 0.0
set route_iterations       100

# ECO
set eco_rounds             6
set eco_setup_margin       5            ;# ps, on extracted wires
set eco_hold_margin        5            ;# ps

# FINAL
set fill_cells             {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
