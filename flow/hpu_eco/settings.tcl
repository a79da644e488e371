# ECO
set eco_signal_layers   M2-M5         ;# new wiring, so that M6 to M9 keep release 1.2's shapes
set buffer_reach        40.0          ;# um of wire between the spare buffers of a long net
set eco_time_limit      900           ;# s, each detailed route of the changed nets
set eco_route_calls     3

# Each group gives three gates at most, so that the pins of the spares in
# use and the tie net of the rest do not crowd one spot. The groups beside
# the queues are few, and with two gates a group the read side's inverters
# went 100 um away from their memory pins.
set group_use_limit     3

# Spares whose pins the router could not reach: with them in use, three
# detailed routes in a row left the same violations at their pins, against
# the wires that pass over the group, or a fixed shape at the output of the
# XOR2 of group 26.
set eco_avoid_groups    {48 52 53 54}
set eco_avoid_spares    {spare_26_xor2}
